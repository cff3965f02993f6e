# Slice constraints, functional mode

# Core clock
# The source latency window is the spread of the tree at the eight slice
# clock pins of the top.
create_clock -name clk -period 1176.5 [get_ports clk]
set_clock_latency -source -min 225 [get_clocks clk]
set_clock_latency -source -max 245 [get_clocks clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# Mode
# Scan enable and test mode are held low in functional mode. The flow leaves
# scan enable free, so that its net is buffered and shift paths get hold
# repair.
if {![info exists ::flow_scan_free] || !$::flow_scan_free} {
  set_case_analysis 0 [get_ports scan_en]
}
set_case_analysis 0 [get_ports test_mode]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The register files have a typical view only, so they get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# Port drivers and loads
# Block views are written without the driver, because write_timing_model
# would add the clock driver's delay to every arc.
if {![info exists ::views_without_driver] || !$::views_without_driver} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 8 [all_outputs]

# Port budgets
# The minimum of -20 ps on link and spine ports covers the earliest of the
# eight placements, whose clock reference can lie 20 ps after the top's.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Link lanes, outer edge
set link_inputs [get_ports {cr_valid[*] cr_data[*]}]
set link_outputs [get_ports {cr_ready[*] bnd_valid[*] bnd_data[*]}]
set_input_delay {*}$outside -max 550 $link_inputs
set_input_delay {*}$outside -min -20 $link_inputs
set_output_delay {*}$outside -max 550 $link_outputs
set_output_delay {*}$outside -min -20 $link_outputs

# Spine lanes, configuration and reset, spine edge
set spine_inputs [get_ports {up_ready dn_valid dn_group[*] dn_count[*] cfg_req_* rst_n}]
set spine_outputs [get_ports {up_valid up_data[*] cfg_rsp_* init_done}]
set_input_delay {*}$outside -max 450 $spine_inputs
set_input_delay {*}$outside -min -20 $spine_inputs
set_output_delay {*}$outside -max 450 $spine_outputs
set_output_delay {*}$outside -min -20 $spine_outputs

# Scan chains, spine edge
# The chains only shift in shift mode, but their ends are ordinary paths
# here and get the spine edge budget.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 450 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 450 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
