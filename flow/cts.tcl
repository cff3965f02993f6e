# Clock tree

set checkpoint $::env(FLOW_BUILD)/4_place.odb
set corners {slow fast typical}
source flow/open.tcl
source flow/clock_report.tcl
set ::flow_scan_free 1
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]

# Estimate the clock wires on the layers that the router gives them
# Clock nets route on M4 (horizontal) and M5 (vertical), so the tree is
# built on M4's values across and M5's along the die, not M5's alone.
set_wire_rc -clock -layers $::env(FLOW_CLOCK_WIRE_LAYERS)

# Take the register files off the clock
# The tree builder would put them on a macro tree of their own and clock
# them early, so their pins are hung on the register tree afterwards.
set macro_pins {}
set register_pins {}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_pins $iterm
  } else {
    lappend register_pins $iterm
  }
}
foreach iterm $macro_pins {
  $iterm disconnect
}
puts "cts: [llength $macro_pins] register file clock pins taken off, [llength $register_pins] sinks left"

# Build the tree
# Dummy loads are left out, because the builder's dummy cell
# (CKINVDCx5p33) stops it with CTS-0118.
clock_tree_synthesis -buf_list $::env(FLOW_CTS_BUFFER) -root_buf $::env(FLOW_CTS_BUFFER) \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load {*}$::env(FLOW_CTS_ARGS)

