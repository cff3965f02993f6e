# Top chain 13 fed from scan input 12
# Target: netlist
# Expect: scan_shift: top: FAIL chain 13:
# Expect: scan_shift: top: [0-9]+ passed, 1 failed

# Move every load of scan_in[13] to scan_in[12]
s/(scan_in\[13\])/(scan_in[12])/g
