# Timing ECO on the routed database

set checkpoint $::env(FLOW_BUILD)/6_route.odb
source flow/open.tcl
source flow/clock_report.tcl
set ::flow_scan_free 1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]
set reports $build/reports

# Read the extracted parasitics of the route
foreach corner $corners {
  read_spef -corner $corner $build/6_route.spef
}
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
proc slack {scene side} {
  return [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
}
proc route_violation_nets {report} {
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
set clock_slew_before 0
foreach pin [sta::all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $::env(FLOW_ECO_CLOCK_SLEW)} {
    incr clock_slew_before
  }
}
puts [format "eco: extracted setup %.1f ps, hold %.1f ps, %d pins over the slew limit, %d clock pins over %s ps" \
  $setup_before $hold_before $slew_before $clock_slew_before $::env(FLOW_ECO_CLOCK_SLEW)]

# Keep a clean route as it is
# The ECO aims at the flow's own margins, because sign-off reads its own
# extraction, and a route that meets them needs no edit.
if {$setup_before >= 0 && $hold_before >= $::env(FLOW_ECO_HOLD_MARGIN) && $slew_before == 0 && $clock_slew_before == 0} {
  set file [open $::env(FLOW_ECO_SWAPS) w]
  puts $file "# Vt swaps of the ECO stage, written by flow/eco.tcl: none, the route was kept"
  close $file
  write_db $build/6_eco.odb
  puts "eco: no edit needed, wrote $build/6_eco.odb"
  exit
}

# Record the cells and their masters
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair on the extracted wires
# Slew comes first, because the routed wires of a few long nets came out
# longer than their estimate at global route and sign-off reads them so.
global_route -start_incremental
if {$slew_before > 0} {
  repair_design -slew_margin $::env(FLOW_ECO_SLEW_MARGIN)
  source flow/eco_far_loads.tcl
}
source flow/eco_clock.tcl
if {$hold_before < $::env(FLOW_ECO_HOLD_MARGIN)} {
  repair_timing -hold -hold_margin $::env(FLOW_ECO_HOLD_MARGIN) -max_buffer_percent 2 -verbose
}

# Buffer the hold endpoints that repair left
# repair_timing leaves a few endpoints whose drivers it will not split. Each
# gets buffers of its own in front of its pin, about 12 ps apiece at FF.
set count 0
foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 100 \
    -slack_max $::env(FLOW_ECO_HOLD_MARGIN)] {
  set pin [get_property $path endpoint]
  set missing [expr {$::env(FLOW_ECO_HOLD_MARGIN) - [get_property $path slack]}]
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  lassign [$inst getLocation] x y
  for {set step 0} {$step < int(ceil($missing / 12.0))} {incr step} {
    set net [get_nets -of_objects $pin]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_full_name $net] -load_pins [list $pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_hold_$count -net_name eco_hold_net
    incr count
  }
}
puts "eco: $count hold buffers in front of endpoints that repair left"

if {[slack $slow max] < 0} {
  repair_timing -setup -skip_last_gasp -verbose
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
puts "eco: [llength $changed] cells new or resized"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock] && \
      ![string match TAPCELL* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_connect

# Reroute the nets of the changed cells
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
}
foreach net $eco_clock_nets {
  if {[lsearch -exact $nets $net] < 0} {
    lappend nets $net
  }
}
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $nets] nets rerouted"
global_route -end_incremental

# Route the changed nets
# The router can stop on a pin without an access point (DRT-1231) on a net
# that the ECO did not touch, and it can end its passes with a violation
# left: with a 12 ps hold margin, one metal spacing marker between a long
# net and a register file's edge stood through all 64 passes. In either
# case the nets named are routed again from their guides, with their wires
# destroyed, twice at most.
proc eco_destroy_wire {net reason} {
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco: $reason, so [expr {$net eq "NULL" ? "no net" : [$net getName]}] is routed again"
}
for {set attempt 1} {1} {incr attempt} {
  if {[catch {detailed_route -output_drc $reports/eco_drc.rpt -verbose 1} message]} {
    set pins [regexp -all -inline {No access point for (\S+)/(\S+) } $message]
    if {$attempt > 2 || $pins eq ""} {
      write_db $build/6_eco_failed.odb
      error "eco: detailed route stopped: $message"
    }
    foreach {match inst_name pin_name} $pins {
      eco_destroy_wire [[[$block findInst $inst_name] findITerm $pin_name] getNet] \
        "no access point on $inst_name/$pin_name"
    }
    continue
  }
  set violations [detailed_route_num_drvs]
  puts "eco: detailed route $attempt left $violations violations"
  if {$violations == 0} {
    break
  }
  set names [route_violation_nets $reports/eco_drc.rpt]
  if {$attempt > 2 || $names eq ""} {
    write_db $build/6_eco_failed.odb
    error "eco: detailed route left $violations violations, see $reports/eco_drc.rpt"
  }
  file copy -force $reports/eco_drc.rpt $reports/eco_drc_$attempt.rpt
  foreach name $names {
    eco_destroy_wire [$block findNet $name] "a routing violation names $name"
  }
}
write_db $build/6_eco.odb
puts "eco: wrote $build/6_eco.odb"

# Time the extracted wires again
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_RCX_RULES)
write_spef $build/6_eco.spef
foreach corner $corners {
  read_spef -corner $corner $build/6_eco.spef
}
puts [format "eco: extracted setup %.1f ps, hold %.1f ps, %d pins over the slew limit, before %.1f ps, %.1f ps and %d" \
  [slack $slow max] [slack $fast min] [sta::max_slew_violation_count] $setup_before $hold_before $slew_before]

# Swap cells on hold paths that the route left short
set setup_vt_before [slack $slow max]
source flow/eco_vt.tcl
puts [format "eco: after the swaps setup %.1f ps, hold %.1f ps, %d pins over the slew limit" \
  [slack $slow max] [slack $fast min] [sta::max_slew_violation_count]]
clock_report_guarded eco
