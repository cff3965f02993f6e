# CI flow checks

set checkpoint $::env(FLOW_CHECK_DB)
source flow/open.tcl
set sdc $::env(FLOW_SDC)
set failures 0
proc fail {check message} {
  puts "ci_check: FAIL $check: $message"
  incr ::failures
}

# Apply a bad input
if {[info exists ::env(FLOW_CHECK_CASE)]} {
  set case $::env(FLOW_CHECK_CASE)
  puts "ci_check: case $case"
  if {[file extension $case] eq ".sdc"} {
    set sdc $case
  } else {
    source $case
  }
}

# Make object queries strict
# A query that matches nothing only warns in OpenSTA, so each pattern is
# looked up alone and an empty result stops the SDC.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::loose_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set flags {}
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      if {$word in {-filter -of_objects -hsc}} {
        lappend flags $word [lindex $args [incr index]]
      } elseif {[string match -* $word]} {
        lappend flags $word
      } else {
        lappend patterns {*}$word
      }
    }
    if {"-quiet" in $flags} {
      return [::loose_COMMAND {*}$args]
    }
    if {![llength $patterns]} {
      set patterns [list {}]
    }
    set result {}
    foreach pattern $patterns {
      set words [concat $flags [expr {$pattern eq {} ? {} : [list $pattern]}]]
      if {[catch {::loose_COMMAND -quiet {*}$words} found] || ![llength $found]} {
        error "COMMAND $words matches nothing"
      }
      lappend result {*}$found
    }
    return $result
  }]
}

# Read the constraints
if {[catch {read_sdc $sdc} message]} {
  fail sdc $message
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::loose_$command ::$command
}

# Check that every endpoint is constrained
estimate_parasitics -placement
set report $build/reports/ci_check_setup.txt
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock \
  -multiple_clock -loops -generated_clocks > $report
set file [open $report]
set text [string trim [read $file]]
close $file
if {$text ne ""} {
  fail constrained "check_setup found problems, see $report"
  puts $text
}

# Check the macros
# Each must be fixed, unrotated, on the manufacturing grid, inside the core
# and clear of every other macro.
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail macros "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    fail macros "$name is rotated ([$inst getOrient])"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail macros "$name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail macros "$name lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail macros "$name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
puts "ci_check: [llength $macros] macros checked"

# Check the supplies
# Every supply pin must be on a supply net, and each net must reach the
# grid. Cells are not on rows before detailed placement, so the grid check
# covers the macros and taps.
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {[incr open_pins] <= 10} {
        fail supplies "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $build/reports/ci_grid_$net.rpt} message]} {
    fail supplies "$net: $message"
  }
}

if {$failures} {
  puts "ci_check: $failures failures"
  exit 1
}
puts "ci_check: passed"
