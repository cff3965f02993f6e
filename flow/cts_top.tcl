# Top clock tree

set checkpoint $::env(TOP_BUILD)/4_place.odb
source flow/open_top.tcl
set ::flow_scan_free 1
read_sdc $::env(TOP_SDC)
set block [ord::get_db_block]
set_dont_use $::env(TOP_DONT_USE)
set buffer $::env(TOP_CTS_BUFFER)

# Read the slice's own insertion
set slice_report [open $::env(TOP_SLICE_INSERTION) r]
set slice_text [read $slice_report]
close $slice_report
if {![regexp -line {^slow .* max ([0-9.]+) +mean ([0-9.]+)} $slice_text -> slice_max slice_mean]} {
  error "cts_top: no slow row in $::env(TOP_SLICE_INSERTION)"
}
puts "cts_top: slice insertion at the slow corner, mean $slice_mean ps, max $slice_max ps"

# Read the slice pins' window
# The window is the source latency that the slice's own constraints assume,
# so both levels time the slice with the same clock arrival.
set slice_sdc [open $::env(TOP_SLICE_SDC) r]
set slice_text [read $slice_sdc]
close $slice_sdc
if {![regexp -line {set_clock_latency -source -min ([0-9.]+)} $slice_text -> pin_min]
    || ![regexp -line {set_clock_latency -source -max ([0-9.]+)} $slice_text -> pin_max]} {
  error "cts_top: no source latency window in $::env(TOP_SLICE_SDC)"
}
puts "cts_top: slice pins' window $pin_min to $pin_max ps"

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

# Insertion of each pin at one corner, the midpoint of early and late
proc insertions {pins corner} {
  sta::find_timing
  set times {}
  foreach pin $pins {
    set arrivals [clock_arrivals $pin]
    if {![dict exists $arrivals $corner max]} {
      error "cts_top: no propagated clock at [get_full_name $pin]"
    }
    lappend times [expr {([dict get $arrivals $corner min] + [dict get $arrivals $corner max]) / 2}]
  }
  return $times
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Put a buffer on a net ahead of the given loads
proc add_buffer {master name net loads x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block clknet_[string range $name 7 end]]
  $output setSigType CLOCK
  foreach iterm $loads {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $output
}

# Take the slice clock pins off clk
# The slices get a branch of their own, so the tree builder sees only the
# spine's registers and clock gates.
set core_net [[$block findBTerm clk] getNet]
set slice_pins {}
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    if {![regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
      error "cts_top: cannot read the slice index of [$inst getName]"
    }
    dict set slice_pins $index $iterm
  }
}
if {[dict size $slice_pins] != 8} {
  error "cts_top: found [dict size $slice_pins] slice clock pins, expected 8"
}
dict for {index iterm} $slice_pins {
  $iterm disconnect
}

# Build the spine's register trees
# Clock wires are estimated with M5's resistance, because the platform's
# clock default is nearly three times higher. Dummy loads are left out,
# because the builder's dummy cell stops it.
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list $buffer -root_buf $buffer -sink_clustering_enable \
  -repair_clock_nets -dont_use_dummy_load

# Split the long clock wires
# The builder chains registers that lie in a line along the narrow spine
# into one leaf, and such a leaf of 10 registers stretched over 158 um and
# broke the clock slew limit. Its own repair splits only wires over 173 um.
repair_clock_nets -max_wire_length $::env(TOP_CLOCK_WIRE_MAX)
set spine_roots [list]
foreach iterm [$core_net getITerms] {
  lappend spine_roots $iterm
}
set axi_net [[$block findBTerm axi_clk] getNet]
set axi_roots [$axi_net getITerms]

# Find the slice branch's points
# Each row's tap sits on the spine's axis level with the row's two slice
# clock pins. The centre lies between rows 1 and 2, and the north and south
# branch points between rows 0 and 1 and rows 2 and 3.
set pin_x {}
for {set row 0} {$row < 4} {incr row} {
  set ys {}
  foreach index [list [expr {2 * $row}] [expr {2 * $row + 1}]] {
    lassign [[dict get $slice_pins $index] getAvgXY] found x y
    lappend pin_x [ord::dbu_to_microns $x]
    lappend ys [ord::dbu_to_microns $y]
  }
  set row_y($row) [mean $ys]
}
set axis [mean $pin_x]
set centre_y [expr {($row_y(1) + $row_y(2)) / 2}]
set north_y [expr {($row_y(0) + $row_y(1)) / 2}]
set south_y [expr {($row_y(2) + $row_y(3)) / 2}]
set die_h [ord::dbu_to_microns [[$block getDieArea] yMax]]
set root_y [expr {$die_h - 4.0}]
puts [format "cts_top: slice branch axis x %.2f, centre y %.2f, rows at %.2f %.2f %.2f %.2f" \
  $axis $centre_y $row_y(0) $row_y(1) $row_y(2) $row_y(3)]

