# Spine scan chain stitching

set block [ord::get_db_block]

# Walk from a net through buffers and inverters
# Each end is returned with its inversions on the way, modulo 2. Forward,
# the ends are input pins and output ports, and backward the driver.
proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [string match *INV* [[$inst getMaster] getName]]
}

proc walk_forward {net {parity 0}} {
  set ends {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend ends [list $bterm $parity]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [expr {[is_repeater $inst] ? [[$inst findITerm Y] getNet] : "NULL"}]
    if {$output ne "NULL"} {
      lappend ends {*}[walk_forward $output [expr {$parity ^ [is_inverter $inst]}]]
    } else {
      lappend ends [list $iterm $parity]
    }
  }
  return $ends
}

proc walk_back {net} {
  set parity 0
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list $bterm $parity]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![is_repeater [$driver getInst]]} {
      return [list $driver $parity]
    }
    set parity [expr {$parity ^ [is_inverter [$driver getInst]]}]
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc describe {object} {
  if {$object eq ""} {
    return nothing
  }
  if {[string match *dbBTerm* $object]} {
    return [$object getName]
  }
  return "[[$object getInst] getName]/[[$object getMTerm] getName]"
}

proc is_flop_pin {iterm pin} {
  return [expr {[string match *dbITerm* $iterm] && [[$iterm getMTerm] getName] eq $pin &&
    [string match SDFH* [[[$iterm getInst] getMaster] getName]]}]
}

# Find the stages of the slice chains
# The RTL puts one flop between each slice chain's scan_in pin and the slice
# and one between the slice and its scan_out pin. Each is found from the
# slice pin, and must not invert from port to slice or back, counting the
# inverting QN.
set stages {}
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cte_slice" && [regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    dict set slices $index $inst
  }
}
if {[dict size $slices] != 8} {
  error "scan_stitch_top: found [dict size $slices] slices, expected 8"
}
dict for {index slice} $slices {
  for {set slice_chain 0} {$slice_chain < 4} {incr slice_chain} {
    set chain [expr {4 * $index + $slice_chain}]

    # Take the stage between the scan input pin and the slice
    lassign [walk_back [[$slice findITerm "scan_in\[$slice_chain\]"] getNet]] output after
    if {![is_flop_pin $output QN]} {
      error "scan_stitch_top: slice $index scan_in\[$slice_chain\] is driven by [describe $output], not a scan flop"
    }
    set input_stage [$output getInst]
    lassign [walk_back [[$input_stage findITerm D] getNet]] port before
    if {[describe $port] ne "scan_in\[$chain\]" || ($before + 1 + $after) % 2} {
      error "scan_stitch_top: [$input_stage getName] does not copy scan_in\[$chain\] to slice $index"
    }

    # Take the stage between the slice and the scan output pin
    set loads [walk_forward [[$slice findITerm "scan_out\[$slice_chain\]"] getNet]]
    lassign [lindex $loads 0] input before
    if {[llength $loads] != 1 || ![is_flop_pin $input D]} {
      error "scan_stitch_top: slice $index scan_out\[$slice_chain\] reaches [join [lmap load $loads {describe [lindex $load 0]}] {, }], not one scan flop"
    }
    set output_stage [$input getInst]
    set loads [walk_forward [[$output_stage findITerm QN] getNet]]
    lassign [lindex $loads 0] port after
    if {[llength $loads] != 1 || [describe $port] ne "scan_out\[$chain\]" || ($before + 1 + $after) % 2} {
      error "scan_stitch_top: [$output_stage getName] does not copy slice $index to scan_out\[$chain\]"
    }
    dict set stages $chain [list $input_stage $output_stage]
  }
}

