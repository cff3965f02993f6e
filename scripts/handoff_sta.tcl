# Hand-off constraint and parasitics read-back

set design $::env(HANDOFF_DESIGN)
set work $::env(HANDOFF_WORK)
set failures 0
proc fail {message} {
  puts "handoff: FAIL $message"
  incr ::failures
}

# Link the netlist
# A cell that no library holds becomes a black box with a warning, which
# the driver of this check counts as a failure.
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
if {[catch {link_design $design} message]} {
  fail "link: $message"
  puts "handoff: done"
  exit 1
}
set cells [llength [get_cells *]]
puts "handoff: netlist $design linked, $cells cells"

# Read the constraints
# They are read as after the clock tree, so that each port budget finds
# its reference register in this netlist.
if {[info exists ::env(HANDOFF_SDC)]} {
  set ::clock_tree_built 1
  if {[catch {read_sdc $::env(HANDOFF_SDC)} message]} {
    fail "read_sdc: $message"
    puts "handoff: done"
    exit 1
  }

  # Read the clocks and their source latency back
  set written $work/written.sdc
  write_sdc -no_timestamp $written
  set handle [open $written]
  set text [read $handle]
  close $handle
  set clocks {}
  foreach {all name period} [regexp -all -inline -line {^create_clock -name (\S+) -period ([\d.]+)} $text] {
    dict set clocks $name [format %g $period]
  }
  if {![dict size $clocks]} {
    fail "the constraints create no clock"
  }
  set latency {}
  foreach {all side value name} [regexp -all -inline -line \
    {^set_clock_latency -source (?:-rise -fall )?-(min|max) ([-\d.]+) \[get_clocks \{([^\}]+)\}\]} $text] {
    dict set latency $name $side [format %g $value]
  }
  set clock_text [join [lmap {name period} $clocks {string cat "$name $period ps"}] ", "]
  set latency_text [join [lmap {name sides} $latency {
    string cat "$name [dict get $sides min] to [dict get $sides max] ps"}] ", "]
  if {$::env(HANDOFF_LATENCY) && ![dict size $latency]} {
    fail "the constraints give no source latency window"
  }
  set budgets {input {} output {}}
  set references {}
  foreach {all side port} [regexp -all -inline -line {^set_(input|output)_delay .*\[get_ports \{([^\}]+)\}\]$} $text] {
    dict set budgets $side $port 1
  }
  foreach {all pin} [regexp -all -inline -line -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    dict set references $pin 1
  }
  if {![dict size [dict get $budgets input]] || ![dict size [dict get $budgets output]]} {
    fail "no input or no output budget read back from $written"
  }
  set budget_text "budgets on [dict size [dict get $budgets input]] inputs and [dict size [dict get $budgets output]] outputs"
  if {[dict size $references]} {
    append budget_text " from [join [dict keys $references] {, }]"
  }
  if {!$failures} {
    puts "handoff: result clocks $clock_text[expr {[dict size $latency] ? ", source latency $latency_text" : ""}],\
      $budget_text, $cells cells"
  }
}

# Read the parasitics
# A net without parasitics that drives a load would be timed without its
# wire. Nets that drive nothing, such as unused macro outputs, are counted
# only.
if {[info exists ::env(HANDOFF_SPEF)]} {
  if {[catch {read_spef $::env(HANDOFF_SPEF)} message]} {
    fail "read_spef: $message"
    puts "handoff: done"
    exit 1
  }
  set report $work/annotation.txt
  report_parasitic_annotation -report_unannotated > $report
  set handle [open $report]
  set text [read $handle]
  close $handle
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    fail "no annotation count in $report"
  } else {
    set loaded {}
    set section ""
    foreach line [split $text "\n"] {
      set name [string trim $line]
      if {[regexp {^Found \d+ (.*)drivers} $name -> section]} continue
      if {$name eq "" || $section ne "unannotated "} continue
      set pin [get_pins -quiet $name]
      if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
      } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
      } else {
        fail "unannotated driver $name is not in the netlist"
        continue
      }
      if {$net in {{} NULL}} continue
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      if {[llength $loads] || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        lappend loaded $name
      }
    }
    if {[llength $loaded]} {
      fail "[llength $loaded] drivers with loads have no parasitics: [lrange $loaded 0 4]"
    }
    regexp {Found (\d+) partially unannotated drivers} $text -> partial
    if {!$failures} {
      puts "handoff: result parasitics of $design read, $unannotated drivers without parasitics and without load,\
        [expr {[info exists partial] ? $partial : 0}] partly annotated, $cells cells"
    }
  }
}

puts "handoff: done"
exit [expr {$failures > 0}]
