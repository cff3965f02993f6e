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

# Gather the spine's registers into clusters along the spine
# The builder's own tree over the whole spine, 36 um wide and the die's
# height, came out 17 to 24 levels deep with 147 ps of spread. Each cluster
# instead gets a tap at its centroid and a tree of its own below it, and the
# taps are fed from the spine's centre.
set sinks {}
foreach iterm [$core_net getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm $y]
  }
}
set sinks [lsort -real -index 1 $sinks]
set cluster_count $::env(TOP_SPINE_CLUSTERS)
set per_cluster [expr {int(ceil([llength $sinks] / double($cluster_count)))}]
set tap_nets {}
set cluster_taps {}
for {set cluster 0} {$cluster < $cluster_count} {incr cluster} {
  set members [lrange $sinks [expr {$cluster * $per_cluster}] [expr {($cluster + 1) * $per_cluster - 1}]]
  set loads {}
  set xs {}
  set ys {}
  foreach member $members {
    set iterm [lindex $member 0]
    lassign [$iterm getAvgXY] found x y
    lappend loads $iterm
    lappend xs [ord::dbu_to_microns $x]
    lappend ys [ord::dbu_to_microns $y]
  }
  set tap_net [add_buffer $buffer clkbuf_spine_tap_$cluster $core_net $loads [mean $xs] [mean $ys]]
  lappend tap_nets [$tap_net getName]
  lappend cluster_taps [$block findInst clkbuf_spine_tap_$cluster]
  puts [format "cts_top: spine cluster %d, %d sinks, y %.1f to %.1f um" $cluster [llength $loads] \
    [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}

# Build the trees below the taps
# The builder builds only the nets that it is given, so the gated clocks of
# the spine's clock gates and the AXI4-Lite clock are listed too.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend gated_nets [$net getName]
    }
  }
}
set axi_net [[$block findBTerm axi_clk] getNet]
puts "cts_top: [llength $tap_nets] spine taps, [llength $gated_nets] gated clocks"

# Clock wires are estimated with M5's resistance, because the platform's
# clock default is nearly three times higher. Dummy loads are left out,
# because the builder's dummy cell stops it.
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list $buffer -root_buf $buffer -sink_clustering_enable \
  -repair_clock_nets -dont_use_dummy_load -clk_nets [join [concat $tap_nets $gated_nets [$axi_net getName]] " "]

# Split the long clock wires
# The builder chains registers that lie in a line along the narrow spine
# into one leaf, and such a leaf of 10 registers stretched over 158 um and
# broke the clock slew limit. Its own repair splits only wires over 173 um.
repair_clock_nets -max_wire_length $::env(TOP_CLOCK_WIRE_MAX)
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
# a north and a south branch buffer, each halfway between its two rows,
# drive a tap for each row on the axis level with its two slice pins. The
# taps keep the branches on the clock layers, because the router lays a net
# that reaches clock pins on the signal layers. A branch that drove its four
# pins itself ran on M2 to M4 for the most part, and reached the north rows'
# pins 17 to 21 ps after the south rows'.
set span [expr {$root_y - $centre_y}]
set segments [expr {int(ceil($span / $::env(TOP_TRUNK_STEP)))}]
set trunk_net [add_buffer $buffer clkbuf_slice_root $core_net {} $axis $root_y]
set net $trunk_net
for {set step 1} {$step < $segments} {incr step} {
  set net [add_buffer $buffer clkbuf_slice_trunk_$step $net {} $axis [expr {$root_y - $step * $span / $segments}]]
}
set centre_net [add_buffer $buffer clkbuf_slice_centre $net {} $axis $centre_y]
foreach {name y rows} [list north $north_y {0 1} south $south_y {2 3}] {
  set branch_net [add_buffer $buffer clkbuf_slice_$name $centre_net {} $axis $y]
  foreach row $rows {
    set loads [list [dict get $slice_pins [expr {2 * $row}]] [dict get $slice_pins [expr {2 * $row + 1}]]]
    add_buffer $buffer clkbuf_slice_row_$row $branch_net $loads $axis $row_y($row)
  }
}
puts "cts_top: slice trunk of $segments segments over [format %.1f $span] um"