# Build the slice branch
# A root buffer below the clock pin drives a trunk down the spine's axis to
# the centre, with repeaters at most TOP_TRUNK_STEP apart. From the centre
# a symmetric H-tree reaches the four row taps, and each tap drives the
# west and east slice of its row.
set span [expr {$root_y - $centre_y}]
set segments [expr {int(ceil($span / $::env(TOP_TRUNK_STEP)))}]
set trunk_net [add_buffer $buffer clkbuf_slice_root $core_net {} $axis $root_y]
set net $trunk_net
for {set step 1} {$step < $segments} {incr step} {
  set net [add_buffer $buffer clkbuf_slice_trunk_$step $net {} $axis [expr {$root_y - $step * $span / $segments}]]
}
set centre_net [add_buffer $buffer clkbuf_slice_centre $net {} $axis $centre_y]
foreach {name y rows} [list north $north_y {0 1} south $south_y {2 3}] {
  set branch [add_buffer $buffer clkbuf_slice_$name $centre_net {} $axis $y]
  foreach row $rows {
    set loads [list [dict get $slice_pins [expr {2 * $row}]] [dict get $slice_pins [expr {2 * $row + 1}]]]
    add_buffer $buffer clkbuf_slice_tap_$row $branch $loads $axis $row_y($row)
  }
}
puts "cts_top: slice trunk of $segments segments over [format %.1f $span] um"

