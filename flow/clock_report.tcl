# Clock tree report of the slice
#
# clock_report TAG writes $build/reports/clock_TAG.txt from the session's
# current parasitics: the insertion of every sink at each loaded corner,
# one row for every net of the tree's last two levels, and the 20 latest
# and 20 earliest leaves. The tree stage calls it on the placement
# estimate, routing on the global routes and on the extracted route, and
# the ECO on its extracted route, so that the same rows compare from stage
# to stage (scripts/clock_compare.py joins them).
#
# Net rows:
#   level      leaf (drives registers or register files) or parent (drives
#              the buffers or delay cells of a leaf)
#   est_um     wire length that the net's wire capacitance gives at the
#              clock wire estimate's capacitance per micron
#   guide_um   global route length: the long side of each guide box, on
#              the guides' layers (none before global routing)
#   wire_um    routed length and layers, and vias (none before detailed
#              routing)
#   in/out     slew at the driver's input and output (ps, rise, max over
#              the loaded corners, which is the slow corner)
#   sink       earliest and latest arrival at the net's loads at the slow
#              corner (ps, midpoint of early and late, from the clock pin)
#   rule       the net's non-default rule, if any

proc clock_report_arrival {pin corner} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> scene] && $scene eq $corner} {
        set time [sta::time_sta_ui [$path arrival]]
        if {[dict exists $found $side]} {
          set time [tcl::mathfunc::$side $time [dict get $found $side]]
        }
        dict set found $side $time
      }
    }
    $paths finish
  }
  if {![dict exists $found min] || ![dict exists $found max]} {
    return ""
  }
  return [expr {([dict get $found min] + [dict get $found max]) / 2.0}]
}

proc clock_report_slew {pin} {
  set vertex [lindex [$pin vertices] 0]
  return [expr {[$vertex slew rise max] * 1e12}]
}

proc clock_report_is_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return 1
  }
  return [regexp {^(SDF|DFF|ICG)} [$master getName]]
}

