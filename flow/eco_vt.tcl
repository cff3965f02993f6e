# Hold repair by Vt swap on the routed wires

# The ECO's route moves hold by several ps, because it routes the whole
# slice again: eco-3 left one register file input at -2.1 ps at the fast
# corner after a repair to 5 ps. An endpoint still short of
# FLOW_ECO_VT_HOLD_TARGET on the route's extraction gets slower versions of
# the cells on its path, LVT or SLVT to RVT, from the endpoint backwards,
# one cell at a time. The versions share footprint and pins and differ
# only in their implants, so the routed wires stand. A swap that turns
# the worst setup slack negative is taken back. The swaps are written to
# FLOW_ECO_SWAPS, which the finishing stage applies to the routed database
# before it fills the rows, so that the fillers take the new implants.
proc eco_vt_slower {master} {
  if {![regexp {^(.*_75t_)(L|SL)$} [$master getName] -> stem vt]} {
    return ""
  }
  set slower [[ord::get_db] findMaster ${stem}R]
  return [expr {$slower eq "NULL" ? "" : $slower}]
}

set vt_target $::env(FLOW_ECO_VT_HOLD_TARGET)
set vt_swaps {}
set vt_unmet {}

# Read the short paths first, since a swap makes their path objects stale
set vt_paths {}
foreach path_end [find_timing_paths -path_delay min -scenes fast -group_path_count 50 \
    -endpoint_path_count 1 -slack_max $vt_target] {
  # The path's pins run from the endpoint back to the launch clock: the data
  # cells are those after the launching register or register file.
  set cells {}
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin direction] ne "output"} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [[$inst getMaster] getName]]} break
    lappend cells $inst
  }
  lappend vt_paths [list [get_full_name [get_property $path_end endpoint]] \
    [get_property $path_end slack] $cells]
}
proc eco_vt_hold {endpoint} {
  set pin [sta::find_pin $endpoint]
  if {$pin eq "NULL" || $pin eq ""} {
    error "eco: no pin $endpoint to time"
  }
  set paths [find_timing_paths -path_delay min -scenes fast -to $pin]
  if {![llength $paths]} {
    error "eco: no hold path to $endpoint"
  }
  return [get_property [lindex $paths 0] slack]
}

foreach entry $vt_paths {
  lassign $entry endpoint slack cells
  foreach inst $cells {
    if {$slack >= $vt_target} break
    set master [$inst getMaster]
    set slower [eco_vt_slower $master]
    if {$slower eq ""} continue
    $inst swapMaster $slower
    set setup [slack $slow max]
    if {$setup < 0 && $setup < $setup_vt_before} {
      $inst swapMaster $master
      puts [format "eco: %s back to %s, setup would read %.1f ps" [$inst getName] [$master getName] $setup]
      continue
    }
    set slack [eco_vt_hold $endpoint]
    lappend vt_swaps [list [$inst getName] [$slower getName]]
    puts [format "eco: %s to %s for %s, hold %.1f ps" [$inst getName] [$slower getName] $endpoint $slack]
  }
  if {$slack < $vt_target} {
    lappend vt_unmet $endpoint
  }
}
set file [open $::env(FLOW_ECO_SWAPS) w]
puts $file "# Vt swaps of the ECO stage, written by flow/eco_vt.tcl: instance and master"
foreach swap $vt_swaps {
  puts $file "eco_swap [list [lindex $swap 0]] [lindex $swap 1]"
}
close $file
puts "eco: [llength $vt_swaps] cells swapped to a slower Vt, [llength $vt_unmet] endpoints still under $vt_target ps"
