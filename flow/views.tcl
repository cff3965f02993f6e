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
