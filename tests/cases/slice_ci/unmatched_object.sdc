# Misspelled port group

source constraints/cte_slice_func.sdc
set_input_delay -clock clk -max 550 [get_ports {cr_dta[*]}]