# Feed the spine's taps from the centre
# The spine takes the trunk beside the slice branch, so both share the root's
# delay. Each tap gets a feed buffer at the centre, which drives the wire to
# the tap alone.
set spine_centre_net [add_buffer $buffer clkbuf_spine_centre $net {} [expr {$axis - 3.0}] $centre_y]
set feed_nets {}
foreach tap $cluster_taps {
  regexp {(\d+)$} [$tap getName] -> cluster
  set feed_net [add_buffer $buffer clkbuf_spine_feed_$cluster $spine_centre_net [list [$tap findITerm A]] \
    [expr {$axis - 3.0 + 1.5 * ($cluster % 4)}] [expr {$centre_y - 1.5 - 1.0 * ($cluster / 4)}]]
  lappend feed_nets $feed_net
}

# Give the branch wide, widely spaced wires
# The deck forbids an even multiple of the minimum width on M4 to M7, and
# the technology's width tables allow five times it, so the branch takes
# that width there. With the minimum width it reached the slice pins 30 ps
# after the window's end. The spine's feeds keep the minimum width: with
# all eight wide as well, the ten nets leaving the centre on M5 and M7 took
# 99 tracks of a gcell's 27, and the taps they feed are delayed anyway.
#
# The row nets, from each row's tap to its two slice pins, keep the minimum
# width on M4, the layer of the slice's clock pin (0.096 x 0.024 um): where
# the router reached the pin on M4 at the trunk's 0.12 um, the wire and the
# pin made a shape that is not a rectangle, against M4's rectangles-only
# rule (route-9 and route-12, three Rect Only markers at g_slice[2]).
#
# The tree builder's own double-spacing rule is taken off its nets, so that
# only the branch keeps a non-default rule. On the placement of 06d5ed4 the
# builder's rules on the spine's taps and gated clocks, beside the branch's
# three wide nets on the axis, drove the global router's count of one
# vertical edge on the axis below zero (GRT-0229, usage 65460 against 3400
# at 177.3, 272.5 um), and the route passed with either set taken off.
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [string match CTS_NDR_* [$rule getName]]} {
    $net setNonDefaultRule NULL
  }
}
create_ndr -name clock_trunk -spacing {*2} -width $::env(TOP_TRUNK_WIDTH)
create_ndr -name clock_row -spacing {*2} -width $::env(TOP_ROW_WIDTH)
set row_nets 0
foreach net [$block getNets] {
  if {[string match clknet_slice_row_* [$net getName]]} {
    assign_ndr -ndr clock_row -net [$net getName]
    incr row_nets
  } elseif {[string match clknet_slice_* [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}
if {$row_nets != 4} {
  error "cts_top: $row_nets row clock nets found, where the branch has four"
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

# Mean insertion of each group of sinks at the slow corner
proc group_means {groups} {
  set sinks {}
  foreach group $groups {
    lappend sinks {*}[lindex $group 3]
  }
  set times [insertions $sinks slow]
  set means {}
  set start 0
  foreach group $groups {
    set size [llength [lindex $group 3]]
    lappend means [mean [lrange $times $start [expr {$start + $size - 1}]]]
    incr start $size
  }
  return $means
}

# Delay groups of clock sinks to a target mean
# A group is a list of name, net, loads, sinks and a place. Each round gives
# every group still short of the target delay cells for four fifths of the
# distance left, at the step that its last cells gave. The first cells of a
# group cover three fifths at the first step given, because a cell that
# drives the loads is slower than one in the chain. The first cell drives
# the loads, a clock buffer where they are more than four, because a delay
# cell driving a leaf of 50 registers left it 40 ps late. Each later cell
# goes between the net and the chain's head, so the chain grows towards the
# source. Each round is legalized and routed again before it is timed,
# because legalizing afterwards moved the slice pins by 6 ps.
proc delay_groups {kind groups target first_step} {
  set block [ord::get_db_block]
  set tolerance $::env(TOP_DELAY_TOLERANCE)
  set means [group_means $groups]
  set state {}
  foreach group $groups mean $means {
    lappend state [dict create head {} count 0 cells 0 previous $mean step $first_step]
  }
  set steps {}
  for {set round 0} {$round < 10} {incr round} {
    global_route -start_incremental -allow_congestion
    set added 0
    set short 0
    set next_state {}
    foreach group $groups mean $means entry $state {
      lassign $group name net loads sinks x y
      if {[dict get $entry cells] > 0} {
        dict set entry step [expr {($mean - [dict get $entry previous]) / [dict get $entry cells]}]
        lappend steps [dict get $entry step]
      }
      dict set entry previous $mean
      dict set entry cells 0
      if {$mean < $target - $tolerance && [dict get $entry count] < 60} {
        incr short
        set step [dict get $entry step]
        set share [expr {[dict get $entry count] > 0 ? 0.8 : 0.6}]
        set cells [expr {$step > 1.0 ? max(1, int($share * ($target - $mean) / $step)) : 1}]
        set count [dict get $entry count]
        for {set cell 0} {$cell < $cells} {incr cell} {
          set master $::env(TOP_CTS_DELAY_CELL)
          if {$count > 0} {
            set targets [list [dict get $entry head]]
          } else {
            set targets $loads
            if {[llength $loads] > 4} {
              set master $::env(TOP_CTS_BUFFER)
            }
          }
          add_buffer $master clkbuf_${name}_delay_$count $net $targets \
            [expr {$x + 1.0 * ($count % 10)}] [expr {$y - 1.0 * ($count / 10)}]
          dict set entry head [[$block findInst clkbuf_${name}_delay_$count] findITerm A]
          incr count
        }
        dict set entry count $count
        dict set entry cells $cells
        incr added $cells
      }
      lappend next_state $entry
    }
    set state $next_state
    puts [format "cts_top: %s round %d, means %.1f to %.1f ps, %d of %d groups short of %.1f ps, %d delay cells" \
      $kind $round [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $short [llength $groups] \
      $target $added]
    if {$added == 0} {
      global_route -end_incremental -allow_congestion
      break
    }
    detailed_placement
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    set means [group_means $groups]
  }
  set step [expr {[llength $steps] > 0 ? [mean $steps] : $first_step}]
  return [list $means $step]
}

# Find the spine tap above a clock net
proc tap_of {net} {
  for {set level 0} {$level < 80} {incr level} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return -1
    }
    set inst [$driver getInst]
    if {[regexp {^clkbuf_spine_tap_(\d+)$} [$inst getName] -> cluster]} {
      return $cluster
    }
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
  }
  return -1
}

# Time the clock on global routes
# The placement estimate times every clock wire at M5's minimum width, and
# put the slice pins 36 ps later than global routing of the same tree did,
# because the trunk runs on five times that width. The delays below are
# therefore set on global routes, with the layers of the routing stage.
detailed_placement
set_routing_layers -signal $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER) -clock $::env(TOP_CLOCK_LAYERS)
foreach {layer adjustment} $::env(TOP_ROUTE_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
estimate_parasitics -global_routing

# Delay the slice branch into its window
# Delay cells go between the clock pin and the root, beside the root, until
# the pins' mean reaches the middle of the slice's source latency window.
# A delay cell that drove the trunk's first segment itself added 82 ps.
set target [expr {($pin_min + $pin_max) / 2.0}]
set root_input [[$block findInst clkbuf_slice_root] findITerm A]
lassign [delay_groups slice_pins [list [list slice_pins $core_net [list $root_input] $slice_clock_pins \
  [expr {$axis + 2.0}] [expr {$root_y - 1.0}]]] $target 0] means step
set pin_mean [lindex $means 0]
if {$pin_mean > $pin_max} {
  puts [format "cts_top: slice pins at %.1f ps without delay, after the window's end" $pin_mean]
}

# Delay the spine's registers into their band
# The band runs from the slices' mean register arrival, the pins' mean as
# built plus the slice's own mean insertion, to TOP_SPINE_BAND after it.
# Both clocks aim at its middle, because the hub and the AXI4-Lite slave
# exchange data in one clk period.
# The tree's estimate and flat timing on the routed layouts read the
# spine's offset differently, so the target adds TOP_SPINE_FLAT_OFFSET,
# the difference that the last release run measured (flow/jarosite_cte.mk).
set slice_register_mean [expr {$pin_mean + $slice_mean}]
set target [expr {$slice_register_mean + $::env(TOP_SPINE_BAND) / 2.0 + $::env(TOP_SPINE_FLAT_OFFSET)}]
puts [format "cts_top: slices' mean register arrival %.1f ps, spine target %.1f ps" $slice_register_mean $target]

# Group the spine's registers by the clock net that drives them
set leaves [dict create]
foreach pin $spine_sinks {
  dict lappend leaves [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
}
set leaf_groups {}
dict for {leaf pins} $leaves {
  lappend leaf_groups [list $leaf [$block findNet $leaf] {} $pins 0 0]
}
set leaf_means [group_means $leaf_groups]
puts [format "cts_top: %d spine leaves, means %.1f to %.1f ps" [llength $leaf_groups] \
  [tcl::mathfunc::min {*}$leaf_means] [tcl::mathfunc::max {*}$leaf_means]]

# Delay each tap until its latest leaf reaches the target
# The delay goes between the feed and the tap, beside the tap.
set latest [dict create]
foreach group $leaf_groups mean $leaf_means {
  set cluster [tap_of [lindex $group 1]]
  if {$cluster < 0} {
    error "cts_top: leaf [lindex $group 0] hangs below no spine tap"
  }
  if {![dict exists $latest $cluster] || $mean > [lindex [dict get $latest $cluster] 1]} {
    dict set latest $cluster [list [lindex $group 3] $mean]
  }
}
set tap_groups {}
foreach tap $cluster_taps feed_net $feed_nets {
  regexp {(\d+)$} [$tap getName] -> cluster
  lassign [$tap getLocation] x y
  lappend tap_groups [list spine_tap_$cluster $feed_net [list [$tap findITerm A]] \
    [lindex [dict get $latest $cluster] 0] [expr {[ord::dbu_to_microns $x] - 5.0}] [ord::dbu_to_microns $y]]
}
lassign [delay_groups spine_taps $tap_groups $target 0] means step

# Delay every early leaf to the target
# Only the registers of a leaf move behind its delay. A clock gate on the
# same net stays, so that the leaves below it keep their arrival.
set leaf_means [group_means $leaf_groups]
set short_groups {}
set index 0
foreach group $leaf_groups mean $leaf_means {
  if {$mean < $target - $::env(TOP_DELAY_TOLERANCE)} {
    set loads {}
    set xs {}
    set ys {}
    foreach pin [lindex $group 3] {
      set iterm [sta::sta_to_db_pin $pin]
      lappend loads $iterm
      lassign [$iterm getAvgXY] found x y
      lappend xs [ord::dbu_to_microns $x]
      lappend ys [ord::dbu_to_microns $y]
    }
    lappend short_groups [list spine_leaf_$index [lindex $group 1] $loads [lindex $group 3] [mean $xs] [mean $ys]]
  }
  incr index
}
if {[llength $short_groups] > 0} {
  delay_groups spine_leaves $short_groups $target $step
}

# Delay the AXI4-Lite registers to the same target
lassign [[[lindex $axi_roots 0] getInst] getLocation] x y
delay_groups axi_registers [list [list axi_registers $axi_net $axi_roots $axi_sinks \
  [expr {[ord::dbu_to_microns $x] - 12.0}] [expr {[ord::dbu_to_microns $y] - 1.0}]]] $target 0

# Legalize the clock buffers
detailed_placement
estimate_parasitics -placement

# Repair setup, then hold
# Hold is repaired at both corners with the tree built, which includes the
# slice inputs' hold needs from the slice's Liberty and the shift paths.
# Each slice port is also timed against its revised budget.
source flow/budgets_top.tcl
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

# Report slack on global routes
global_route -allow_congestion
estimate_parasitics -global_routing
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
