# Flat session of both levels

set tag [expr {[info exists flat_tag] ? $flat_tag : "flat"}]

proc setting {name} {
  global tag
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "$tag: FAIL input: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc input_file {name} {
  global tag
  set files [setting $name]
  foreach file $files {
    if {![file readable $file]} {
      puts "$tag: FAIL input: $name names $file, which does not exist"
      exit 1
    }
  }
  return $files
}

set corner [setting FLAT_CORNER]
set mode [setting FLAT_MODE]
set no_spef [expr {[info exists ::env(FLAT_NO_SPEF)] ? $::env(FLAT_NO_SPEF) : ""}]
if {$no_spef ni {"" 1 top}} {
  puts "$tag: FAIL input: FLAT_NO_SPEF is 1, top or empty, not $no_spef"
  exit 1
}
set ideal_top_clock [expr {[info exists ::env(FLAT_IDEAL_TOP_CLOCK)] && $::env(FLAT_IDEAL_TOP_CLOCK) eq "1"}]
if {$ideal_top_clock && $no_spef eq ""} {
  puts "$tag: FAIL input: FLAT_IDEAL_TOP_CLOCK=1 needs FLAT_NO_SPEF=1 or top, since an unbuffered clock net with wires has no single delay to take out"
  exit 1
}
puts "$tag: mode $mode, corner $corner"

# Check every input before the long reads
set libs [input_file FLAT_LIBS]
set slice_netlist [input_file FLAT_SLICE_NETLIST]
set top_netlist [input_file FLAT_TOP_NETLIST]
set top_sdc [input_file FLAT_TOP_SDC]
if {$no_spef ne "1"} {
  set slice_spef [input_file FLAT_SLICE_SPEF]
}
if {$no_spef eq ""} {
  set top_spef [input_file FLAT_TOP_SPEF]
}

# Explain a development run in every report
set dev_note ""
if {$no_spef eq "1"} {
  append dev_note "NOTE: DEVELOPMENT RUN WITHOUT PARASITICS (FLAT_NO_SPEF=1), wires have no delay.\n"
} elseif {$no_spef eq "top"} {
  append dev_note "NOTE: DEVELOPMENT RUN WITHOUT TOP PARASITICS (FLAT_NO_SPEF=top), top wires have no delay.\n"
}
if {$ideal_top_clock} {
  append dev_note "NOTE: DEVELOPMENT RUN WITH AN IDEAL TOP CLOCK DRIVER (FLAT_IDEAL_TOP_CLOCK=1).\n"
}
if {$dev_note ne ""} {
  append dev_note "NOTE: THESE ARE NOT SIGN-OFF FIGURES.\n"
  puts -nonewline $dev_note
}

# Read the libraries
# The kit's views differ in a few arcs of the same cells, which OpenSTA
# reports for every cell.
suppress_msg 1111
suppress_msg 1212
set start [clock seconds]
foreach lib $libs {
  read_liberty $lib
}
puts "$tag: [llength $libs] libraries read"

# Link both levels
read_verilog $slice_netlist
read_verilog $top_netlist
link_design jarosite_cte
puts "$tag: linked jarosite_cte from $top_netlist and $slice_netlist after [expr {[clock seconds] - $start}] s"

# Find the eight slices
set slices {}
for {set index 0} {$index < 8} {incr index} {
  set name "g_slice\[$index\].u_slice"
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne "cte_slice"} {
    puts "$tag: FAIL input: no cte_slice instance $name in $top_netlist"
    exit 1
  }
  lappend slices $name
}

# Read the parasitics
if {$no_spef eq ""} {
  read_spef $top_spef
  puts "$tag: top parasitics from $top_spef"
}
if {$no_spef ne "1"} {
  foreach slice $slices {
    read_spef -path $slice $slice_spef
  }
  puts "$tag: slice parasitics from $slice_spef for each slice"
  report_parasitic_annotation -report_unannotated
} else {
  puts "$tag: no parasitics read"
}

# Read the top constraints
# They take the link neighbours' insertion by corner, from the corner that
# sign-off names in SIGNOFF_ROLE, so the session names its own the same way.
set ::clock_tree_built 1
set ::SIGNOFF_ROLE $corner
read_sdc $top_sdc
puts "$tag: constraints from $top_sdc after [expr {[clock seconds] - $start}] s"

# Derate the register files
# The register files inside the slices have a typical view only. The slice
# constraints give them twice the derate, and the top constraints never
# name them, so the derate is set again here.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# Find the leaf pins of a net
proc leaf_pins {net direction} {
  set found {}
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {![get_property $pin is_hierarchical] && ![get_property $pin is_port]
        && [get_property $pin direction] eq $direction} {
      lappend found $pin
    }
  }
  $pins finish
  return $found
}

# Drive the top clocks ideally
# The development top has no clock tree, so a clock port with the kit's
# BUFx2 would take over a nanosecond to reach its loads. Each clock port is
# given a BUFx24 driver and no input slew, and a negative source latency
# takes that driver's delay back out, so that the net reaches its loads at
# time zero and the slice trees below them are timed as they are.
if {$ideal_top_clock} {
  foreach port {clk axi_clk} {
    set_driving_cell -lib_cell BUFx24_ASAP7_75t_SL -pin Y [get_ports $port]
    set_input_transition 0 [get_ports $port]
  }
  sta::worst_slack_cmd max
  set drive_delays {}
  foreach port {clk axi_clk} {
    set early {}
    set late {}
    foreach pin [leaf_pins [get_nets $port] input] {
      set vertex [lindex [$pin vertices] 0]
      foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
          set time [sta::time_sta_ui [[$paths next] arrival]]
          if {$side eq "min"} { lappend early $time } else { lappend late $time }
        }
        $paths finish
      }
    }
    if {![llength $early] || ![llength $late]} {
      puts "$tag: FAIL input: the $port net reaches no timed load"
      exit 1
    }
    dict set drive_delays $port [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
  }
  dict for {port delays} $drive_delays {
    lassign $delays early late
    set_clock_latency -source -early [expr {-$early}] [get_clocks $port]
    set_clock_latency -source -late [expr {-$late}] [get_clocks $port]
    puts [format "%s: %s driver delay of %.1f to %.1f ps taken out" $tag $port $early $late]
  }
}

# Update the timing
sta::worst_slack_cmd max
puts "$tag: timing updated in [expr {[clock seconds] - $start}] s"

# Measure the mid latency of a clock pin
# Takes the midpoint of the early and late rise arrival, as at_mean_arrival
# does, in ps from the clock edge.
proc clock_arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $times $clock]} {
    return ""
  }
  set corners [dict get $times $clock]
  return [sta::time_sta_ui [lindex [dict values $corners] 0]]
}

# Collect the clock sinks
# Register clock pins come from all_registers. The register files' read
# and write clocks are added by name, since only the write clock belongs
# to a register group in their Liberty.
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock_pins -rise_clock $clock] {
    dict set sinks [get_full_name $pin] $pin
  }
  foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeregfile_*"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        dict set sinks [get_full_name $pin] $pin
      }
    }
  }
  set arrivals {}
  dict for {name pin} $sinks {
    set time [clock_arrival $pin $clock]
    if {$time ne ""} {
      dict set arrivals $name $time
    }
  }
  return $arrivals
}

proc mean {values} {
  if {![llength $values]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc inside {name slice} {
  return [string equal -length [string length "$slice/"] "$slice/" $name]
}
