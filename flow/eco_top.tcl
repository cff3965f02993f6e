# Top timing ECO on the routed database

set checkpoint $::env(TOP_BUILD)/6_route.odb
source flow/open_top.tcl
set ::flow_scan_free 1
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_dont_use $::env(TOP_DONT_USE)
set block [ord::get_db_block]
set reports $build/reports
set rules $platform/rcx_patterns.rules

# Set the routing layers as the routing stage does
set_routing_layers -signal $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER) -clock $::env(TOP_CLOCK_LAYERS)
foreach {layer adjustment} $::env(TOP_ROUTE_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Extract the route
# The extraction is written and read back for each corner, because in the
# session it annotates the slow corner alone, and the fast corner's clock
# wires then read 46 ps of hold that sign-off did not see.
proc extract_corners {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
extract_corners $build/6_route.spef
source flow/budgets_top.tcl
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
proc slack {scene side} {
  return [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
}
proc route_violations {report} {
  if {![file exists $report]} {
    return {}
  }
  set file [open $report r]
  set matches [regexp -all -inline -line {net:(\S+)} [read $file]]
  close $file
  return [lsort -unique [lmap {match name} $matches {set name}]]
}
set setup_before [slack $slow max]
set hold_before [slack $fast min]
set slew_before [sta::max_slew_violation_count]
set drc_nets [route_violations $reports/route_drc.rpt]
puts [format "eco_top: extracted setup %.1f ps, hold %.1f ps, %d pins over the slew limit, %d nets with routing violations" \
  $setup_before $hold_before $slew_before [llength $drc_nets]]

# Keep a clean route as it is
if {($setup_before >= 0 || !$::env(TOP_ECO_REPAIR_SETUP)) && $hold_before >= $::env(TOP_ECO_HOLD_MARGIN) && $slew_before == 0 && $drc_nets eq {}} {
  # The routing stage's own database is passed on. The routing stage
  # writes it before extraction, which drops the router's patches; written
  # from this session after extraction, the database of the c118d8a
  # layout's eco-2 read 15,732 minimum-area markers on M2 in sign-off.
  file copy -force $build/6_route.odb $build/6_eco.odb
  puts "eco_top: no edit needed, copied $build/6_route.odb to $build/6_eco.odb"
  exit
}

# Record the cells and their masters
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair on the extracted wires
# Sign-off's extraction read a few pins over the slew limit and hold a
# fraction of a picosecond short on scan inputs, where the global routes
# had met both.
global_route -start_incremental
if {$slew_before > 0} {
  repair_design -slew_margin $::env(TOP_ECO_SLEW_MARGIN)
}
if {[slack $fast min] < $::env(TOP_ECO_HOLD_MARGIN)} {
  repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN) -max_buffer_percent 1 -verbose
}
# Setup is repaired with TOP_ECO_REPAIR_SETUP = 1, the default since the
# layout of 06d5ed4: its route read the slice ports' budgets 50.1 ps short
# (cfg_req_addr[5] of g_slice[4], behind long buffered wires and two hold
# buffers) and a downward lane's station 4.5 ps short without budgets. On
# route-17 the misses had been within the budgets' margin, flat timing met
# them, and the ECO edited for hold and slew alone.
if {$::env(TOP_ECO_REPAIR_SETUP) && [slack $slow max] < 0} {
  repair_timing -setup -skip_last_gasp -verbose
  if {[slack $fast min] < $::env(TOP_ECO_HOLD_MARGIN)} {
    repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN) -max_buffer_percent 1 -verbose
  }
  puts [format "eco_top: after setup repair, setup %.1f ps, hold %.1f ps" [slack $slow max] [slack $fast min]]
}

# Delay the slice outputs that flat timing found early
# The second flat run found up_valid of g_slice[1] 4.3 ps under its minimum
# budget at the fast corner in shift mode. The top times the slice by its
# own Liberty view, whose clock-to-output is longer than that budget, so no
# repair here sees it. Each listed pin's net gets buffers in front of its
# loads, beside the pin, which delay the top's wire by about 8 ps each at
# the fast corner.
foreach {pin_name stages} $::env(TOP_ECO_SLICE_OUTPUTS) {
  set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  for {set stage 0} {$stage < $stages} {incr stage} {
    set net [get_nets -of_objects $pin]
    set loads [get_pins -of_objects $net -filter "direction==input"]
    insert_buffer -buffer_cell $::env(TOP_ECO_DELAY_CELL) -net [get_full_name $net] -load_pins $loads \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_slice_delay -net_name eco_slice_delay_net
  }
  puts "eco_top: $stages buffers behind $pin_name"
}

# Legalize only the new and resized cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "eco_top: [llength $changed] cells new or resized"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_connect

# Reroute the changed nets and those with routing violations
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
}
foreach name $drc_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [lsearch -exact $nets $net] < 0} {
    lappend nets $net
  }
}
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_top: [llength $nets] nets rerouted"
global_route -end_incremental

# With TOP_ECO_REROUTE_ALL = 1 the other signal nets' wires go too, once
# the global router has given the changed nets their guides, and the
# detailed router routes the whole top again on the guides in the
# database, as the routing stage does. With the old wires kept, its first
# pass on route-17 rerouted every net over them and ended with 793,880
# violations.
if {$::env(TOP_ECO_REROUTE_ALL)} {
  set cleared 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  puts "eco_top: wires of $cleared more nets cleared for a full detailed route"
}

# Route the changed nets
set drc $reports/eco_drc.rpt
detailed_route -output_drc $drc -droute_end_iter $::env(TOP_ROUTE_END_ITER) -verbose 1
set violations [detailed_route_num_drvs]
puts "eco_top: detailed route left $violations violations"
if {$violations > 0} {
  write_db $build/6_eco_failed.odb
  error "eco_top: detailed route left $violations violations, see $drc"
}
write_db $build/6_eco.odb
puts "eco_top: wrote $build/6_eco.odb"

# Time the extracted wires again
extract_corners $build/6_eco.spef
puts [format "eco_top: extracted setup %.1f ps, hold %.1f ps, %d pins over the slew limit, before %.1f ps, %.1f ps and %d" \
  [slack $slow max] [slack $fast min] [sta::max_slew_violation_count] $setup_before $hold_before $slew_before]
