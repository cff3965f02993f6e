# Slice constraints, scan shift mode

# Core clock at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_latency -source -min 250 [get_clocks clk]
set_clock_latency -source -max 270 [get_clocks clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# Mode
# Test mode is held high while the chains shift. Scan enable is left free
# rather than held at 1, so that its paths to every scan flop's SE pin and
# every clock gate's test enable are timed at the shift rate. The functional
# D paths are then timed at the same rate as well, which asks nothing that
# functional mode does not.
set_case_analysis 1 [get_ports test_mode]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The register files have a typical view only, so they get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# Port drivers and loads
if {![info exists ::views_without_driver] || !$::views_without_driver} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 8 [all_outputs]

# Port budgets
# The top's link and scan pins have 2.5 ns at the shift rate. A link port
# gets that plus the top's worst port buffer and wire in the first flat run,
# and 15 ps. The slice's scan ports face the spine's scan registers, so they
# keep 2.5 ns; scan enable, which comes from a block port, gets more
# (below). A minimum budget is the worst flat figure less 15 ps where that
# lies below 0. The link outputs keep their functional minimum, because
# the same paths hold them in both modes.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Link lanes, outer edge
set_input_delay {*}$outside -max 2602 [get_ports {cr_valid[*] cr_data[*]}]
set_input_delay {*}$outside -min -47 [get_ports {cr_valid[*] cr_data[*]}]
set_output_delay {*}$outside -max 2532 [get_ports {cr_ready[*] bnd_valid[*] bnd_data[*]}]
set_output_delay {*}$outside -min -62 [get_ports {cr_ready[*] bnd_valid[*] bnd_data[*]}]

# Spine edge inputs
set spine_inputs [get_ports {up_ready dn_valid dn_group[*] dn_count[*] cfg_req_* rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -max 2500 $spine_inputs
# Scan enable comes from no spine register: the block takes it at its own
# port at 2.5 ns, as every block port is taken in shift mode, and the
# top's buffer tree carries it to all eight slices. Flat timing of the
# 8fbff50 layout (rebudget-10) read up to 765.4 ps of that tree at SS
# (3,265.4 ps at the slice pin), so the slice's budget gives the tree 1 ns
# beyond the block's 2.5 ns. The slice's worst shift-mode setup slack was
# +5.3 ns with scan enable at 2.5 ns.
set_input_delay {*}$outside -max 3500 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports {dn_valid cfg_req_* rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -min -17 [get_ports {up_ready dn_group[*] dn_count[*]}]

# Spine edge outputs
set_output_delay {*}$outside -max 2500 [get_ports {up_valid up_data[*] cfg_rsp_* init_done scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports up_valid]
set_output_delay {*}$outside -min -82 [get_ports {up_data[*] cfg_rsp_rdata[*]}]
set_output_delay {*}$outside -min -80 [get_ports cfg_rsp_error]
set_output_delay {*}$outside -min -37 [get_ports {cfg_rsp_valid init_done}]
set_output_delay {*}$outside -min -68 [get_ports {scan_out[*]}]
