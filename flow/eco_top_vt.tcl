# Top setup ECO by Vt swap on the routed wires
#
# The routing stage closes setup on estimated wires, and sign-off reads the
# extraction a few ps off that: route-12 read +2.5 ps at the end of its
# route and +0.14 ps in sign-off. A detailed route after an edit moves
# every net of the block again (the timing ECO's route crashed on route-10,
# and a reroute of one net reran most of a detailed route), so this stage
# changes no wire. Each endpoint below TOP_ECO_VT_SETUP_TARGET on the
# extraction, at the slow corner, gets faster versions of the cells on its
# worst path (RVT to LVT, LVT to SLVT), the slowest cell first. The
# versions share footprint and pins and differ only in their implants. A
# swap that takes the worst hold slack at the fast corner below
# TOP_ECO_HOLD_MARGIN (or below the slack before the stage, if that is
# lower) is taken back, and SLVT stays within TOP_SLVT_MAX of the cells.
# Slice ports are timed against their budgets as in the routing stage.
#
# Extraction drops the router's patches from the database in the session,
# so the swaps are written to a list, and a second session of this script
# applies them to the routed database and writes it as 6_eco.odb, which the
# finishing stage fills.
#
# The same script also runs after the ECO stage, on 6_eco.odb, and writes
# 6_eco_vt.odb (TOP_ECO_VT_FROM, TOP_ECO_VT_OUT). There it takes only
# endpoints inside the top (TOP_ECO_VT_INSIDE = 1), because the budgets'
# misses on the link inputs lie between a block port and a slice pin,
# where no swap helps. On the 06d5ed4 layout the ECO's setup repair left
# one spine path of the grant splitter 6.1 ps short, behind 432 of those
# misses of up to 21.2 ps.

set checkpoint [expr {[info exists ::env(TOP_ECO_VT_FROM)] ? $::env(TOP_ECO_VT_FROM) : "$::env(TOP_BUILD)/6_route.odb"}]
source flow/open_top.tcl
set output [expr {[info exists ::env(TOP_ECO_VT_OUT)] ? $::env(TOP_ECO_VT_OUT) : "$build/6_eco.odb"}]
set stem [file rootname [file tail $output]]
set swap_list $build/reports/${stem}_vt_swaps.txt
if {[info exists ::env(TOP_ECO_VT_APPLY)]} {
  set file [open $swap_list r]
  set applied 0
  foreach line [split [read $file] "\n"] {
    if {$line eq "" || [string match "#*" $line]} continue
    lassign $line name master_name
    set inst [[ord::get_db_block] findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      error "eco_top_vt: cannot swap $name to $master_name"
    }
    $inst swapMaster $master
    incr applied
  }
  close $file
  write_db $output
  puts "eco_top_vt: $applied swaps applied to $checkpoint, wrote $output"
  exit
}
set ::flow_scan_free 1
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set block [ord::get_db_block]

