# Chain 0 inverted at its input buffer
# Target: netlist
# Expect: scan_shift: slice: FAIL chain 0: [0-9]+ flops (not )?inverting expected, 512 of 512 bits wrong from bit 0, the output follows the input [0-9]+ cycles late, (not )?inverted
# Expect: scan_shift: slice: 3 passed, 1 failed

# Turn the buffer that scan_in[0] drives into an inverter
s/^ BUFx[0-9a-z]*_ASAP7_75t_\([RLS]*\) \([^ ]*\) (\.A(scan_in\[0\]),/ INVx2_ASAP7_75t_\1 \2 (.A(scan_in[0]),/
