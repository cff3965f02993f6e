# Jarosite-CTE block, scan shift

# Clocks
# Both clocks shift at 100 MHz from their own pins.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Test mode takes both resets straight from their pins, so here they are
# timed test inputs. Scan enable is left free rather than held at 1, so that
# its paths to every scan flop's SE pin and every clock gate's test enable
# are timed at the shift rate. The functional D paths are then timed at the
# same rate as well, which asks nothing that functional mode does not.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# Core clock ports
set core_in [get_ports {cr_valid* cr_data* upl_ready* grant_valid grant_data* rst_n scan_en test_mode}]
set core_out [get_ports {cr_ready* bnd_valid* bnd_data* upl_valid* upl_data* grant_ready}]
for {set chain 0} {$chain < 38} {incr chain} {
  lappend core_in [get_ports "scan_in\[$chain\]"]
  lappend core_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$outside -max 2500 $core_in
set_input_delay {*}$outside -min 0 $core_in
set_output_delay {*}$outside -max 2500 $core_out
set_output_delay {*}$outside -min 0 $core_out

# AXI4-Lite clock ports
set axi_in [get_ports -filter "direction == input" {s_axi_* axi_aresetn scan_in[38] scan_in[39]}]
set axi_out [get_ports -filter "direction == output" {s_axi_* scan_out[38] scan_out[39]}]
set_input_delay {*}$axi_outside -max 2500 $axi_in
set_input_delay {*}$axi_outside -min 0 $axi_in
set_output_delay {*}$axi_outside -max 2500 $axi_out
set_output_delay {*}$axi_outside -min 0 $axi_out
