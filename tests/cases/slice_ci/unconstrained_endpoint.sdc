# Clock without port budgets

create_clock -name clk -period 1176.5 [get_ports clk]
