# Functional constraints with a budget on a misspelled port
# Check: sdc/cte_slice/func
# View: cte_slice/cte_slice_func.sdc
# Expect: port 'dn_valdi' not found
$a\
set_input_delay {*}$outside -max 450 [get_ports dn_valdi]
