# Top GDS with slice 3 placed in R0 on the east column
# Check: gds/jarosite_cte
# Expect: is R0, expected MY

import klayout.db as db

top = layout.top_cells()[0]
slice_cell = layout.cell("cte_slice")
middle = top.bbox().center().x
east = sorted((instance for instance in top.each_inst()
               if instance.cell_index == slice_cell.cell_index() and instance.bbox().center().x >= middle),
              key=lambda instance: -instance.bbox().center().y)
instance = east[1]
box = instance.bbox()
instance.trans = db.Trans(db.Trans.R0, box.left, box.bottom)