# Stitch each stage on its own data input
# The stage then shifts as it captures, and the slice chain keeps its
# polarity in both modes.
set stage_pins {}
dict for {chain pair} $stages {
  foreach inst $pair port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    [$inst findITerm SI] connect [[$inst findITerm D] getNet]
    set box [[$block findBTerm $port] getBBox]
    dict set stage_pins $inst [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}

# Move the stages beside their pins
# Global placement sees a pin at one end of each stage and a slice pin up
# to 400 um away at the other, and may leave the flop anywhere between.
# Each stage goes to the four south rows under its own pin, and detailed
# placement legalizes it.
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set index 0
foreach {inst pin_x} [lsort -integer -stride 2 -index 1 $stage_pins] {
  set width [[$inst getMaster] getWidth]
  set x [expr {max([$core xMin], min([$core xMax] - $width, $pin_x - $width / 2))}]
  set x [expr {[$core xMin] + ($x - [$core xMin]) / [$site getWidth] * [$site getWidth]}]
  set y [expr {[$core yMin] + ($index % 4) * [$site getHeight]}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr index
}

# Bring the repeaters between each stage and its pin along
# Global placement laid them out for the flop's old place. They move onto
# the stage, and the buffers among them are removed for repair to redo.
set detour {}
dict for {chain pair} $stages {
  lassign $pair input_stage output_stage
  foreach {stage net direction} [list $input_stage [[$input_stage findITerm D] getNet] back \
                                      $output_stage [[$output_stage findITerm QN] getNet] forward] {
    while {1} {
      set repeater ""
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst ne $stage && [is_repeater $inst] &&
            [[$iterm getMTerm] getName] eq [expr {$direction eq "back" ? "Y" : "A"}]} {
          set repeater $inst
        }
      }
      if {$repeater eq ""} break
      lassign [$stage getLocation] x y
      $repeater setLocation $x $y
      $repeater setPlacementStatus PLACED
      if {![is_inverter $repeater]} {
        lappend detour $repeater
      }
      set net [[$repeater findITerm [expr {$direction eq "back" ? "A" : "Y"}]] getNet]
    }
  }
}
# Name each buffer, because remove_buffers with no instance removes them all
set detour [lsort -unique $detour]
set cells [get_cells [lmap inst $detour {$inst getName}]]
if {[llength $cells] != [llength $detour]} {
  error "scan_stitch_top: found [llength $cells] of the [llength $detour] buffers to remove"
}
if {[llength $cells]} {
  remove_buffers {*}$cells
}
puts "scan_stitch_top: [dict size $stage_pins] slice chain stages moved to the south pins, with [llength $detour] buffers on their way removed"

# Sort the spine's scan flops by clock
# A flop is on clk when its clock pin is on the clk net or behind a clock
# gate on it, and on axi_clk when it is on the axi_clk net.
set core_net [[$block findBTerm clk] getNet]
set axi_net [[$block findBTerm axi_clk] getNet]
set domain [dict create $core_net clk $axi_net axi_clk]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] eq $core_net} {
    dict set domain [[$inst findITerm GCLK] getNet] clk
  }
}
set flops [dict create clk {} axi_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $stage_pins $inst]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $domain $clock_net]} {
    error "scan_stitch_top: [$inst getName] is clocked by [$clock_net getName], which is neither clk nor axi_clk"
  }
  set box [$inst getBBox]
  dict lappend flops [dict get $domain $clock_net] \
    [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the reset synchronizers' first stages
# Their D pin is on the net of a reset pin. A chain must not end on one,
# because its output then feeds the scan output straight from a flop that
# samples an asynchronous pin.
set first_stages {}
foreach port {rst_n axi_aresetn} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend first_stages [$iterm getInst]
    }
  }
}
if {[llength $first_stages] != 2} {
  error "scan_stitch_top: found [llength $first_stages] reset synchronizer first stages, expected 2"
}

# Stitch one chain from its scan input through its flops to its scan output
proc stitch_chain {block chain members} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set previous [$port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $previous
  }
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$block makeNewNetName]]
      $output connect $previous
    }
  }

  # Take the scan output off its tie net
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  $port disconnect
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $tie_net
  }
  $port connect $previous
}

# Cut each clock's flops into one stripe per chain
# The spine is a tall column, so each stripe runs its full height. A chain
# walks north along the stripe's west half and back south along its east
# half, which starts and ends it near its pins on the south edge.
set report [open $build/reports/scan_chains_top.txt w]
dict for {chain pair} [lsort -integer -stride 2 -index 0 $stages] {
  set line "chain $chain: clk, scan_in\[$chain\] to scan_out\[$chain\], 2 flops around slice [expr {$chain / 4}] chain [expr {$chain % 4}]"
  puts $report $line
  puts "scan_stitch_top: $line"
}
foreach {clock first chains} {clk 32 6 axi_clk 38 2} {
  set members [lsort -integer -index 1 [dict get $flops $clock]]
  set flop_count [llength $members]
  if {$flop_count < 2 * $chains} {
    error "scan_stitch_top: $flop_count $clock scan flops for $chains chains"
  }
  for {set index 0} {$index < $chains} {incr index} {
    set chain [expr {$first + $index}]
    set stripe [lrange $members [expr {$index * $flop_count / $chains}] [expr {($index + 1) * $flop_count / $chains - 1}]]
    set half [expr {[llength $stripe] / 2}]
    set north [lsort -integer -increasing -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]
    set order {}
    foreach entry [concat $north $south] {
      lappend order [lindex $entry 0]
    }

    # Move a synchronizer's first stage off the end of the chain
    if {[lsearch -exact $first_stages [lindex $order end]] >= 0} {
      set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
    }

    stitch_chain $block $chain $order
    set line "chain $chain: $clock, scan_in\[$chain\] to scan_out\[$chain\], [llength $order] flops"
    puts $report $line
    puts "scan_stitch_top: $line"
  }
}
close $report
