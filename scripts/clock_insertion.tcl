# Clock insertion and skew of the block

set flat_tag clock_insertion

# Set the limits in ps
set limits [dict create \
  insertion 595 \
  axi_insertion 700 \
  slice_insertion 350 \
  skew 100 \
  slice_spread 60 \
  slice_pins 20 \
  spine_offset_low 0 \
  spine_offset_high 20]

# The slice clock pins' window
# Each slice clock pin must see the clock within the source latency window
# that the slice constraints assume (the requirements' clock latency window
# that holds in all eight placements). The window is read from the slice
# constraints that the session loads, as the top's tree stage reads it.
if {![info exists ::env(FLAT_SLICE_SDC)] || ![file readable $::env(FLAT_SLICE_SDC)]} {
  puts "clock_insertion: FAIL input: no slice constraints to read the clock latency window from"
  exit 1
}
set handle [open $::env(FLAT_SLICE_SDC)]
set slice_text [read $handle]
close $handle
if {![regexp -line {set_clock_latency -source -min ([0-9.]+)} $slice_text -> window_min]
    || ![regexp -line {set_clock_latency -source -max ([0-9.]+)} $slice_text -> window_max]} {
  puts "clock_insertion: FAIL input: no source latency window in $::env(FLAT_SLICE_SDC)"
  exit 1
}
dict set limits slice_window_low $window_min
dict set limits slice_window_high $window_max

# Apply a test case
# A case file may change the limits, to show that each check can fail.
set case [expr {[info exists ::env(FLAT_CASE)] ? $::env(FLAT_CASE) : ""}]
if {$case ne ""} {
  if {![file readable $case]} {
    puts "clock_insertion: FAIL input: no case file $case"
    exit 1
  }
  puts "clock_insertion: limits changed by $case"
  source $case
}

# Open the flat session
source [file join [file dirname [info script]] flat_setup.tcl]
set out $::env(FLAT_OUT)
file mkdir $out
set judged [expr {$corner eq "slow"}]

# Measure every clock sink
# Each figure is the midpoint of the early and late rise arrival at the
# pin, counted from the clock edge at the block's clock pin, so that the
# pin's driving cell is included as in sign-off.
set clk_sinks [clock_sinks clk]
set axi_sinks [clock_sinks axi_clk]
if {![dict size $clk_sinks] || ![dict size $axi_sinks]} {
  puts "clock_insertion: FAIL input: clk reaches [dict size $clk_sinks] and axi_clk [dict size $axi_sinks] clock pins"
  exit 1
}
puts "clock_insertion: [dict size $clk_sinks] clk and [dict size $axi_sinks] axi_clk clock pins"

# Sort the sinks by slice
set spine {}
set slice_all {}
set groups {}
foreach slice $slices {
  dict set groups $slice {}
}
dict for {name time} $clk_sinks {
  set owner ""
  foreach slice $slices {
    if {[inside $name $slice]} {
      set owner $slice
      break
    }
  }
  if {$owner eq ""} {
    lappend spine $time
  } else {
    dict lappend groups $owner $time
    lappend slice_all $time
  }
}

# Measure each slice clock pin
# The pin has no timing node of its own, so the earliest of the slice's
# loads on its clock net stands for it.
set pins {}
foreach slice $slices {
  set times {}
  foreach pin [leaf_pins [get_nets "$slice/clk"] input] {
    if {[inside [get_full_name $pin] $slice]} {
      set time [clock_arrival $pin clk]
      if {$time ne ""} {
        lappend times $time
      }
    }
  }
  if {![llength $times]} {
    puts "clock_insertion: FAIL input: the clock of $slice reaches none of its loads"
    exit 1
  }
  dict set pins $slice [tcl::mathfunc::min {*}$times]
}

# Tabulate the sinks
set report $dev_note
append report "Clock arrival at corner $corner, mode $mode, in ps (midpoint of early and late)\n\n"
append report [format "%-22s %6s %8s %8s %8s %8s %8s %8s\n" group pins "clk pin" min mean max spread inside]
proc row {name times {pin ""}} {
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set inner [expr {$pin eq "" ? "-" : [format %.1f [expr {$high - $pin}]]}]
  set shown [expr {$pin eq "" ? "-" : [format %.1f $pin]}]
  return [format "%-22s %6d %8s %8.1f %8.1f %8.1f %8.1f %8s\n" $name [llength $times] $shown $low [mean $times] $high [expr {$high - $low}] $inner]
}
append report [row "spine clk" $spine]
append report [row "spine axi_clk" [dict values $axi_sinks]]
foreach slice $slices {
  append report [row $slice [dict get $groups $slice] [dict get $pins $slice]]
}
append report [row "block clk" [dict values $clk_sinks]]
append report "\n"

