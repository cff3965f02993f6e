# Slice port budgets in the top's repair
#
# The top times each slice by its Liberty view, whose checks and
# clock-to-output arcs give the slice's own paths behind its pins. Those
# leave the top far more room than the slice's revised budgets do (on
# route-12, cfg_req_addr[9] of g_slice[4] had a setup check of 5.3 ps in the
# view, against about 437 ps that its budget of 502 ps implies), so the
# top's repair never saw the two ports that flat timing found outside their
# budgets (rebudget-4). This script gives every budgeted port bit of every
# slice instance the check or the arc delay that its budget implies, where
# that is stricter than the view's, so that the top's repair closes each
# port to its budget:
#
#   input, maximum B    setup = period - setup uncertainty - I - B + margin
#   input, minimum B    hold = I + B - hold uncertainty
#   output, maximum O   clock to output = (I + period - setup uncertainty - O + margin) / late derate
#   output, minimum O   clock to output = (I + hold uncertainty - O) / early derate
#
# where I is the slice's mean register insertion at the scene's corner, read
# beside its routed views, so that the slice pin's clock arrival plus I
# stands for the reference of the slice constraints (the slice registers'
# mean clock arrival). The check then requires exactly what flat timing
# compares with the budget. The minimum budgets are the stricter of the
# functional and shift constraints, since hold does not depend on the
# period. A maximum budget in shift mode is a time in the 10 ns period, and
# where the top's path from the slice pin ends at a register, the same
# register times it in both modes, so the functional budget, far the
# smaller, binds. Where it ends at a block port (the link lanes), the
# block's own port budget differs between the modes as well, by
# TOP_PORT_BUDGET_SHIFT - TOP_PORT_BUDGET_FUNC, and the shift-mode budget
# less that difference binds where it is the smaller: the link outputs'
# 2,532 ps stand for 502 ps here, against 550 ps in functional mode. A link
# input's functional budget also carries the neighbours' offset that the
# block constraints set (link_offset), so its difference is smaller by that
# offset. Route-13
# timed only the functional maximums, put a hold buffer ahead of every link
# output's port buffer for the shift-mode minimum of 0, and missed the
# shift-mode maximum by up to 7.5 ps in 12 port and slice pairs
# (rebudget-5). The derates are those that the
# session applies to the arcs, measured on the first output. Setup takes
# TOP_BUDGET_MARGIN, the difference between the flow's estimate and the
# extracted figure; hold takes the repair's own hold margin.
#
# Only the flow's repair sessions read this. Sign-off, the top's views and
# flat timing time the slice by its views as they are.

# Read the block constraints again
# They measure the neighbours' offset (link_offset) and pick the register
# that stands for the clock's mean arrival when they are read. Each stage
# sources this script with its tree and its parasitics in place, so that
# the repair gets the figures that sign-off measures. Read on the tree
# stage before the spine's delay chains and the parasitics were in, the
# offset of the c118d8a run came out 337.7 ps, where its finished tree
# gave 233.3 ps without parasitics and about 80 ps with them, and the tree
# stage's repair then chased a setup miss of -273.4 ps on the link inputs
# and put hold buffers on the link outputs.
read_sdc $::env(TOP_SDC)

source scripts/slice_budgets.tcl

# Whether a slice pin's path in the top runs to a block port through
# buffers and inverters alone
# The walk follows up to 256 cells. With 16, the ECO stage of the c118d8a
# layout found scan_en and one bnd_data bit on a block port in slice 0 and
# not in slice 1, whose paths ran through longer chains of repair and hold
# buffers, and stopped.
proc budgets_top_port_path {pin direction} {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  for {set step 0} {$step < 256 && $net ne "NULL"} {incr step} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set next "NULL"
    foreach other [$net getITerms] {
      if {$other eq $iterm} continue
      set wanted [expr {$direction eq "output" ? [$other isInputSignal] : [$other isOutputSignal]}]
      if {!$wanted} continue
      if {![regexp {^(BUF|INV|HB)} [[[$other getInst] getMaster] getName]]} {
        return 0
      }
      foreach far [[$other getInst] getITerms] {
        set ahead [expr {$direction eq "output" ? [$far isOutputSignal] : [$far isInputSignal]}]
        if {$ahead && [$far getNet] ne "NULL"} {
          set next [$far getNet]
          set iterm $far
        }
      }
      break
    }
    set net $next
  }
  return 0
}

