# Parasitics whose first net has a name that the netlist lacks
# Check: spef/cte_slice/fast
# View: cte_slice/cte_slice_fast.spef
# Expect: not found
0,/^\*D_NET /s/^\*D_NET [^ ]*/*D_NET no_such_net/
