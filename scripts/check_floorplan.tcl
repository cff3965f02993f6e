# Floorplan and scan target check

set level $::env(CHECK_LEVEL)
set failures 0
set case [expr {[info exists ::env(CHECK_CASE)] ? $::env(CHECK_CASE) : ""}]

proc check {name ok detail} {
  global failures
  if {$ok} {
    puts "check_floorplan: PASS $name: $detail"
  } else {
    puts "check_floorplan: FAIL $name: $detail"
    incr failures
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# Read the flow settings
# Only plain assignments are read. A case may add a settings file that
# overrides them.
proc read_settings {file} {
  global settings
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^([A-Z_]+)\s*(?::=|\?=|=)\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $handle
}
set settings {}
read_settings $::env(CHECK_SETTINGS)
if {[file extension $case] eq ".mk"} {
  puts "check_floorplan: settings from $case"
  read_settings $case
}
proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    error "check_floorplan: no setting $name in $::env(CHECK_SETTINGS)"
  }
  return [dict get $settings $name]
}

# Read the placed database
puts "check_floorplan: $level from $::env(CHECK_DB)"
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {[file extension $case] eq ".tcl"} {
  puts "check_floorplan: damaging the database with $case"
  source $case
}
set die [$block getDieArea]
set core [$block getCoreArea]

# Sort the instances into macros and cells
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# Find the die edge that a pin touches
proc pin_edge {bterm} {
  global die
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] <= [$die xMin]} { return [list west $layer [$box yMin] [$box yMax]] }
      if {[$box xMax] >= [$die xMax]} { return [list east $layer [$box yMin] [$box yMax]] }
      if {[$box yMax] >= [$die yMax]} { return [list north $layer [$box xMin] [$box xMax]] }
      if {[$box yMin] <= [$die yMin]} { return [list south $layer [$box xMin] [$box xMax]] }
    }
  }
  return [list none {} 0 0]
}

proc routing_level {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

# Check that no row and no placed cell lies in a macro halo
# A global placement leaves most cells off the rows, and then only the rows
# are judged, because they stand for the cells that legalization will move.
proc check_keep_out {halo_x halo_y} {
  global block macros cells
  set margin_x [ord::microns_to_dbu $halo_x]
  set margin_y [ord::microns_to_dbu $halo_y]
  set row_ys {}
  foreach row [$block getRows] {
    dict set row_ys [[$row getBBox] yMin] 1
  }
  set on_rows 0
  foreach cell $cells {
    if {[dict exists $row_ys [[$cell getBBox] yMin]]} {
      incr on_rows
    }
  }
  set legalized [expr {$on_rows >= 0.99 * [llength $cells]}]
  set judged [expr {$legalized ? $cells : {}}]
  set inside {}
  foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $margin_x + 1}]
    set y0 [expr {[$box yMin] - $margin_y + 1}]
    set x1 [expr {[$box xMax] + $margin_x - 1}]
    set y1 [expr {[$box yMax] + $margin_y - 1}]
    foreach row [$block getRows] {
      set other [$row getBBox]
      if {[$other xMin] < $x1 && [$other xMax] > $x0 && [$other yMin] < $y1 && [$other yMax] > $y0} {
        lappend inside "row [$row getName] at [$macro getName]"
      }
    }
    foreach cell $judged {
      set other [$cell getBBox]
      if {[$other xMin] < $x1 && [$other xMax] > $x0 && [$other yMin] < $y1 && [$other yMax] > $y0} {
        lappend inside "[$cell getName] at [$macro getName]"
      }
    }
  }
  set scope [expr {$legalized ? "rows and cells judged" : "rows judged, $on_rows of [llength $cells] cells on rows"}]
  check keep-out [expr {![llength $inside]}] \
    [expr {[llength $inside] ? "[llength $inside] rows or cells inside the halo ($halo_x by $halo_y um), first [lindex $inside 0]" : "nothing in the halo ($halo_x by $halo_y um) of [llength $macros] macros, $scope"}]
}

# Check that every port matching a pattern is on its edge
proc check_pin_sides {rules} {
  global block
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set expected ""
    foreach {pattern edge} $rules {
      if {[string match $pattern $name]} {
        set expected $edge
        break
      }
    }
    if {$expected eq ""} continue
    incr count
    set found [lindex [pin_edge $bterm] 0]
    if {$found ne $expected} {
      lappend wrong "$name on $found, expected $expected"
    }
  }
  check pin-sides [expr {$count > 0 && ![llength $wrong]}] \
    [expr {[llength $wrong] ? "[llength $wrong] pins off their edge, first [lindex $wrong 0]" : "$count pins on their edges"}]
}

