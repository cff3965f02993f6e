# Slice GDS whose top cell has another name
# Check: gds/cte_slice
# Expect: the top cell is cte_slice_old

layout.top_cells()[0].name = "cte_slice_old"
