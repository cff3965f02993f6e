# Slow Liberty view whose only cell is renamed, so cte_slice is dropped
# Check: lef_lib/cte_slice/slow
# View: cte_slice/cte_slice_slow.lib
# Expect: has no cell cte_slice
s/^\( *cell *( *"\{0,1\}\)cte_slice\("\{0,1\} *)\)/\1cte_slice_old\2/
