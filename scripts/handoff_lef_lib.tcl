# Hand-off LEF and Liberty read-back

set design $::env(HANDOFF_DESIGN)
set work $::env(HANDOFF_WORK)
set failures 0
proc fail {message} {
  puts "handoff: FAIL $message"
  incr ::failures
}

# Read the ports of the netlist
# The netlist is not read as a design, because its module would then stand
# in for the cell of the views. Its port declarations are read as text.
set handle [open $::env(HANDOFF_NETLIST)]
set text [read $handle]
close $handle
if {![regexp -indices "(^|\n)module\\s+\\\\?$design\\s*\\(" $text found]} {
  fail "no module $design in $::env(HANDOFF_NETLIST)"
  puts "handoff: done"
  exit 1
}
set start [lindex $found 0]
set body [string range $text $start [string first endmodule $text $start]]
unset text
set declarations {}
set netlist_bits {}
foreach {all direction range msb lsb names} \
  [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\])?\s*([^;]+);} $body] {
  foreach name [split $names ,] {
    set name [string trim $name]
    lappend declarations [list $direction $range $name]
    if {$range eq ""} {
      dict set netlist_bits $name $direction
      continue
    }
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
      dict set netlist_bits "$name\[$bit\]" $direction
    }
  }
}
if {![llength $declarations]} {
  fail "no port declarations in module $design"
}
puts "handoff: netlist $design has [llength $declarations] ports, [dict size $netlist_bits] bits"

# Write a wrapper that instantiates the views' cell
set names [lmap declaration $declarations {lindex $declaration 2}]
set wrapper $work/wrapper.v
set handle [open $wrapper w]
puts $handle "module handoff_wrapper ([join $names {, }]);"
foreach declaration $declarations {
  lassign $declaration direction range name
  puts $handle "  $direction $range $name;"
}
puts $handle "  $design u_view ([join [lmap name $names {string cat .$name ( $name )}] {, }]);"
puts $handle "endmodule"
close $handle

# Read the views and link the wrapper
read_lef $::env(HANDOFF_TECH_LEF)
read_lef $::env(HANDOFF_LEF)
read_liberty $::env(HANDOFF_LIB)
read_verilog $wrapper
if {[catch {link_design handoff_wrapper} message]} {
  fail "link: $message"
}

# Check the abstract
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  fail "the LEF has no macro $design"
  puts "handoff: done"
  exit 1
}
if {[$master getType] ne "BLOCK"} {
  fail "macro $design is of class [$master getType], not BLOCK"
}
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set lef_bits {}
set supplies {}
set layers {}
foreach mterm [$master getMTerms] {
  set layer_names {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [[$box getTechLayer] getName] ni $layer_names} {
        lappend layer_names [$layer getName]
      }
    }
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies "[$mterm getName] ([join $layer_names /])"
    continue
  }
  dict set lef_bits [$mterm getName] [string tolower [$mterm getIoType]]
  foreach layer $layer_names {
    dict incr layers $layer
  }
}
set layer_text [join [lmap {layer count} $layers {string cat "$count on $layer"}] ", "]
puts "handoff: LEF $design [format {%.3f x %.3f} $width $height] um, [dict size $lef_bits] signal pins ($layer_text)"
if {![llength $supplies]} {
  fail "the LEF has no supply pin"
}

# Check the timing view
set cell [get_lib_cells -quiet */$design]
if {![llength $cell]} {
  fail "the Liberty has no cell $design"
  puts "handoff: done"
  exit 1
}
set library [get_name [get_property $cell library]]
set names {}
foreach pin [get_lib_pins -of_objects $cell] {
  dict set names [get_name $pin] [get_property $pin direction]
}
set buses {}
foreach name [dict keys $names] {
  if {[regexp {^(.*)\[\d+\]$} $name -> bus]} {
    dict set buses $bus 1
  }
}
set liberty_bits {}
set liberty_supplies {}
dict for {name direction} $names {
  if {[dict exists $buses $name]} continue
  if {[lsearch -glob $supplies "$name *"] >= 0} {
    lappend liberty_supplies $name
    continue
  }
  dict set liberty_bits $name $direction
}
puts "handoff: Liberty $library has [dict size $liberty_bits] signal pins and supply pins [join $liberty_supplies {, }]"

# Compare the three views' pins
# Buses come as bits in every view, so the names are compared bit by bit.
foreach {view bits} [list LEF $lef_bits Liberty $liberty_bits] {
  set missing {}
  set turned {}
  dict for {name direction} $netlist_bits {
    if {![dict exists $bits $name]} {
      lappend missing $name
    } elseif {[dict get $bits $name] ne $direction} {
      lappend turned $name
    }
  }
  set extra {}
  foreach name [dict keys $bits] {
    if {![dict exists $netlist_bits $name]} {
      lappend extra $name
    }
  }
  if {[llength $missing]} {
    fail "$view lacks [llength $missing] netlist pins: [lrange [lsort -dictionary $missing] 0 4]"
  }
  if {[llength $extra]} {
    fail "$view has [llength $extra] pins that the netlist lacks: [lrange [lsort -dictionary $extra] 0 4]"
  }
  if {[llength $turned]} {
    fail "$view gives [llength $turned] pins another direction than the netlist: [lrange [lsort -dictionary $turned] 0 4]"
  }
}

if {!$failures} {
  puts "handoff: result LEF [format {%.3f x %.3f} $width $height] um with [dict size $lef_bits] pins ($layer_text)\
    and supplies [join $supplies {, }], Liberty $library, both equal to the netlist's [dict size $netlist_bits] port bits"
}
puts "handoff: done"
exit [expr {$failures > 0}]
