# Slice constraints, functional mode

# Core clock
# The source latency window is the spread of the tree at the eight slice
# clock pins of the top.
create_clock -name clk -period 1176.5 [get_ports clk]
set_clock_latency -source -min 250 [get_clocks clk]
set_clock_latency -source -max 270 [get_clocks clk]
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
# Each budget is the worst figure of the eight instances in the first flat
# run plus 15 ps, and a group whose worst figure lies well inside its first
# budget keeps that budget.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Link lanes, outer edge
# The block times these lanes against the link-layer neighbours' registers,
# 86.3 ps after the block's mean arrival at the slow corner in rebudget-9.
# The input maximum and the output minimum therefore take the worst flat
# figures of that run moved by 86.3 ps, and 15 ps.
set_input_delay {*}$outside -max 639 [get_ports {cr_valid[*] cr_data[*]}]
set_input_delay {*}$outside -min -47 [get_ports {cr_valid[*] cr_data[*]}]
set_output_delay {*}$outside -max 550 [get_ports {cr_ready[*] bnd_valid[*] bnd_data[*]}]
set_output_delay {*}$outside -min -62 [get_ports {cr_ready[*] bnd_valid[*] bnd_data[*]}]

# Downward lane, spine edge
set_input_delay {*}$outside -max 565 [get_ports dn_valid]
set_input_delay {*}$outside -max 520 [get_ports {dn_group[*]}]
set_input_delay {*}$outside -max 450 [get_ports {dn_count[*]}]
set_input_delay {*}$outside -min -20 [get_ports {dn_valid dn_group[*] dn_count[*]}]

# Up lane, spine edge
set_input_delay {*}$outside -max 450 [get_ports up_ready]
set_input_delay {*}$outside -min -20 [get_ports up_ready]
set_output_delay {*}$outside -max 450 [get_ports {up_valid up_data[*]}]
set_output_delay {*}$outside -min -20 [get_ports up_valid]
set_output_delay {*}$outside -min -82 [get_ports {up_data[*]}]

# Configuration bus, spine edge
set_input_delay {*}$outside -max 450 [get_ports cfg_req_valid]
set_input_delay {*}$outside -max 458 [get_ports cfg_req_write]
set_input_delay {*}$outside -max 502 [get_ports {cfg_req_addr[*]}]
set_input_delay {*}$outside -max 605 [get_ports {cfg_req_wdata[*]}]
set_input_delay {*}$outside -min -20 [get_ports cfg_req_*]
set_output_delay {*}$outside -max 450 [get_ports cfg_rsp_*]
set_output_delay {*}$outside -min -37 [get_ports cfg_rsp_valid]
set_output_delay {*}$outside -min -80 [get_ports cfg_rsp_error]
set_output_delay {*}$outside -min -82 [get_ports {cfg_rsp_rdata[*]}]

# Reset and initialization, spine edge
set_input_delay {*}$outside -max 616 [get_ports rst_n]
set_input_delay {*}$outside -min -20 [get_ports rst_n]
set_output_delay {*}$outside -max 450 [get_ports init_done]
set_output_delay {*}$outside -min -37 [get_ports init_done]

# Scan chains, spine edge
# The chains only shift in shift mode, but their ends are ordinary paths
# here.
set_input_delay {*}$outside -max 511 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 450 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -68 [get_ports {scan_out[*]}]