# List the layers of a supply net's straps
proc strap_layers {net_name} {
  global block
  set layers {}
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    return {}
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      dict set layers [[$box getTechLayer] getName] 1
    }
  }
  return [lsort [dict keys $layers]]
}

if {$level eq "slice"} {

  # Check the utilization
  # The specification asks for 53% within 2 points with the clock tree,
  # repair and hold buffers in. A database without a clock tree (global or
  # detailed placement) still lacks them, and the first full pass grew by
  # 3.0 points of the core from placement to the routed slice, so its band
  # stands that much lower. Filler and decap cells, which finishing adds to a
  # routed slice, are not counted.
  set used 0.0
  set fillers 0
  set tree 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [string match {FILLER*} [$master getName]] ||
        [string match {DECAP*} [$master getName]]} {
      incr fillers
      continue
    }
    if {[string match {clkbuf_*} [$inst getName]]} {
      set tree 1
    }
    set box [$inst getBBox]
    set used [expr {$used + double([$box getDX]) * [$box getDY]}]
  }
  set utilization [expr {100 * $used / (double([$core dx]) * [$core dy])}]
  set target [setting SLICE_UTIL]
  set growth [expr {$tree ? 0.0 : 3.0}]
  set low [expr {100 * $target - 2 - $growth}]
  set high [expr {100 * $target + 2 - $growth}]
  check utilization [expr {$target == 0.53 && $utilization >= $low && $utilization <= $high}] \
    [format "%.1f%% of the core %s, target %.0f%% (%.1f%% to %.1f%%), %d filler and decap cells left out" \
       $utilization [expr {$tree ? "with the clock tree" : "before the clock tree"}] [expr {100 * $target}] \
       $low $high $fillers]

  # Check the aspect
  set aspect [expr {double([$core dx]) / [$core dy]}]
  check aspect [expr {[setting SLICE_ASPECT] == 1.5 && abs($aspect - 1.5) <= 0.1}] \
    [format "core %.2f x %.2f um, %.2f:1, set to %s:1 (1.4 to 1.6)" [um [$core dx]] [um [$core dy]] $aspect [setting SLICE_ASPECT]]

  check_keep_out [setting SLICE_MACRO_HALO] [setting SLICE_MACRO_HALO]

  # Check the pin sides
  # Link lanes go on the outer (west) edge and everything that faces the
  # spine on the east edge.
  check_pin_sides {
    cr_* west bnd_* west
    up_* east dn_* east cfg_* east clk east rst_n east init_done east scan_* east test_mode east
  }

  # Check the macro orientation
  # Accumulators are flush with the north edge and weights with the south
  # edge, unmirrored so that their left-edge pins face the channel west of
  # each column, which must be open for at least two halos.
  set halo [um [ord::microns_to_dbu [setting SLICE_MACRO_HALO]]]
  set wrong {}
  foreach macro $macros {
    set box [$macro getBBox]
    set name [[$macro getMaster] getName]
    set orient [$macro getOrient]
    if {$orient ne "R0"} {
      lappend wrong "[$macro getName] is $orient"
    }
    if {$name eq "fakeregfile_64x64" && [um [expr {[$core yMax] - [$box yMax]}]] > 1.0} {
      lappend wrong "[$macro getName] is [um [expr {[$core yMax] - [$box yMax]}]] um below the north edge"
    }
    if {$name eq "fakeregfile_128x64" && [um [expr {[$box yMin] - [$core yMin]}]] > 1.0} {
      lappend wrong "[$macro getName] is [um [expr {[$box yMin] - [$core yMin]}]] um above the south edge"
    }
    set open [um [expr {[$box xMin] - [$core xMin]}]]
    foreach other $macros {
      set side [$other getBBox]
      if {$other eq $macro || [$side yMax] <= [$box yMin] || [$side yMin] >= [$box yMax]} continue
      if {[$side xMax] <= [$box xMin]} {
        set open [expr {min($open, [um [expr {[$box xMin] - [$side xMax]}]])}]
      }
    }
    if {$open < 2 * $halo} {
      lappend wrong "[$macro getName] has $open um before its pins"
    }
  }
  check macro-orientation [expr {[llength $macros] > 0 && ![llength $wrong]}] \
    [expr {[llength $wrong] ? [lindex $wrong 0] : "[llength $macros] macros R0, accumulators north, weights south"}]

  # Check the routing layers
  # Signals stop at M5 and the supply pins are the M6 straps.
  set max_layer [setting SLICE_MAX_LAYER]
  set high {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set layer [lindex [pin_edge $bterm] 1]
    if {$layer eq "" || [routing_level $layer] > [routing_level $max_layer]} {
      lappend high "[$bterm getName] on '$layer'"
    }
  }
  set supply {}
  foreach net {VDD VSS} {
    set layers [strap_layers $net]
    if {[lindex $layers end] ne "M6"} {
      lappend supply "$net straps reach [lindex $layers end]"
    }
  }
  check routing-layers [expr {$max_layer eq "M5" && ![llength $high] && ![llength $supply]}] \
    [expr {[llength $high] || [llength $supply] ? "[concat $high $supply]" : "signals up to $max_layer, supply straps up to M6"}]

  # Check the scan chains
  # Four chains with their ports, and a scan flop for every flop.
  set chains [setting SLICE_SCAN_CHAINS]
  set missing {}
  foreach port {scan_en test_mode} {
    if {[$block findBTerm $port] eq "NULL"} { lappend missing $port }
  }
  for {set chain 0} {$chain < 4} {incr chain} {
    foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
      if {[$block findBTerm $port] eq "NULL"} { lappend missing $port }
    }
  }
  set plain 0
  foreach cell $cells {
    if {[string match DFFHQN* [[$cell getMaster] getName]]} { incr plain }
  }

  # Count the stitched chains
  # A chain is stitched when its scan input reaches an SI pin, directly or
  # through its port buffer and the buffers that repair adds after it (up
  # to 16 in a row, through single-input cells with an A input and a Y
  # output).
  set stitched 0
  for {set chain 0} {$chain < 4} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
    set loads [[$bterm getNet] getITerms]
    set frontier $loads
    for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
      set next {}
      foreach iterm $frontier {
        if {[[$iterm getMTerm] getName] ne "A"} continue
        set inst [$iterm getInst]
        set inputs 0
        foreach term [[$inst getMaster] getMTerms] {
          if {[$term getSigType] eq "SIGNAL" && [$term getIoType] eq "INPUT"} { incr inputs }
        }
        if {$inputs != 1} continue
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend next {*}[[$output getNet] getITerms]
        }
      }
      lappend loads {*}$next
      set frontier $next
    }
    if {[lsearch -exact [lmap iterm $loads {[$iterm getMTerm] getName}] SI] >= 0} {
      incr stitched
    }
  }
  check scan [expr {$chains == 4 && ![llength $missing] && $plain == 0 && $stitched == 4}] \
    "$chains chains set, $stitched stitched, [expr {[llength $missing] ? "missing $missing" : "all scan ports present"}], $plain flops without scan"

} else {

  # Check the outline against the slice
  set slice [[ord::get_db] findMaster cte_slice]
  set slice_w [um [$slice getWidth]]
  set slice_h [um [$slice getHeight]]
  set spine [setting TOP_SPINE_WIDTH]
  set gap [setting TOP_SLICE_GAP]
  set channel [setting TOP_ROW_CHANNEL]
  set strip [setting TOP_EDGE_STRIP]
  set end [setting TOP_END_STRIP]
  set die_w [expr {2 * $strip + 2 * $slice_w + 2 * $gap + $spine}]
  set die_h [expr {2 * $end + 4 * $slice_h + 3 * $channel}]
  check outline [expr {abs([um [$die dx]] - $die_w) < 0.01 && abs([um [$die dy]] - $die_h) < 0.01 && $spine == 36}] \
    [format "die %.2f x %.2f um, derived %.2f x %.2f um from a %.2f x %.2f um slice" \
       [um [$die dx]] [um [$die dy]] $die_w $die_h $slice_w $slice_h]

  # Check the slice places and orientations
  # Slice s is in row s/2 from the north, even slices west as drawn and odd
  # ones east mirrored.
  set spine_x0 [expr {$strip + $slice_w + $gap}]
  set spine_x1 [expr {$spine_x0 + $spine}]
  set wrong {}
  set rows {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] ne "cte_slice"} continue
    if {![regexp {g_slice\\?\[(\d+)\\?\]} [$macro getName] -> index]} {
      lappend wrong "[$macro getName] has no slice index"
      continue
    }
    set box [$macro getBBox]
    set row_top [expr {[um [$die yMax]] - $end - ($index / 2) * ($slice_h + $channel)}]
    set west [expr {$index % 2 == 0}]
    set orient [expr {$west ? "R0" : "MY"}]
    set side_ok [expr {$west ? [um [$box xMax]] <= $spine_x0 : [um [$box xMin]] >= $spine_x1}]
    if {[$macro getOrient] ne $orient || !$side_ok || abs([um [$box yMax]] - $row_top) > 0.5} {
      lappend wrong "slice $index at ([um [$box xMin]], [um [$box yMin]]) [$macro getOrient]"
    }
    dict set rows $index $box
  }
  check macro-orientation [expr {[dict size $rows] == 8 && ![llength $wrong]}] \
    [expr {[llength $wrong] ? "[lindex $wrong 0], [dict size $rows] slices" : "8 slices, R0 west and MY east, row 0 north"}]

  # Check the channels
  # Rows are at most 10 um apart, with no cell between them, and slices at
  # most 2 um from the spine.
  set widest 0.0
  set far 0.0
  dict for {index box} $rows {
    if {[dict exists $rows [expr {$index + 2}]]} {
      set below [dict get $rows [expr {$index + 2}]]
      set widest [expr {max($widest, [um [expr {[$box yMin] - [$below yMax]}]])}]
    }
    set to_spine [expr {$index % 2 == 0 ? $spine_x0 - [um [$box xMax]] : [um [$box xMin]] - $spine_x1}]
    set far [expr {max($far, $to_spine)}]
  }
  set in_channel 0
  foreach cell $cells {
    if {[[$cell getMaster] getType] ne "CORE"} continue
    set box [$cell getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$x < $strip || $x > [um [$die xMax]] - $strip || ($x > $spine_x0 - $gap && $x < $spine_x1 + $gap)} continue
    if {$y < $end || $y > [um [$die yMax]] - $end} continue
    incr in_channel
  }
  check channels [expr {$channel <= 10 && $widest <= 10.0 && $far <= 2.0 && [dict size $rows] == 8 && !$in_channel}] \
    [format "widest row channel %.2f um, farthest slice %.2f um from the spine, %d cells in the channels" $widest $far $in_channel]

  check_keep_out [setting TOP_MACRO_HALO_X] [setting TOP_MACRO_HALO_Y]

  # Check the pin sides
  # Uplink, grant, configuration, clocks and resets go north, scan goes
  # south, and each slice's link lanes go beside it on its own side.
  check_pin_sides {
    upl_* north grant_* north s_axi_* north clk north axi_clk north rst_n north axi_aresetn north
    scan_* south test_mode south
  }
  set astray {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(cr_valid|cr_ready|cr_data|bnd_valid|bnd_data)\[(\d+)\]$} $name -> bus bit]} continue
    set width [dict get {cr_valid 2 cr_ready 2 cr_data 64 bnd_valid 8 bnd_data 192} $bus]
    set index [expr {$bit / $width}]
    lassign [pin_edge $bterm] edge layer low high
    set box [dict get $rows $index]
    set expected [expr {$index % 2 == 0 ? "west" : "east"}]
    if {$edge ne $expected || $low < [$box yMin] || $high > [$box yMax]} {
      lappend astray "$name of slice $index on $edge at [um $low] um"
    }
  }
  check pin-sides [expr {![llength $astray]}] \
    [expr {[llength $astray] ? "[llength $astray] link pins away from their slice, first [lindex $astray 0]" : "link lanes beside their slices"}]

  # Check the routing layers
  # Signals stop at M7 and supply uses M8 and M9, leaving M7 over the
  # spine to signals.
  set max_layer [setting TOP_MAX_LAYER]
  set high {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set layer [lindex [pin_edge $bterm] 1]
    if {$layer eq "" || [routing_level $layer] > [routing_level $max_layer]} {
      lappend high "[$bterm getName] on '$layer'"
    }
  }
  foreach mterm [$slice getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
        if {($supply && $layer ne "M6") || (!$supply && [routing_level $layer] > 5)} {
          lappend high "slice pin [$mterm getName] on $layer"
        }
      }
    }
  }
  set spine_m7 0
  foreach net {VDD VSS} {
    set straps [strap_layers $net]
    foreach layer [setting TOP_POWER_LAYERS] {
      if {$layer ni $straps} { lappend high "no $net strap on $layer" }
    }
    if {[$block findNet $net] eq "NULL"} continue
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
        if {[um [$box xMax]] > $spine_x0 && [um [$box xMin]] < $spine_x1 && [um [expr {max([$box getDX], [$box getDY])}]] > 1.0} {
          incr spine_m7
        }
      }
    }
  }
  if {$spine_m7} { lappend high "$spine_m7 supply wires on M7 over the spine" }
  check routing-layers [expr {$max_layer eq "M7" && [setting TOP_POWER_LAYERS] eq "M8 M9" && ![llength $high]}] \
    [expr {[llength $high] ? [lindex $high 0] : "signals up to $max_layer, supply on [setting TOP_POWER_LAYERS], slice pins up to M5 and supply on M6"}]

  # Check the scan chains
  # The block has 40 chains, four of them through each slice. Each slice
  # chain is registered at the block pins, with one spine flop between
  # scan_in[4s+c] and the slice and one between the slice and
  # scan_out[4s+c], and only buffers and inverters around them.
  set missing {}
  foreach port {scan_en test_mode} {
    if {[$block findBTerm $port] eq "NULL"} { lappend missing $port }
  }
  for {set chain 0} {$chain < 40} {incr chain} {
    foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
      if {[$block findBTerm $port] eq "NULL"} { lappend missing $port }
    }
  }
  set slice_chains 0
  foreach mterm [$slice getMTerms] {
    if {[string match {scan_in\[*\]} [$mterm getName]]} { incr slice_chains }
  }

  # Trace nets through buffers and inverters
  proc is_repeater {inst} {
    return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
  }
  proc is_register {object} {
    if {![string match *dbITerm* $object]} { return 0 }
    set master [[$object getInst] getMaster]
    return [expr {[$master isSequential] && ![$master isBlock]}]
  }
  proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
  }
  proc describe {object} {
    if {$object eq "NULL"} { return nothing }
    if {[string match *dbBTerm* $object]} { return "pin [$object getName]" }
    return "[[$object getInst] getName]/[[$object getMTerm] getName]"
  }
  proc trace_back {net} {
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return $bterm }
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} { return $driver }
      set net [pin_net [$driver getInst] A]
    }
    return NULL
  }
  proc trace_forward {net {depth 0}} {
    set ends {}
    if {$net eq "NULL" || $depth >= 64} { return $ends }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend ends $bterm }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[is_repeater [$iterm getInst]]} {
        lappend ends {*}[trace_forward [pin_net [$iterm getInst] Y] [expr {$depth + 1}]]
      } else {
        lappend ends $iterm
      }
    }
    return $ends
  }

  # Follow each slice chain to its block pins
  set wrong {}
  set registered 0
  foreach macro $macros {
    if {![regexp {g_slice\\?\[(\d+)\\?\]} [$macro getName] -> index]} continue
    for {set chain 0} {$chain < $slice_chains} {incr chain} {
      set pin_chain [expr {4 * $index + $chain}]

      # Step back from the slice input to a flop and on to the pin
      set before [trace_back [pin_net $macro "scan_in\[$chain\]"]]
      set sources {}
      if {[is_register $before]} {
        foreach pin {D SI} {
          lappend sources [describe [trace_back [pin_net [$before getInst] $pin]]]
        }
      }
      set ok [expr {"pin scan_in\[$pin_chain\]" in $sources}]
      if {!$ok} {
        lappend wrong "slice $index scan_in\[$chain\] driven by [describe $before], not by a flop from scan_in\[$pin_chain\]"
      }

      # Step forward from the slice output to one flop and on to the pin
      set flops {}
      set strays {}
      foreach end [trace_forward [pin_net $macro "scan_out\[$chain\]"]] {
        if {[is_register $end]} {
          lappend flops [$end getInst]
        } else {
          lappend strays [describe $end]
        }
      }
      set flops [lsort -unique $flops]
      set outputs {}
      if {[llength $flops] == 1 && ![llength $strays] && [$flops getFirstOutput] ne "NULL"} {
        set outputs [lmap end [trace_forward [[$flops getFirstOutput] getNet]] {describe $end}]
      }
      if {$outputs ne [list "pin scan_out\[$pin_chain\]"]} {
        set ok 0
        set reached [concat [lmap flop $flops {$flop getName}] $strays]
        lappend wrong "slice $index scan_out\[$chain\] reaches [expr {[llength $reached] ? [join $reached {, }] : "nothing"}][expr {[llength $outputs] ? " and then [join $outputs {, }]" : ""}], not scan_out\[$pin_chain\] through one flop"
      }
      incr registered $ok
    }
  }
  check scan [expr {$slice_chains == 4 && ![llength $missing] && $registered == 32 && ![llength $wrong]}] \
    "$slice_chains chains a slice, [expr {[llength $missing] ? "missing $missing" : "40 chains at the pins"}], $registered of 32 slice chains registered at their pins[expr {[llength $wrong] ? ", first [lindex $wrong 0]" : ""}]"
}

# Report the verdict
if {$failures} {
  puts "check_floorplan: $level FAILED $failures checks"
  exit 1
}
puts "check_floorplan: $level passed"