# Give the branch wide, widely spaced wires
# The deck forbids an even multiple of the minimum width on M4 to M7, and
# the technology's width tables allow five times it, so the branch takes
# that width there. With the minimum width it reached the slice pins 30 ps
# after the window's end.
create_ndr -name clock_trunk -spacing {*2} -width $::env(TOP_TRUNK_WIDTH)
foreach net [$block getNets] {
  if {[string match clknet_slice_* [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}

# Time the built tree
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
set slice_clock_pins {}
set slice_names {}
dict for {index iterm} $slice_pins {
  set pin [get_pins [[$iterm getInst] getName]/clk]
  lappend slice_clock_pins $pin
  lappend slice_names [get_full_name $pin]
}
set spine_sinks {}
set axi_sinks {}
foreach clock {clk axi_clk} {
  foreach pin [sta::all_registers -clock_pins -clock $clock] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    if {[lsearch -exact $slice_names [get_full_name $pin]] >= 0} continue
    if {$clock eq "clk"} {
      lappend spine_sinks $pin
    } else {
      lappend axi_sinks $pin
    }
  }
}
puts "cts_top: [llength $spine_sinks] spine clk registers, [llength $axi_sinks] axi_clk registers"

# Delay a clock group to a target mean
# Each batch of delay cells covers four fifths of the distance left, at the
# step that the last batch gave, starting with one cell. A cell goes between
# the net and the loads it is given, beside the last one, so the chain grows
# towards the loads. Each batch is legalized before it is timed, because
# legalizing afterwards moved the slice pins by 6 ps.
proc delay_to_target {name net loads sinks target x y} {
  set count 0
  set cells 1
  set times [insertions $sinks slow]
  set previous [mean $times]
  while 1 {
    set sink_mean [mean $times]
    puts [format "cts_top: %s %.1f to %.1f ps, mean %.1f ps, after %d delay cells" $name \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $sink_mean $count]
    if {$sink_mean >= $target - $::env(TOP_DELAY_TOLERANCE) || $count >= 60} break
    if {$count > 0} {
      set step [expr {($sink_mean - $previous) / $cells}]
      set cells [expr {$step > 1.0 ? max(1, int(0.8 * ($target - $sink_mean) / $step)) : 1}]
    }
    set previous $sink_mean
    for {set cell 0} {$cell < $cells} {incr cell} {
      set net [add_buffer $::env(TOP_CTS_DELAY_CELL) clkbuf_${name}_delay_$count $net $loads \
        [expr {$x + 1.0 * ($count % 10)}] [expr {$y - 1.0 * ($count / 10)}]]
      incr count
    }
    detailed_placement
    estimate_parasitics -placement
    set times [insertions $sinks slow]
  }
  return $sink_mean
}

# Delay the slice branch into its window
# Delay cells go between the root and the trunk, beside the root, until the
# pins' mean reaches the middle of the slice's source latency window.
detailed_placement
estimate_parasitics -placement
set target [expr {($pin_min + $pin_max) / 2.0}]
set pin_mean [delay_to_target slice_pins $trunk_net [$trunk_net getITerms] $slice_clock_pins $target \
  [expr {$axis + 2.0}] [expr {$root_y - 1.0}]]
if {$pin_mean > $pin_max} {
  puts [format "cts_top: slice pins at %.1f ps without delay, after the window's end" $pin_mean]
}

# Delay the spine's registers into their band
# The band runs from the slices' mean register arrival, the pins' mean as
# built plus the slice's own mean insertion, to TOP_SPINE_BAND after it.
# Both clocks aim at its middle, because the hub and the AXI4-Lite slave
# exchange data in one clk period. The delay goes between the clock pin and
# the tree that the builder made.
set slice_register_mean [expr {$pin_mean + $slice_mean}]
set target [expr {$slice_register_mean + $::env(TOP_SPINE_BAND) / 2.0}]
puts [format "cts_top: slices' mean register arrival %.1f ps, spine target %.1f ps" $slice_register_mean $target]
foreach {name net loads sinks} [list spine_registers $core_net $spine_roots $spine_sinks \
    axi_registers $axi_net $axi_roots $axi_sinks] {
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  delay_to_target $name $net $loads $sinks $target [expr {[ord::dbu_to_microns $x] - 12.0}] \
    [expr {[ord::dbu_to_microns $y] - 1.0}]
}

# Legalize the clock buffers
detailed_placement
estimate_parasitics -placement

# Repair setup, then hold
# Hold is repaired at both corners with the tree built, which includes the
# slice inputs' hold needs from the slice's Liberty and the shift paths.
set_max_fanout $::env(TOP_MAX_FANOUT) [current_design]
repair_design
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -repair_tns 100 -max_passes 4
set cells_setup [llength [$block getInsts]]
# A repair that reaches its buffer limit stops with RSZ-0060. The stage then
# goes on with the misses left, which the summary and the hold paths show.
if {[catch {repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -max_buffer_percent $::env(TOP_HOLD_BUFFER_PCT)} message]} {
  puts "cts_top: hold repair stopped: $message"
}
set hold_buffers [expr {[llength [$block getInsts]] - $cells_setup}]
set ::env(FLOW_SLVT_MAX) $::env(TOP_SLVT_MAX)
source flow/vt_recover.tcl
global_connect

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_db $build/5_cts.odb
puts "cts_top: wrote $build/5_cts.odb"

# Report slack
set reports $build/reports
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/cts_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/cts_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_drv.txt

# Report insertion
# Each slice clock pin and the spine's clk and axi_clk registers, at both
# corners, counted from the clock's edge at the pins' driver. A slice's
# latest register is its pin plus the slice's own latest insertion.
set file [open $reports/cts_insertion.txt w]
foreach corner {slow fast} {
  set times [insertions $slice_clock_pins $corner]
  foreach name $slice_names time $times {
    set line [format "%-5s slice pin %-28s %6.1f ps" $corner $name $time]
    puts $file $line
    puts "cts_top: $line"
  }
  foreach group {slice spine axi} pins [list $slice_clock_pins $spine_sinks $axi_sinks] {
    set times [insertions $pins $corner]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set line [format "%-5s %-6s sinks %4d  insertion min %.1f  max %.1f  mean %.1f  spread %.1f ps" \
      $corner $group [llength $times] $low $high [mean $times] [expr {$high - $low}]]
    puts $file $line
    puts "cts_top: $line"
    if {$corner eq "slow"} {
      dict set summary ${group}_min $low
      dict set summary ${group}_max $high
      dict set summary ${group}_mean [mean $times]
    }
  }
}
set latest_slice [expr {[dict get $summary slice_max] + $slice_max}]
set line [format "slow  latest slice register %.1f ps (pin %.1f + slice %.1f), latest spine register %.1f ps" \
  $latest_slice [dict get $summary slice_max] $slice_max [dict get $summary spine_max]]
puts $file $line
puts "cts_top: $line"
close $file
if {[dict get $summary slice_min] < $pin_min || [dict get $summary slice_max] > $pin_max} {
  puts "cts_top: slice pins outside $pin_min to $pin_max ps"
}
set offset [expr {[dict get $summary spine_mean] - [dict get $summary slice_mean] - $slice_mean}]
puts [format "cts_top: spine mean %.1f ps after the slices' mean register arrival, band 0 to %s ps" \
  $offset $::env(TOP_SPINE_BAND)]
if {max($latest_slice, [dict get $summary spine_max]) > $::env(TOP_INSERTION_MAX)} {
  puts "cts_top: a register later than $::env(TOP_INSERTION_MAX) ps"
}

# Write the summary
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    incr cells
  }
}
set file [open $reports/cts_summary.txt w]
foreach {name value} [list \
    setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $slow max]]] \
    setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]] \
    hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $fast min]]] \
    hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]] \
    cells $cells hold_buffers $hold_buffers] {
  puts $file [format "%-14s %s" $name $value]
  puts [format "cts_top: %-14s %s" $name $value]
}
close $file
