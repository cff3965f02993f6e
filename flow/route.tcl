# Routing

# The global step writes 6_grt.odb, from which the detailed step starts, so
# that a failed detailed route can be run again without the repairs.
set step $::env(FLOW_ROUTE_STEP)
set checkpoint $::env(FLOW_BUILD)/[expr {$step eq "global" ? "5_cts.odb" : "6_grt.odb"}]
source flow/open.tcl
source flow/clock_report.tcl
set ::flow_scan_free 1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]
set reports $build/reports

# Log a milestone with the time of day
proc milestone {text} {
  set file [open $::build/logs/route_progress.txt a]
  puts $file "[clock format [clock seconds] -format %H:%M:%S -gmt 1] $::step: $text"
  close $file
  puts "route: $text"
}

# Write the slack and cell count of a step
proc summary {file_name} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
      incr cells
    }
  }
  set file [open $file_name w]
  foreach {name value} [list \
      setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $slow max]]] \
      setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]] \
      hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $fast min]]] \
      hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]] \
      cells $cells] {
    puts $file [format "%-18s %s" $name $value]
    milestone [format "%-18s %s" $name $value]
  }
  close $file
}

# Report the worst paths of a step
proc worst_paths {prefix} {
  report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > ${prefix}_setup_paths.txt
  report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > ${prefix}_hold_paths.txt
}

if {$step eq "global"} {
  file delete $build/logs/route_progress.txt
  milestone "started on [llength [$block getInsts]] instances"

  # Set the layer capacities
  # M2 loses the most, because most pin access vias land on it.
  foreach {layer adjustment} $::env(FLOW_GRT_ADJUST) {
    set_global_routing_layer_adjustment $layer $adjustment
  }

  # Route globally
  # The router stops with an error while any edge is over capacity.
  # A bad input may bound the router's congestion rounds, so that it ends
  # within minutes.
  set iterations {}
  if {[info exists ::env(FLOW_GRT_ITERATIONS)] && $::env(FLOW_GRT_ITERATIONS) ne ""} {
    set iterations [list -congestion_iterations $::env(FLOW_GRT_ITERATIONS)]
  }
  pin_access
  if {[catch {global_route -congestion_report_file $reports/grt_congestion.rpt -verbose {*}$iterations} message]} {
    write_db $build/6_grt_failed.odb
    milestone "global route stopped with overflow: $message"
    error "route: global route left overflow, see $reports/grt_congestion.rpt and $build/6_grt_failed.odb"
  }
  milestone "global route overflow 0"

  # Time the routed wires
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  worst_paths $reports/grt_before_repair
  clock_report_guarded grt_before_repair
  summary $reports/grt_before_repair_summary.txt

  # Repair slew, setup, then hold
  # Slew grew by up to 9% from these wires to the extracted ones in the
  # first pass, so repair aims 15% below the limit.
  repair_design -slew_margin 15
  repair_timing -setup -setup_margin $::env(FLOW_SETUP_MARGIN) -verbose
  repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN) -max_buffer_percent $::env(FLOW_HOLD_BUFFER_PCT) -verbose
  source flow/vt_recover.tcl
  global_connect

  # Legalize and reroute the moved nets
  global_route -start_incremental
  detailed_placement
  check_placement -verbose
  if {[catch {global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair.rpt} message]} {
    write_db $build/6_grt_failed.odb
    milestone "global route after repair stopped with overflow: $message"
    error "route: repair left overflow, see $reports/grt_congestion_repair.rpt"
  }
  milestone "global route after repair, overflow 0"

  # Repair antennas
  # The kit states no antenna rules, and repair_antennas stops where it
  # finds no diode cell, so it runs only on a violation.
  if {[check_antennas -report_file $reports/grt_antennas.txt] > 0} {
    repair_antennas -iterations 3
    check_placement -verbose
  }

  # Time the repaired wires
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  worst_paths $reports/grt
  clock_report_guarded grt
  report_checks -path_delay max -scenes slow -group_path_count 50 -format end -digits 1 \
    > $reports/grt_setup_endpoints.txt
  summary $reports/grt_summary.txt

  write_db $build/6_grt.odb
  milestone "wrote $build/6_grt.odb"
  exit
}

# Route in detail
# The router's passes end at FLOW_DROUTE_END_ITER. Where violations are
# left, the nets that they name are routed again from their guides with
# their wires destroyed, twice at most, as the ECO stage does: on the
# c118d8a placement the router's own passes kept one violation from the
# 31st pass to past the 43rd, 4.7 hours into the stage.
proc route_violation_nets {report} {
  if {![file exists $report]} {
    return {}
  }
  set file [open $report r]
  set matches [regexp -all -inline -line {net:(\S+)} [read $file]]
  close $file
  return [lsort -unique [lmap {match name} $matches {set name}]]
}
milestone "detailed route started"
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 -verbose 1 \
  -droute_end_iter $::env(FLOW_DROUTE_END_ITER)
set violations [detailed_route_num_drvs]
milestone "detailed route left $violations violations after its passes"
for {set attempt 1} {$violations > 0 && $attempt <= 2} {incr attempt} {
  set names [lsearch -all -inline -not -regexp [route_violation_nets $reports/route_drc.rpt] {^(VDD|VSS)$}]
  if {$names eq ""} {
    break
  }
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  milestone "routing [llength $names] nets again: [join $names { }]"
  file copy -force $reports/route_drc.rpt $reports/route_drc_before_$attempt.rpt
  detailed_route -output_drc $reports/route_drc.rpt -verbose 1
  set violations [detailed_route_num_drvs]
  milestone "detailed route $attempt of the named nets left $violations violations"
}
if {$violations > 0} {
  write_db $build/6_route_failed.odb
  error "route: detailed route left $violations violations, see $reports/route_drc.rpt"
}

# Check antennas
set antennas [check_antennas -report_file $reports/route_antennas.txt]
milestone "antenna violations $antennas"

write_db $build/6_route.odb
milestone "wrote $build/6_route.odb"

# Time the extracted wires
# The checkpoint is written first, because extraction drops the router's
# patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_RCX_RULES)
write_spef $build/6_route.spef
foreach corner $corners {
  read_spef -corner $corner $build/6_route.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
worst_paths $reports/route
clock_report_guarded route
summary $reports/route_summary.txt