# Judge the checks
set failures 0
proc check {name ok detail} {
  global failures judged report corner
  set verdict [expr {$ok ? "PASS" : "FAIL"}]
  if {$judged} {
    if {!$ok} { incr failures }
  } else {
    append verdict " (reported, $corner corner)"
  }
  append report "clock_insertion: $verdict $name: $detail\n"
}

set clk_values [dict values $clk_sinks]
set latest [tcl::mathfunc::max {*}$clk_values]
check insertion [expr {$latest <= [dict get $limits insertion]}] \
  [format "latest clk arrival %.1f ps, limit %s ps" $latest [dict get $limits insertion]]

set latest [tcl::mathfunc::max {*}[dict values $axi_sinks]]
check axi_insertion [expr {$latest <= [dict get $limits axi_insertion]}] \
  [format "latest axi_clk arrival %.1f ps, limit %s ps" $latest [dict get $limits axi_insertion]]

set worst 0
set worst_slice ""
foreach slice $slices {
  set inner [expr {[tcl::mathfunc::max {*}[dict get $groups $slice]] - [dict get $pins $slice]}]
  if {$worst_slice eq "" || $inner > $worst} {
    set worst $inner
    set worst_slice $slice
  }
}
check slice_insertion [expr {$worst <= [dict get $limits slice_insertion]}] \
  [format "%.1f ps from the clock pin inside %s, limit %s ps" $worst $worst_slice [dict get $limits slice_insertion]]

set skew [expr {[tcl::mathfunc::max {*}$clk_values] - [tcl::mathfunc::min {*}$clk_values]}]
check skew [expr {$skew <= [dict get $limits skew]}] \
  [format "%.1f ps over %d clk pins, limit %s ps" $skew [llength $clk_values] [dict get $limits skew]]

set worst 0
set worst_slice ""
foreach slice $slices {
  set times [dict get $groups $slice]
  set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
  if {$worst_slice eq "" || $spread > $worst} {
    set worst $spread
    set worst_slice $slice
  }
}
check slice_spread [expr {$worst <= [dict get $limits slice_spread]}] \
  [format "%.1f ps inside %s, limit %s ps" $worst $worst_slice [dict get $limits slice_spread]]

set pin_times [dict values $pins]
set spread [expr {[tcl::mathfunc::max {*}$pin_times] - [tcl::mathfunc::min {*}$pin_times]}]
check slice_pins [expr {$spread <= [dict get $limits slice_pins]}] \
  [format "%.1f ps between the eight slice clock pins, limit %s ps" $spread [dict get $limits slice_pins]]

set outside {}
dict for {slice time} $pins {
  if {$time < [dict get $limits slice_window_low] || $time > [dict get $limits slice_window_high]} {
    lappend outside [format "%s %.1f" $slice $time]
  }
}
check slice_window [expr {![llength $outside]}] \
  [format "slice clock pins at %.1f to %.1f ps, window %s to %s ps of the slice constraints, %d of %d outside%s" \
    [tcl::mathfunc::min {*}$pin_times] [tcl::mathfunc::max {*}$pin_times] \
    [dict get $limits slice_window_low] [dict get $limits slice_window_high] \
    [llength $outside] [llength $pin_times] [expr {[llength $outside] ? " ([join $outside {, }] ps)" : ""}]]

set offset [expr {[mean $spine] - [mean $slice_all]}]
check spine_offset [expr {$offset >= [dict get $limits spine_offset_low] && $offset <= [dict get $limits spine_offset_high]}] \
  [format "spine clk mean %.1f ps is %.1f ps after the slices' mean %.1f ps, window %s to %s ps" \
    [mean $spine] $offset [mean $slice_all] [dict get $limits spine_offset_low] [dict get $limits spine_offset_high]]

# Write the report
set handle [open $out/insertion.txt w]
puts -nonewline $handle $report
close $handle
set handle [open $out/sinks.tsv w]
puts $handle "# clock pin mid_arrival_ps"
dict for {name time} $clk_sinks {
  puts $handle [format "clk\t%s\t%.1f" $name $time]
}
dict for {name time} $axi_sinks {
  puts $handle [format "axi_clk\t%s\t%.1f" $name $time]
}
close $handle
puts -nonewline $report
puts "clock_insertion: report in $out/insertion.txt, every pin in $out/sinks.tsv"
if {$failures} {
  puts "clock_insertion: $failures checks failed at the $corner corner"
  exit 1
}
exit 0