# Split the last level of the register tree
# Each net of the builder's last level spans a quarter of the die's height
# and drives 8 to 19 leaf buffers. Routed around the register files, such
# nets had up to 35 ps more wire delay at global route than the placement
# estimate gave, and the spread doubled. Each is cut in two at its loads'
# median, with a buffer at either half's centre.
set split_nets {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {![string match clkbuf_leaf_* [[$iterm getInst] getName]]} {
      set loads {}
      break
    }
    lappend loads $iterm
  }
  if {[llength $loads] >= $::env(FLOW_CTS_SPLIT_MIN)} {
    lappend split_nets [list $net $loads]
  }
}
set count 0
foreach entry $split_nets {
  lassign $entry net loads
  set points {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $x $y $iterm]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set half [expr {[llength $points] / 2}]
  foreach group [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] {
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach point $group {
      lassign $point x y iterm
      incr sum_x $x
      incr sum_y $y
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    set center [list [ord::dbu_to_microns [expr {$sum_x / [llength $group]}]] \
      [ord::dbu_to_microns [expr {$sum_y / [llength $group]}]]]
    insert_buffer -buffer_cell $::env(FLOW_CTS_BUFFER) -net [$net getName] -load_pins $pins \
      -location $center -buffer_name clkbuf_split_$count -net_name clknet_split
    incr count
  }
}
puts "cts: [llength $split_nets] last-level nets split by $count buffers"

# Move each leaf buffer onto its registers
# The builder places the buffers of a small gated tree on the points of its
# own H-tree. One such leaf buffer stood 20 um from its eight drain queue
# registers, whose M2 and M3 wire then gave them 100 ps of clock slew. A
# leaf buffer whose registers' centroid lies further away than
# FLOW_CTS_LEAF_PULL is moved onto it, and repair legalizes it below.
set moved 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set buffer [$driver getInst]
  if {![string match clkbuf_* [$buffer getName]]} continue
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {![regexp {^(SDF|DFF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      set count 0
      break
    }
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {$count == 0} continue
  set center_x [expr {$sum_x / $count}]
  set center_y [expr {$sum_y / $count}]
  lassign [$buffer getLocation] x y
  set distance [ord::dbu_to_microns [expr {abs($x - $center_x) + abs($y - $center_y)}]]
  if {$distance > $::env(FLOW_CTS_LEAF_PULL)} {
    $buffer setLocation $center_x $center_y
    $buffer setPlacementStatus PLACED
    incr moved
  }
}
puts "cts: $moved leaf buffers moved onto their registers"

# Keep each leaf on its own side of the register file columns
# The register files block M1 to M4, so over them a clock net has no
# horizontal layer, and a parent net whose driver and leaf lie on either
# side of a column, both within its height, goes round the column's end:
# on the global routes of the released tree such nets ran two to three
# times their estimate, and their leaves were the slice's latest (Slice
# closure, Clock spread at routing). Such a leaf moves to the nearest split
# buffer that it reaches without crossing a column, if one lies within
# FLOW_CTS_SIDE_REACH um.
# The split buffers and moved leaves are legalized first, because a split
# buffer placed at its loads' centre may stand over a register file.
detailed_placement
proc crosses_column {x0 y0 x1 y1 boxes} {
  foreach box $boxes {
    lassign $box left right bottom top
    if {$left > min($x0, $x1) && $right < max($x0, $x1) && $bottom <= min($y0, $y1) && $top >= max($y0, $y1)} {
      return 1
    }
  }
  return 0
}
set column_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend column_boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
set split_buffers {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_split_* [$inst getName]]} {
    lappend split_buffers $inst
  }
}
set reach [ord::microns_to_dbu $::env(FLOW_CTS_SIDE_REACH)]
set moved_sides 0
set left_across 0
foreach driver $split_buffers {
  lassign [$driver getLocation] driver_x driver_y
  set net [[$driver findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    if {![crosses_column $driver_x $driver_y $x $y $column_boxes]} continue
    set best ""
    set best_distance $reach
    foreach other $split_buffers {
      if {$other eq $driver} continue
      lassign [$other getLocation] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$distance < $best_distance && ![crosses_column $other_x $other_y $x $y $column_boxes]} {
        set best $other
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      incr left_across
      continue
    }
    $iterm disconnect
    $iterm connect [[$best findITerm Y] getNet]
    incr moved_sides
  }
}
puts "cts: $moved_sides leaves moved to a split buffer on their side of the register files, $left_across left across"

# Hang the register files on the register tree
# Each register file gets a buffer of its own at its clock pins, because
# its two clock pins (25 fF each) would slow a shared leaf by about 40 ps.
# The buffer is driven one level above the nearest leaf buffer, from the
# input of the split buffer that drives that leaf: hung beside the leaf,
# its 50 fF load gave it 42 ps from input to output against a leaf's 25,
# and the eight register files' write clock pins were the tree's latest
# sinks, 4 to 14 ps behind the latest register (clock report of the tree
# stage, cts_db, at the first build of this session's rules).
set leaf_buffers {}
foreach iterm $register_pins {
  set driver [[[$iterm getNet] getFirstOutput] getInst]
  if {![string match ICG* [[[$iterm getInst] getMaster] getName]] && [lsearch -exact $leaf_buffers $driver] < 0} {
    lappend leaf_buffers $driver
  }
}
set macros {}
foreach iterm $macro_pins {
  set macro [$iterm getInst]
  if {[lsearch -exact $macros $macro] < 0} {
    lappend macros $macro
  }
}
set count 0
foreach macro $macros {
  lassign [[$macro findITerm rclk] getAvgXY] found x y
  set nearest ""
  set nearest_distance 1e30
  foreach buffer $leaf_buffers {
    lassign [$buffer getLocation] buffer_x buffer_y
    set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $buffer
      set nearest_distance $distance
    }
  }
  set parent [[$nearest findITerm A] getNet]
  set parent_driver [[$parent getFirstOutput] getInst]
  if {[string match clkbuf_split_* [$parent_driver getName]]} {
    set parent [[$parent_driver findITerm A] getNet]
  }
  set name [$macro getName]
  foreach pin {rclk wclk} {
    [$macro findITerm $pin] connect $parent
  }
  insert_buffer -buffer_cell $::env(FLOW_CTS_BUFFER) -net [$parent getName] \
    -load_pins [concat [get_pins $name/rclk] [get_pins $name/wclk]] \
    -location [list [expr {[ord::dbu_to_microns $x] - 2.0}] [ord::dbu_to_microns $y]] \
    -buffer_name clkbuf_macro_$count -net_name clknet_macro
  puts [format "cts: %s on a buffer from %s, %.1f um from that leaf" $name [$parent getName] \
    [ord::dbu_to_microns $nearest_distance]]
  incr count
}

# Drive the tree from a buffer at the clock pin
# Without it, the wire from the pin to the tree's root loads the top's last
# clock buffer, and the slice's timing view, which sees only the root's pin,
# gave the top 40 ps less latency at the pin than flat timing did.
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set pin_box [$clock_pin getBBox]
set pin_x [expr {[ord::dbu_to_microns [$pin_box xMin]] - 1.5}]
set pin_y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set clock_loads {}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  lappend clock_loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
insert_buffer -buffer_cell $::env(FLOW_CTS_BUFFER) -net clk -load_pins $clock_loads \
  -location [list $pin_x $pin_y] -buffer_name clkbuf_pin -net_name clknet_pin
puts [format "cts: clock pin buffer at %.2f %.2f drives %d loads" $pin_x $pin_y [llength $clock_loads]]

# Clock routing rules
# The clock nets keep the default rule. Five times the minimum width on M4
# and M5 above the leaves (the width that the deck allows there, as on the
# top's branch) stopped global routing at once on a tile's usage beyond its
# limit (GRT-0228), with or without twice the spacing. Twice the spacing on
# M4 and M5 at the leaves alone took 85 extra global routing rounds and 6%
# more wire, and left the spread on the global routes at 76.5 ps,
# where the default rule gave 60.9 ps on the same tree (Slice closure,
# Clock spread at routing).

# Early and late arrival of a rising clock at a pin, by corner
proc clock_arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> corner]} {
        set time [sta::time_sta_ui [$path arrival]]
        if {[dict exists $found $corner $side]} {
          set time [tcl::mathfunc::$side $time [dict get $found $corner $side]]
        }
        dict set found $corner $side $time
      }
    }
    $paths finish
  }
  return $found
}