proc clock_report {tag} {
  set block [ord::get_db_block]
  set file_name $::build/reports/clock_$tag.txt
  set out [open $file_name w]
  sta::find_timing
  set corners_loaded {}
  foreach corner {slow fast typical} {
    if {[sta::find_scene $corner] ne "NULL" && [sta::find_scene $corner] ne ""} {
      lappend corners_loaded $corner
    }
  }
  puts $out "# Clock tree report $tag (flow/clock_report.tcl), corners $corners_loaded"

  # Clock nets, by their drivers
  set clock_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    lappend clock_nets $net
  }

  # Insertion of the sinks
  # Sinks are the registers' clock pins outside the clock gates and the
  # register files' write clock pins, counted from the tree's first buffer.
  set sinks {}
  foreach pin [sta::all_registers -clock_pins] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $ref] || [string match fakeregfile* $ref]} continue
    lappend sinks $pin
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend sinks [get_pins [$inst getName]/wclk]
    }
  }
  set root_pin [lindex [get_pins -of_objects [get_nets clk] -filter "direction==input"] 0]
  set arrival [dict create]
  foreach corner $corners_loaded {
    set start [clock_report_arrival $root_pin $corner]
    set times {}
    foreach pin $sinks {
      set time [clock_report_arrival $pin $corner]
      if {$time eq ""} continue
      set time [expr {$time - $start}]
      lappend times $time
      if {$corner eq "slow"} {
        dict set arrival [sta::sta_to_db_pin $pin] $time
      }
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts $out [format "insertion %-8s sinks %d  min %.1f  max %.1f  mean %.1f  spread %.1f ps" $corner \
      [llength $times] $low $high [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [expr {$high - $low}]]
  }

  # Levels of the last two
  set leaf_nets {}
  foreach net $clock_nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [clock_report_is_sink $iterm]} {
        lappend leaf_nets $net
        break
      }
    }
  }
  set parent_nets {}
  foreach net $leaf_nets {
    # Walk up through delay cells to the net that feeds the leaf's chain
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    while {1} {
      set input [$inst findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} break
      set up [$input getNet]
      if {[lsearch -exact $parent_nets $up] < 0} {
        lappend parent_nets $up
      }
      set up_driver [$up getFirstOutput]
      if {$up_driver eq "NULL" || ![string match clkbuf_leaf_delay_* [[$up_driver getInst] getName]]} break
      set inst [$up_driver getInst]
    }
  }

  # Per-micron capacitance of the clock wire estimate
  # (the kit's layer values for the layers of the clock estimate, averaged)
  set caps {}
  set rc [open $::env(FLOW_RC)]
  foreach line [split [read $rc] \n] {
    if {[regexp {set_layer_rc -layer (\S+) -resistance \S+ -capacitance (\S+)} $line -> layer cap] && \
        [lsearch -exact $::env(FLOW_CLOCK_WIRE_LAYERS) $layer] >= 0} {
      lappend caps $cap
    }
  }
  close $rc
  if {[llength $caps] != [llength $::env(FLOW_CLOCK_WIRE_LAYERS)]} {
    error "clock_report: no capacitance for the clock layers $::env(FLOW_CLOCK_WIRE_LAYERS) in $::env(FLOW_RC)"
  }
  set cap_per_um [expr {[tcl::mathop::+ {*}$caps] / [llength $caps]}]
  puts $out [format "clock wire estimate %.4f fF/um (%s)" $cap_per_um $::env(FLOW_CLOCK_WIRE_LAYERS)]

  puts $out ""
  puts $out [format "%-6s %-34s %-26s %4s %7s %8s %-14s %8s %-14s %5s %6s %6s %7s %7s %s" \
    level net driver fan est_um guide_um guide_layers wire_um wire_layers vias in_ps out_ps sink_lo sink_hi rule]
  foreach {level nets} [list parent $parent_nets leaf $leaf_nets] {
    foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $nets] {
      set name [$net getName]
      set driver [$net getFirstOutput]
      set driver_name [expr {$driver eq "NULL" ? "-" : [[$driver getInst] getName]}]
      set loads [expr {[$net getITermCount] - 1}]
      set sta_net [get_nets $name]
      set wire_cap [expr {[$sta_net wire_capacitance [sta::find_scene slow] max] * 1e15}]
      set est [expr {$wire_cap / $cap_per_um}]
      # Guides
      set guide 0.0
      set guide_layers {}
      foreach g [$net getGuides] {
        set box [$g getBox]
        set long [expr {max([$box dx], [$box dy])}]
        set guide [expr {$guide + [ord::dbu_to_microns $long]}]
        dict incr guide_layers [[$g getLayer] getName]
      }
      # Routed wire
      set wire_len "-"
      set wire_layers {}
      set vias "-"
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        set length 0
        set vias 0
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set layer ""
        set last ""
        while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
          if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION || \
              $op == $::odb::dbWireDecoder_SHORT || $op == $::odb::dbWireDecoder_VWIRE} {
            set layer [[$decoder getLayer] getName]
            set last ""
          } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$last ne ""} {
              set long [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
              set length [expr {$length + $long}]
              dict set wire_layers $layer [expr {[dict exists $wire_layers $layer] ? [dict get $wire_layers $layer] + $long : $long}]
            }
            set last $point
          } elseif {$op == $::odb::dbWireDecoder_VIA || $op == $::odb::dbWireDecoder_TECH_VIA} {
            incr vias
            set layer [[$decoder getLayer] getName]
          }
        }
        set wire_len [format %.1f [ord::dbu_to_microns $length]]
        set layer_text {}
        dict for {layer long} $wire_layers {
          lappend layer_text "$layer:[format %.0f [ord::dbu_to_microns $long]]"
        }
        set wire_layers [join $layer_text ,]
      }
      set guide_text {}
      dict for {layer count} $guide_layers {
        lappend guide_text $layer:$count
      }
      # Slews and arrivals
      set in_slew "-"
      set out_slew "-"
      if {$driver ne "NULL"} {
        set inst_name [[$driver getInst] getName]
        set input [get_pins -quiet $inst_name/A]
        if {[llength $input]} {
          set in_slew [format %.1f [clock_report_slew $input]]
        }
        set out_slew [format %.1f [clock_report_slew [get_pins $inst_name/[[$driver getMTerm] getName]]]]
      }
      set times {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {![llength $pin]} continue
        set time [clock_report_arrival $pin slow]
        if {$time ne ""} {
          lappend times $time
        }
      }
      set start [clock_report_arrival $root_pin slow]
      set lo [expr {[llength $times] ? [format %.1f [expr {[tcl::mathfunc::min {*}$times] - $start}]] : "-"}]
      set hi [expr {[llength $times] ? [format %.1f [expr {[tcl::mathfunc::max {*}$times] - $start}]] : "-"}]
      set rule [$net getNonDefaultRule]
      set rule_name [expr {$rule eq "NULL" ? "-" : [$rule getName]}]
      puts $out [format "%-6s %-34s %-26s %4d %7.1f %8.1f %-14s %8s %-14s %5s %6s %6s %7s %7s %s" \
        $level $name $driver_name $loads $est $guide [expr {[llength $guide_text] ? [join $guide_text ,] : "-"}] \
        $wire_len [expr {$wire_layers eq "" ? "-" : $wire_layers}] $vias $in_slew $out_slew $lo $hi $rule_name]
    }
  }

  # Latest and earliest leaves
  # A leaf is a leaf net's driver; its time is the mean arrival of its
  # sinks, its region the first name of most of its sinks, and its macro
  # distance that from its buffer to the nearest register file's outline.
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set leaves {}
  foreach net $leaf_nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set times {}
    set regions {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![clock_report_is_sink $iterm]} continue
      if {[dict exists $arrival $iterm]} {
        lappend times [dict get $arrival $iterm]
      }
      dict incr regions [lindex [split [[$iterm getInst] getName] /] 0]
    }
    if {![llength $times]} continue
    set region [lindex [lsort -stride 2 -index 1 -integer -decreasing $regions] 0]
    lassign [$inst getLocation] x y
    set near 1e9
    foreach box $macros {
      set dx [expr {max(0, max([$box xMin] - $x, $x - [$box xMax]))}]
      set dy [expr {max(0, max([$box yMin] - $y, $y - [$box yMax]))}]
      set near [expr {min($near, $dx + $dy)}]
    }
    set input [get_pins -quiet [$inst getName]/A]
    lappend leaves [list [$inst getName] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
      [llength $times] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $region \
      [ord::dbu_to_microns $near] [expr {[llength $input] ? [clock_report_slew $input] : -1}] [[$net getFirstOutput] getNet]]
  }
  set leaves [lsort -real -index 1 $leaves]
  foreach {title list} [list "20 latest leaves" [lrange [lreverse $leaves] 0 19] "20 earliest leaves" [lrange $leaves 0 19]] {
    puts $out ""
    puts $out "$title"
    puts $out [format "%-30s %7s %5s %8s %8s %-22s %7s %6s %s" leaf mean_ps sinks x_um y_um region macro_um in_ps parent_net]
    foreach leaf $list {
      lassign $leaf name mean count x y region near slew net
      set parent [[[[$block findInst $name] findITerm A] getNet] getName]
      puts $out [format "%-30s %7.1f %5d %8.2f %8.2f %-22s %7.1f %6.1f %s" $name $mean $count $x $y $region $near $slew $parent]
    }
  }
  close $out
  puts "clock_report: wrote $file_name"
}

# The stages call the report through this guard: a report that stops
# leaves its file with a FAIL line, which scripts/clock_compare.py refuses,
# and the stage goes on, since the report does not change the design.
proc clock_report_guarded {tag} {
  if {[catch {clock_report $tag} message]} {
    set file [open $::build/reports/clock_$tag.txt w]
    puts $file "clock_report: FAIL $tag: $message"
    close $file
    puts "clock_report: FAIL $tag: $message"
  }
}