# Extract the route for both corners
set spef $build/${stem}_vt.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
source flow/budgets_top.tcl
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
proc slack {scene side} {
  return [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
}

# Count the cells and their SLVT share
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
set slvt_limit [expr {int($::env(TOP_SLVT_MAX) * $cells)}]

proc faster_master {master} {
  if {![regexp {^(.*_75t_)(R|L)$} [$master getName] -> stem vt]} {
    return ""
  }
  set faster [[ord::get_db] findMaster ${stem}[expr {$vt eq "R" ? "L" : "SL"}]]
  return [expr {$faster eq "NULL" ? "" : $faster}]
}

set target $::env(TOP_ECO_VT_SETUP_TARGET)
set setup_before [slack $slow max]
set hold_before [slack $fast min]
set hold_floor [expr {min($hold_before, $::env(TOP_ECO_HOLD_MARGIN))}]
puts [format "eco_top_vt: extracted setup %.1f ps, hold %.1f ps, SLVT %d of %d cells (limit %d)" \
  $setup_before $hold_before $slvt $cells $slvt_limit]

# Read the failing paths first, since a swap makes path objects stale
set inside [expr {[info exists ::env(TOP_ECO_VT_INSIDE)] && $::env(TOP_ECO_VT_INSIDE)}]
set paths {}
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count [expr {$inside ? 5000 : 200}] \
    -endpoint_path_count 1 -slack_max $target] {
  # The path's pins run from the endpoint back to the clock source, so they
  # are reversed, and the stages start behind the launching register.
  set pins [lreverse [[$path_end path] pins]]
  set end_name [get_full_name [lindex $pins end]]
  if {$inside && ([string first / $end_name] < 0 || [string match g_slice* $end_name])} {
    continue
  }
  set launch -1
  for {set index 0} {$index < [llength $pins]} {incr index} {
    set cell [get_cells -quiet -of_objects [lindex $pins $index]]
    if {[llength $cell] && [regexp {^(DFF|SDF)} [get_property [lindex $cell 0] ref_name]]} {
      set launch $index
      break
    }
  }
  set stages {}
  set arrival_before ""
  foreach pin [lrange $pins [expr {$launch + 1}] end] {
    set arrival [get_property $pin arrival_max_rise]
    if {[get_property $pin direction] eq "output" && $arrival_before ne ""} {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {![[$inst getMaster] isBlock] && ![regexp {^(DFF|SDF|ICG|DHL|DLL)} [[$inst getMaster] getName]]} {
        lappend stages [list $inst [expr {$arrival - $arrival_before}]]
      }
    }
    set arrival_before $arrival
  }
  lappend paths [list $end_name $stages]
}
puts "eco_top_vt: [llength $paths] endpoints under $target ps"

proc endpoint_setup {endpoint} {
  set pin [sta::find_pin $endpoint]
  if {$pin eq "NULL" || $pin eq ""} {
    error "eco_top_vt: no pin $endpoint to time"
  }
  set found [find_timing_paths -path_delay max -scenes slow -to $pin]
  if {![llength $found]} {
    error "eco_top_vt: no setup path to $endpoint"
  }
  return [get_property [lindex $found 0] slack]
}

set swaps 0
set swapped {}
set unmet {}
foreach entry $paths {
  lassign $entry endpoint stages
  set slack [endpoint_setup $endpoint]
  foreach stage [lsort -real -decreasing -index 1 $stages] {
    if {$slack >= $target} break
    set inst [lindex $stage 0]
    set master [$inst getMaster]
    set faster [faster_master $master]
    if {$faster eq ""} continue
    set to_slvt [string match *_ASAP7_75t_SL [$faster getName]]
    if {$to_slvt && $slvt >= $slvt_limit} continue
    $inst swapMaster $faster
    set hold [slack $fast min]
    if {$hold < $hold_floor} {
      $inst swapMaster $master
      puts [format "eco_top_vt: %s back to %s, hold would read %.1f ps" [$inst getName] [$master getName] $hold]
      continue
    }
    incr swaps
    incr slvt $to_slvt
    dict set swapped [$inst getName] [$faster getName]
    set slack [endpoint_setup $endpoint]
    puts [format "eco_top_vt: %s to %s for %s, setup %.1f ps" [$inst getName] [$faster getName] $endpoint $slack]
  }
  if {$slack < $target} {
    lappend unmet [list $endpoint $slack]
  }
}
set setup_after [slack $slow max]
set hold_after [slack $fast min]
puts [format "eco_top_vt: %d cells swapped to a faster Vt; setup %.1f to %.1f ps, hold %.1f to %.1f ps, SLVT %d of %d cells" \
  $swaps $setup_before $setup_after $hold_before $hold_after $slvt $cells]
foreach item $unmet {
  puts [format "eco_top_vt: %s still at %.1f ps" {*}$item]
}
file delete $spef
set file [open $swap_list w]
puts $file "# Vt swaps of the top's ECO stage, written by flow/eco_top_vt.tcl: instance and master"
dict for {name master_name} $swapped {
  puts $file [list $name $master_name]
}
close $file
set ::env(TOP_ECO_VT_APPLY) 1
exec [info nameofexecutable] -exit -no_init [info script] >@ stdout 2>@ stderr
