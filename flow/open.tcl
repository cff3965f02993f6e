# Session setup

set design $::env(FLOW_DESIGN)
set build $::env(FLOW_BUILD)
file mkdir $build/reports
set_thread_count $::env(FLOW_THREADS)

# Read the layout views or the checkpoint
if {[info exists checkpoint]} {
  puts "open: $checkpoint"
  read_db $checkpoint
} else {
  read_lef $::env(FLOW_TECH_LEF)
  foreach lef [concat $::env(FLOW_CELL_LEFS) $::env(FLOW_MACRO_LEFS)] {
    read_lef $lef
  }
}

# Read the timing views
# The register files have a typical view only, which serves both corners.
if {![info exists corners]} {
  set corners {slow fast}
}
define_corners {*}$corners
suppress_message STA 1212
foreach corner $corners {
  set libs [dict get [dict create slow $::env(FLOW_LIBS_SLOW) fast $::env(FLOW_LIBS_FAST) \
    typical [expr {[info exists ::env(FLOW_LIBS_TYPICAL)] ? $::env(FLOW_LIBS_TYPICAL) : ""}]] $corner]
  foreach lib [concat $libs $::env(FLOW_MACRO_LIBS)] {
    read_liberty -corner $corner $lib
  }
}
# Set the wire model and the cells
# The kit estimates clock wires at 51 ohm/um, but the tree will run on M5.
if {[info exists checkpoint]} {
  set_dont_use $::env(FLOW_DONT_USE)
  source $::env(FLOW_RC)
  set_wire_rc -clock -layer M5
  set_routing_layers -signal M2-$::env(FLOW_MAX_LAYER) -clock M4-$::env(FLOW_MAX_LAYER)
}
