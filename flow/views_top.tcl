# Top hand-off views

# Each Liberty view is written in a session that loads its corner alone,
# on the parasitics that the spef session extracted. open_top.tcl always
# loads both corners, so this script reads its own.
set view $::env(TOP_VIEW)
set corner [expr {$view in {slow fast typical} ? $view : "slow"}]
set design $::env(TOP_DESIGN)
set views $::env(TOP_VIEWS)
file mkdir $views
set_thread_count $::env(TOP_THREADS)
puts "views_top: $::env(TOP_CHECKPOINT)"
read_db $::env(TOP_CHECKPOINT)

# Read the corner
suppress_message STA 1111
suppress_message STA 1212
define_corners $corner
foreach lib $::env(TOP_VIEW_LIBS_[string toupper $corner]) {
  read_liberty -corner $corner $lib
}

# Write the abstract
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  puts "views_top: wrote $views/$design.lef"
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
  puts "views_top: wrote $views/$design.v"
  exit
}

# Extract the routed wires
# The kit has one set of extraction rules, so one extraction serves every
# corner.
if {$view eq "spef"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(TOP_RCX_RULES)
  write_spef $views/$design.spef
  if {![file exists $views/$design.spef]} {
    puts "views_top: extraction found no routed wires"
    exit 1
  }
  puts "views_top: wrote $views/$design.spef"
  exit
}

# Read the parasitics ahead of the constraints, which measure the clock's
# mean arrival when they are read
read_spef $views/$design.spef

# Read the constraints without the driving cells
# The top constraints drive every input through a BUFx2, and the timing
# model would add the clock driver's delay to every arc, so the command is
# ignored while they are read.
set ::clock_tree_built 1
set ::views_without_driver 1
rename set_driving_cell views_top_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(TOP_SDC)
rename set_driving_cell {}
rename views_top_set_driving_cell set_driving_cell

# Write the timing view
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name ${design}_$view -cell_name $design $views/${design}_$view.lib
puts "views_top: wrote $views/${design}_$view.lib"
