# Top GDS with slice 6 deleted
# Check: gds/jarosite_cte
# Expect: cte_slice is placed 7 times, expected 8

top = layout.top_cells()[0]
slice_cell = layout.cell("cte_slice")
middle = top.bbox().center().x
west = sorted((instance for instance in top.each_inst()
               if instance.cell_index == slice_cell.cell_index() and instance.bbox().center().x < middle),
              key=lambda instance: -instance.bbox().center().y)
west[3].delete()
