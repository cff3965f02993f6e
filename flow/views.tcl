# Hand-off views

# Each Liberty view is written in a session that loads its corner alone,
# on the parasitics that the spef session extracted from the routed wires.
set view $::env(FLOW_VIEW)
set corners [expr {$view in {slow fast typical} ? $view : "slow"}]
set checkpoint $::env(FLOW_BUILD)/6_final.odb
source flow/open.tcl
set views $::env(FLOW_VIEWS)
file mkdir $views

# Write the abstract
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  puts "views: wrote $views/$design.lef"
  exit
}

# Write the netlist without fill, decap and taps
if {$view eq "netlist"} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/$design.v
  puts "views: wrote $views/$design.v"
  exit
}

# Extract the routed wires
if {$view eq "spef"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_RCX_RULES)
  write_spef $views/$design.spef
  if {![file exists $views/$design.spef]} {
    puts "views: extraction found no routed wires"
    exit 1
  }
  puts "views: wrote $views/$design.spef"
  exit
}

# Write the timing view
# The ports' driving cell is left out, because the timing model would add
# the clock driver's delay to every arc.
set ::clock_tree_built 1
set ::views_without_driver 1
read_sdc $::env(FLOW_SDC)
read_spef $views/$design.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name ${design}_$view -cell_name $design $views/${design}_$view.lib
puts "views: wrote $views/${design}_$view.lib"

# Measure the routed tree's insertion
# The top's tree aims the spine at the slices' mean register arrival, so it
# reads this figure beside the view. Each sink counts at the midpoint of its
# early and late arrival, less that of the buffer at the clock pin. The
# clock pin gets the slew that the top's row taps give it, because the pin
# buffer's delay follows it: on route-6 the registers' mean read 231.6 ps
# with an ideal edge, 237.6 ps at 21 ps and 249.4 ps at 100 ps, near what
# flat timing saw behind 74 to 127 ps of pin slew.
set_input_transition $::env(FLOW_CLOCK_PIN_SLEW) [get_ports clk]
proc arrival_midpoint {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "views: no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}
set sinks {}
foreach pin [sta::all_registers -clock_pins] {
  if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend sinks $pin
  }
}
foreach pin [get_pins -hierarchical */wclk] {
  lappend sinks $pin
}
set start [arrival_midpoint [lindex [get_pins -of_objects [get_nets clk] -filter "direction==input"] 0]]
set times {}
foreach pin $sinks {
  lappend times [expr {[arrival_midpoint $pin] - $start}]
}
set low [tcl::mathfunc::min {*}$times]
set high [tcl::mathfunc::max {*}$times]
set file [open $views/${design}_insertion_$view.txt w]
puts $file [format "%-8s sinks %d  insertion min %.1f  max %.1f  mean %.1f  spread %.1f ps" $view [llength $times] \
  $low $high [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [expr {$high - $low}]]
close $file
puts "views: wrote $views/${design}_insertion_$view.txt"