# Time the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Delay the early leaves
# The builder balances the queues' gated trees against the free tree only
# coarsely. On the placement's estimate the leaves spread from 251 to 304 ps
# at the slow corner, with the queues' gated leaves at both ends. A leaf
# buffer whose registers' mean arrival lies more than FLOW_CTS_LEAF_WINDOW
# before the 99th percentile of all registers gets delay cells ahead of its
# input, so that it still drives its registers. Each round is legalized
# before it is timed.
proc add_delay {master name head} {
  set block [ord::get_db_block]
  set net [$head getNet]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block clknet_$name]
  $output setSigType CLOCK
  $head disconnect
  $head connect $output
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  lassign [[$head getInst] getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return [$inst findITerm A]
}

set step $::env(FLOW_CTS_DELAY_STEP)
set heads [dict create]
set delay_cells 0
for {set round 0} {$round < 6} {incr round} {
  sta::find_timing
  set leaves [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set arrivals [clock_arrivals $pin]
    dict lappend leaves [[$driver getInst] getName] \
      [expr {([dict get $arrivals slow min] + [dict get $arrivals slow max]) / 2}]
  }
  set times [lsort -real [concat {*}[dict values $leaves]]]
  set late [lindex $times [expr {int(0.99 * [llength $times])}]]
  set target [expr {$late - $::env(FLOW_CTS_LEAF_WINDOW)}]
  set added 0
  set short 0
  dict for {name arrivals} $leaves {
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    if {$mean >= $target - $step / 2 || ![string match clkbuf_* $name]} continue
    incr short
    if {![dict exists $heads $name]} {
      dict set heads $name [[$block findInst $name] findITerm A]
    }
    set cells [expr {max(1, int(0.8 * ($target - $mean) / $step))}]
    for {set cell 0} {$cell < $cells} {incr cell} {
      dict set heads $name [add_delay $::env(FLOW_CTS_DELAY_CELL) clkbuf_leaf_delay_$delay_cells [dict get $heads $name]]
      incr delay_cells
      incr added
    }
  }
  puts [format "cts: delay round %d, 99th percentile %.1f ps, target %.1f ps, %d leaves short, %d delay cells" \
    $round $late $target $short $added]
  if {$added == 0} break
  detailed_placement
  estimate_parasitics -placement
}
puts "cts: $delay_cells delay cells ahead of early leaves"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup, then hold
repair_timing -setup -setup_margin $::env(FLOW_SETUP_MARGIN) -verbose
set cells_setup [llength [$block getInsts]]
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN) -max_buffer_percent $::env(FLOW_HOLD_BUFFER_PCT) -verbose
set hold_buffers [expr {[llength [$block getInsts]] - $cells_setup}]
source flow/vt_recover.tcl
global_connect

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $build/5_cts.odb
puts "cts: wrote $build/5_cts.odb"

# Report slack
set reports $build/reports
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/cts_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/cts_hold_paths.txt
report_clock_skew -setup -scenes slow -digits 1 > $reports/cts_skew.txt
report_clock_skew -setup -scenes typical -digits 1 >> $reports/cts_skew.txt
report_clock_skew -hold -scenes fast -digits 1 >> $reports/cts_skew.txt

clock_report_guarded cts

# Measure insertion from the clock pin
# Each sink counts at the midpoint of its early and late arrival, less
# that of the first buffer on the clock net.
set sinks {}
foreach pin [sta::all_registers -clock_pins] {
  if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend sinks $pin
  }
}
foreach macro $macros {
  lappend sinks [get_pins [$macro getName]/wclk]
}
set root [clock_arrivals [lindex [get_pins -of_objects [get_nets clk] -filter "direction==input"] 0]]
set file [open $reports/cts_insertion.txt w]
foreach corner {slow typical fast} {
  set start [expr {([dict get $root $corner min] + [dict get $root $corner max]) / 2}]
  set times {}
  foreach pin $sinks {
    set arrivals [clock_arrivals $pin]
    lappend times [expr {([dict get $arrivals $corner min] + [dict get $arrivals $corner max]) / 2 - $start}]
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set line [format "%-8s sinks %d  insertion min %.1f  max %.1f  mean %.1f  spread %.1f ps" $corner [llength $times] \
    $low $high [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [expr {$high - $low}]]
  puts $file $line
  puts "cts: $line"
  if {$high > $::env(FLOW_INSERTION_MAX) || $high - $low > $::env(FLOW_SKEW_MAX)} {
    puts "cts: $corner insertion over $::env(FLOW_INSERTION_MAX) ps or spread over $::env(FLOW_SKEW_MAX) ps"
  }
}
close $file

# Count cells by Vt
array set vt_count {L 0 R 0 SL 0}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt] && ![string match TAPCELL* [$master getName]]} {
    incr vt_count($vt)
  }
}
set cells [expr {$vt_count(L) + $vt_count(R) + $vt_count(SL)}]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

# Write the summary
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set file [open $reports/cts_summary.txt w]
foreach {name value} [list \
    setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $slow max]]] \
    setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]] \
    hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $fast min]]] \
    hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]] \
    cells $cells hold_buffers $hold_buffers slvt $vt_count(SL) \
    slvt_share_pct [format %.1f [expr {100.0 * $vt_count(SL) / $cells}]] \
    cell_area_um2 [format %.1f $cell_area] \
    utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]] {
  puts $file [format "%-18s %s" $name $value]
  puts [format "cts: %-18s %s" $name $value]
}
close $file
