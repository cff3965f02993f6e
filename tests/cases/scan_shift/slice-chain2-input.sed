# Chain 2 fed from scan input 1
# Target: netlist
# Expect: scan_shift: slice: FAIL chain 2:
# Expect: scan_shift: slice: 3 passed, 1 failed

# Move every load of scan_in[2] to scan_in[1]
s/(scan_in\[2\])/(scan_in[1])/g
