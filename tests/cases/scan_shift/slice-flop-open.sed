# One drain queue flop cut out of its chain
# Target: netlist
# Expect: scan_shift: slice: FAIL chain [0-3]:
# Expect: scan_shift: slice: 3 passed, 1 failed

# Tie the scan input of one flop low
/^ SDFHx[0-9]_ASAP7_75t_[RLS]* \\u_drain\/g_queue\[0\]\.entry\[149\]\$_DFF_P_ /,/;$/ s/\.SI([^)]*)/.SI(1'b0)/
