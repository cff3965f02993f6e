# Jarosite-CTE block, functional mode

# Clocks
# axi_clk is divided from clk outside the block with rising edges aligned at
# the pins, so both are port clocks of the same phase and are timed together.
create_clock -name clk -period 1176.5 [get_ports clk]
create_clock -name axi_clk -period 2353 [get_ports axi_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Hold the scan muxes and the test-mode reset bypass in their functional state.
# The flow leaves scan enable and test mode free, so that both nets are
# buffered and the shift paths get hold repair.
set flow_free [expr {[info exists ::flow_scan_free] && $::flow_scan_free}]
if {!$flow_free} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} else {
  # Scan enable is freed in the flow only to buffer it and to repair hold on
  # the shift paths. Its setup is timed in shift mode at 10 ns.
  set_false_path -setup -from [get_ports scan_en]
  # Test mode is freed in the flow only to buffer it. It is constant in each
  # mode (0 here and 1 in shift mode), so no path from it is ever timed.
  set_false_path -from [get_ports test_mode]
}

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

# Credit and bundle lanes
# The link-layer neighbours' registers are clocked 595 ps after the
# block's clock pin at the slow corner, the insertion at which they
# closed. The other corners scale 595 ps by this block's own tree, since
# both trees are built from the same cells and wires. At the fast corner
# that gives 371 ps, from the block's latest register insertion at the
# fast and slow corners (337.2 and 541.3 ps in rebudget-9). At the typical
# corner it gives 452 ps, from the slice's mean register insertion at the
# typical and slow corners (179.8 and 236.5 ps in its views at 117199c),
# whose fast figure (147.5 ps) gives the same 371 ps. The neighbours'
# offset after this block's mean arrival is added to the input maximum and
# taken from the output minimum. The output maximum and the input minimum
# stay against the mean arrival, which is the stricter reference for both.
# A session with both corners loaded takes the larger offset of the two.
# The offset is kept global for the flow's slice budget script.
set link_in [get_ports {cr_valid* cr_data*}]
set link_out [get_ports {cr_ready* bnd_valid* bnd_data*}]
set neighbour_insertion {slow 595 typical 452 fast 371}
set ::link_offset 0.0
if {[info exists ::SIGNOFF_ROLE]} {
  set link_corners [list $::SIGNOFF_ROLE]
} else {
  set link_corners [sta::scenes]
}
foreach corner $link_corners {
  set mean [mean_clock_arrival clk $corner]
  if {$mean > 0} {
    set offset [expr {[dict get $neighbour_insertion $corner] - $mean}]
    set ::link_offset [expr {max($::link_offset, $offset)}]
  }
}
set_input_delay {*}$outside -max [expr {470 + $::link_offset}] $link_in
set_input_delay {*}$outside -min 0 $link_in
set_output_delay {*}$outside -max 470 $link_out
set_output_delay {*}$outside -min [expr {-$::link_offset}] $link_out

# Uplink and downward grant
set north_in [get_ports {upl_ready* grant_valid grant_data*}]
set north_out [get_ports {upl_valid* upl_data* grant_ready}]
set_input_delay {*}$outside -max 640 $north_in
set_input_delay {*}$outside -min 0 $north_in
set_output_delay {*}$outside -max 640 $north_out
set_output_delay {*}$outside -min 0 $north_out

# AXI4-Lite
set axi_in [get_ports -filter "direction == input" s_axi_*]
set axi_out [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi_outside -max 1100 $axi_in
set_input_delay {*}$axi_outside -min 0 $axi_in
set_output_delay {*}$axi_outside -max 1100 $axi_out
set_output_delay {*}$axi_outside -min 0 $axi_out

# Scan and test
# Chains 38 and 39 run through the AXI4-Lite registers, the others on clk.
set scan_core_in [get_ports {scan_en test_mode}]
set scan_core_out {}
for {set chain 0} {$chain < 38} {incr chain} {
  lappend scan_core_in [get_ports "scan_in\[$chain\]"]
  lappend scan_core_out [get_ports "scan_out\[$chain\]"]
}
set scan_axi_in [get_ports {scan_in[38] scan_in[39]}]
set scan_axi_out [get_ports {scan_out[38] scan_out[39]}]
set_input_delay {*}$outside -max 470 $scan_core_in
set_input_delay {*}$outside -min 0 $scan_core_in
set_output_delay {*}$outside -max 470 $scan_core_out
set_output_delay {*}$outside -min 0 $scan_core_out
set_input_delay {*}$axi_outside -max 470 $scan_axi_in
set_input_delay {*}$axi_outside -min 0 $scan_axi_in
set_output_delay {*}$axi_outside -max 470 $scan_axi_out
set_output_delay {*}$axi_outside -min 0 $scan_axi_out

# Resets
# rst_n and axi_aresetn are asynchronous at the pins and each enters a
# two-flop synchronizer. Bound the wire to the first stage by one period of
# its clock.
set_max_delay -ignore_clock_latency 1176.5 -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 2353 -from [get_ports axi_aresetn]
if {!$flow_free} {
  # The hold check has no meaning for an asynchronous reset in this mode.
  set_false_path -hold -from [get_ports rst_n]
  set_false_path -hold -from [get_ports axi_aresetn]
} else {
  # Shift mode times both resets as ordinary inputs of their clocks, with the
  # same minimum of 0 after the mean arrival, so the flow repairs their hold
  # here against that minimum.
  set_input_delay {*}$outside -min 0 [get_ports rst_n]
  set_input_delay {*}$axi_outside -min 0 [get_ports axi_aresetn]
}