proc budgets_top_apply {} {
  set margin $::env(TOP_BUDGET_MARGIN)
  set func [read_slice_budgets [list $::env(TOP_SLICE_SDC)]]
  set shift [read_slice_budgets [list $::env(TOP_SLICE_SDC_SHIFT)]]
  set clock [dict get $func clock]
  foreach key {period setup hold} {
    if {![dict exists $clock $key]} {
      error "budgets_top: $::env(TOP_SLICE_SDC) gives the clock no $key"
    }
  }
  set period [dict get $clock period]
  set unc_setup [dict get $clock setup]
  set unc_hold [dict get $clock hold]

  # The slice's mean insertion at each corner
  foreach scene {slow fast} file [list $::env(TOP_SLICE_INSERTION) $::env(TOP_SLICE_INSERTION_FAST)] {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp {mean ([0-9.]+)} $text -> insertion($scene)]} {
      error "budgets_top: no mean insertion in $file"
    }
  }

  # The slice instances and their port bits
  set slices {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "cte_slice"} {
      lappend slices [$inst getName]
    }
  }
  if {![llength $slices]} {
    error "budgets_top: no cte_slice instance"
  }
  # Pins are found once for each slice and then used as objects, because a
  # search by name runs over the whole design.
  foreach slice $slices {
    set cell [get_cells $slice]
    foreach pin [get_pins -of_objects $cell] {
      set name [get_property $pin lib_pin_name]
      dict set slice_pins($slice) $name $pin
      if {$slice eq [lindex $slices 0]} {
        dict set bits $name [get_property $pin direction]
      }
    }
    if {![dict exists $slice_pins($slice) clk]} {
      error "budgets_top: no clock pin on $slice"
    }
  }
  set first [lindex $slices 0]
  set bits_found [dict size $bits]

  # Each bit's budget by side; a later delay replaces an earlier one, as in
  # the SDC
  set budget {}
  foreach mode {func shift} read [list $func $shift] {
    foreach record [dict get $read records] {
      lassign $record direction side value patterns
      set matched 0
      foreach pattern $patterns {
        set glob [string map {\[ \\\[ \] \\\] \\ \\\\} $pattern]
        foreach bit [dict keys $bits] {
          if {[string match $glob $bit] && [dict get $bits $bit] eq $direction} {
            dict set mode_budget($mode) $bit $side $value
            set matched 1
          }
        }
      }
      if {!$matched} {
        error "budgets_top: the $direction delay on '$patterns' matches no $direction of cte_slice"
      }
    }
  }
  # The port bits whose top path ends at a block port, through buffers alone
  # (the link lanes), in every slice
  set port_bits {}
  foreach slice $slices {
    set found {}
    dict for {bit direction} $bits {
      if {$bit ne "clk" && [budgets_top_port_path [dict get $slice_pins($slice) $bit] $direction]} {
        lappend found $bit
      }
    }
    if {$slice eq $first} {
      set port_bits $found
    } elseif {[lsort $found] ne [lsort $port_bits]} {
      error "budgets_top: $slice has other port bits on block ports than $first"
    }
  }
  if {![info exists ::link_offset]} {
    error "budgets_top: the block constraints set no link_offset"
  }
  set offset [expr {$::env(TOP_PORT_BUDGET_SHIFT) - $::env(TOP_PORT_BUDGET_FUNC)}]
  dict for {bit sides} $mode_budget(func) {
    dict for {side value} $sides {
      if {$side eq "min" && [dict exists $mode_budget(shift) $bit min]} {
        set value [expr {max($value, [dict get $mode_budget(shift) $bit min])}]
      }
      if {$side eq "max" && $bit in $port_bits && [dict exists $mode_budget(shift) $bit max]} {
        set mode_offset [expr {[dict get $bits $bit] eq "input" ? $offset - $::link_offset : $offset}]
        set value [expr {min($value, [dict get $mode_budget(shift) $bit max] - $mode_offset)}]
      }
      dict set budget $bit $side $value
    }
  }
  dict for {bit sides} $mode_budget(shift) {
    if {![dict exists $budget $bit min] && [dict exists $sides min]} {
      dict set budget $bit min [dict get $sides min]
    }
  }

  # The derates on the slice's arcs
  # Measured on the first output with a maximum budget, in this session.
  set derate {}
  dict for {bit sides} $budget {
    if {[dict get $bits $bit] ne "output"} continue
    set clock_pin [dict get $slice_pins($first) clk]
    set out_pin [dict get $slice_pins($first) $bit]
    set edge [lindex [get_timing_edges -from $clock_pin -to $out_pin] 0]
    if {$edge eq ""} continue
    set arc {}
    foreach candidate [$edge timing_arcs] {
      if {[$candidate to_edge_name] eq "rise"} {
        set arc $candidate
      }
    }
    if {$arc eq ""} continue
    lassign [$edge arc_delays $arc] slow_min slow_max fast_min fast_max
    set late [expr {([get_property $out_pin arrival_max_rise] - [get_property $clock_pin arrival_max_rise]) / [sta::time_sta_ui $slow_max]}]
    set early [expr {([get_property $out_pin arrival_min_rise] - [get_property $clock_pin arrival_min_rise]) / [sta::time_sta_ui $fast_min]}]
    dict set derate late $late
    dict set derate early $early
    puts [format "budgets_top: derates measured on %s/%s: late %.3f, early %.3f" $first $bit $late $early]
    break
  }
  foreach side {late early} {
    if {![dict exists $derate $side] || [dict get $derate $side] < 0.8 || [dict get $derate $side] > 1.2} {
      error "budgets_top: no plausible $side derate measured on the slice outputs ($derate)"
    }
  }

  # The checks and arc delays that the budgets imply, where they are
  # stricter than the view's. Arc delays come in the order slow min, slow
  # max, fast min, fast max.
  set assigned 0
  set kept 0
  set groups {}
  foreach slice $slices {
    dict for {bit sides} $budget {
      set direction [dict get $bits $bit]
      set pin [dict get $slice_pins($slice) $bit]
      if {[catch {get_timing_edges -from [dict get $slice_pins($slice) clk] -to $pin} edges]} {
        set edges {}
      }
      foreach edge $edges {
        set role [$edge role]
        foreach arc [$edge timing_arcs] {
          set to_edge [expr {[$arc to_edge_name] eq "rise" ? "rise" : "fall"}]
          set delays [$edge arc_delays $arc]
          foreach scene {slow fast} index {0 2} {
            set real_min [sta::time_sta_ui [lindex $delays $index]]
            set real_max [sta::time_sta_ui [lindex $delays [expr {$index + 1}]]]
            set ref $insertion($scene)
            set items {}
            if {$direction eq "input" && $role eq "setup" && [dict exists $sides max]} {
              set value [expr {$period - $unc_setup - $ref - [dict get $sides max] + $margin}]
              lappend items setup {} $value [expr {$value > $real_max}]
            } elseif {$direction eq "input" && $role eq "hold" && [dict exists $sides min]} {
              set value [expr {$ref + [dict get $sides min] - $unc_hold}]
              lappend items hold {} $value [expr {$value > $real_max}]
            } elseif {$direction eq "output" && $role eq "Reg Clk to Q"} {
              if {[dict exists $sides max]} {
                set value [expr {($ref + $period - $unc_setup - [dict get $sides max] + $margin) / [dict get $derate late]}]
                lappend items delay -max $value [expr {$value > $real_max}]
              }
              if {[dict exists $sides min]} {
                set value [expr {($ref + $unc_hold - [dict get $sides min]) / [dict get $derate early]}]
                lappend items delay -min $value [expr {$value < $real_min}]
              }
            } else {
              continue
            }
            foreach {kind side value stricter} $items {
              if {!$stricter} {
                incr kept
                continue
              }
              dict lappend groups [list $slice $kind $side $scene $to_edge [format %.2f $value]] $pin
              incr assigned
            }
          }
        }
      }
    }
  }
  dict for {key to} $groups {
    lassign $key slice kind side scene to_edge value
    set from [dict get $slice_pins($slice) clk]
    if {$kind eq "delay"} {
      set_assigned_delay -cell $side -$to_edge -scene $scene -from $from -to $to $value
    } else {
      set_assigned_check -$kind -$to_edge -scene $scene -from $from -to $to $value
    }
  }
  puts "budgets_top: [dict size $budget] of $bits_found port bits have budgets, in [llength $slices] slices; $assigned arcs take their budget, $kept keep the view's stricter value"
  puts [format "budgets_top: mean insertion %.1f ps (slow) and %.1f ps (fast), setup margin %s ps" \
    $insertion(slow) $insertion(fast) $margin]
  puts "budgets_top: [llength $port_bits] port bits of each slice reach a block port, whose shift-mode maximum counts [format %.0f $offset] ps less"
  set port_max {}
  foreach bit $port_bits {
    if {[dict exists $budget $bit max]} {
      regsub {\[\d+\]$} $bit "" port
      dict set port_max $port [dict get $budget $bit max]
    }
  }
  puts "budgets_top: maximum budgets of those ports as timed here: $port_max"
  if {!$assigned} {
    error "budgets_top: no arc took a budget"
  }
}
budgets_top_apply
