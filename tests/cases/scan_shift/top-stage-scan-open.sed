# Stage before slice 5 without its scan input
# Target: netlist
# Expect: scan_shift: top: FAIL chain 21: the stage before the slice is wrong in [0-9]+ and the one after it in 0 of [0-9]+ cycles
# Expect: scan_shift: top: 39 passed, 1 failed

# Tie the scan input of the stage on chain 21 low
/^ SDFHx[0-9]_ASAP7_75t_[RLS]* \\slice_scan_in\[21\]\$_DFF_P_ /,/;$/ s/\.SI([^)]*)/.SI(1'b0)/
