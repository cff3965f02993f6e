# Credit data budget cut to 100 ps
# Expect: flat_timing: FAIL budget: g_slice.*cr_data max: .* against 100 ps
set_input_delay -clock clk -max 100 [get_ports {cr_data[*]}]
