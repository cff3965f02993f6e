# Top routing

set checkpoint $::env(TOP_BUILD)/5_cts.odb
source flow/open_top.tcl
set ::flow_scan_free 1
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_dont_use $::env(TOP_DONT_USE)
set reports $build/reports

# Set the routing layers
# Signals use M2 to M7, and M1 is left to the cell pins. M8 and M9 carry
# the supply mesh alone. Clock nets that drive only buffers take M4 to M7,
# because on M2 to M7 the router laid the slice trunk on M3, which slowed
# each of its 120 um segments to 55 to 70 ps. With M5 to M7, global routing
# stopped with GRT-0228 (an edge usage of 65,245 against 3,300).
set_routing_layers -signal $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER) -clock $::env(TOP_CLOCK_LAYERS)
foreach {layer adjustment} $::env(TOP_ROUTE_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally
# Congestion is allowed here only so that its report and the checkpoint are
# written. Any overflow stops the stage before detailed routing.
set congestion $reports/route_congestion.rpt
file delete $congestion
global_route -congestion_iterations 100 -allow_congestion -congestion_report_file $congestion -verbose
set overflow 0
if {[file exists $congestion]} {
  set file [open $congestion r]
  set overflow [llength [regexp -all -inline -line {^\s*violation type:} [read $file]]]
  close $file
}
puts "route_top: $overflow congested global routing cells"
if {$overflow > 0} {
  write_db $build/5_route_global.odb
  error "route_top: global routing overflows in $overflow cells, see $congestion"
}

# Repair with global routing parasitics
# The extracted route reads more slew and less hold than these wires: on
# route-10, 325.3 ps on init_done[7], a slice output that crosses 137 um of
# the spine and that repair had left within 15% of the limit, and hold
# 22.1 ps under its global routing figure. Slew repair aims
# TOP_ROUTE_SLEW_MARGIN percent below the limit, and hold repair
# TOP_ROUTE_HOLD_MARGIN ps above it.
estimate_parasitics -global_routing
source flow/budgets_top.tcl
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set_max_fanout $::env(TOP_MAX_FANOUT) [current_design]
repair_design -slew_margin $::env(TOP_ROUTE_SLEW_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -repair_tns 100 -max_passes 4
if {[catch {repair_timing -hold -hold_margin $::env(TOP_ROUTE_HOLD_MARGIN) -max_buffer_percent $::env(TOP_HOLD_BUFFER_PCT)} message]} {
  puts "route_top: hold repair stopped: $message"
}
global_route -start_incremental
detailed_placement
global_route -end_incremental
global_connect
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Save the global routing checkpoint
write_db $build/5_route_global.odb

# Repair antennas
# The kit's technology LEF has no antenna rules, so the check is expected
# to find nothing, and a repair would need a diode cell that the kit lacks.
set antennas [check_antennas]
puts "route_top: $antennas antenna violations after global routing"
if {$antennas > 0} {
  repair_antennas
}

# Route in detail
# The database keeps the global router's guides, not the detailed router's
# updates of them: the ECO stage starts its incremental global route from
# the guides in the database, and from the updated ones (195,388 on
# route-9, against the 241,753 that the routing stage read) its detailed
# route began with 644,427 violations.
set drc $reports/route_drc.rpt
detailed_route -output_drc $drc -droute_end_iter $::env(TOP_ROUTE_END_ITER) -verbose 1
set violations 0
if {[file exists $drc]} {
  set file [open $drc r]
  set violations [llength [regexp -all -inline -line {^\s*violation type:} [read $file]]]
  close $file
}
puts "route_top: $violations detailed routing violations"

write_db $build/6_route.odb
puts "route_top: wrote $build/6_route.odb"

# Report timing with extracted parasitics
# The database is written first, because extraction drops the router's
# patches.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew capacitance fanout} \
  -digits 1 > $reports/route_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -fields {slew capacitance fanout} \
  -digits 1 > $reports/route_hold_paths.txt
set file [open $reports/route_summary.txt w]
foreach {name value} [list \
    setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $slow max]]] \
    setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]] \
    hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $fast min]]] \
    hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]] \
    overflow $overflow drc $violations] {
  puts $file [format "%-14s %s" $name $value]
  puts [format "route_top: %-14s %s" $name $value]
}
close $file
