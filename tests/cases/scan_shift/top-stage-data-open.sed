# Stage before slice 1 without its data input
# Target: netlist
# Expect: scan_shift: top: FAIL chain 6: the stage before the slice is wrong in [0-9]+ and the one after it in 0 of [0-9]+ cycles
# Expect: scan_shift: top: 39 passed, 1 failed

# Tie the data input of the stage on chain 6 low, which only functional mode reads
/^ SDFHx[0-9]_ASAP7_75t_[RLS]* \\slice_scan_in\[6\]\$_DFF_P_ /,/;$/ s/\.D([^)]*)/.D(1'b0)/
