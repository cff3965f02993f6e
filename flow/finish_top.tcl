# Top finishing

set checkpoint $::env(TOP_CHECKPOINT)
source flow/open_top.tcl

# Fill the rows
# Decap cells are left out, because placed after routing they can break
# the spacing to the wires beside them.
filler_placement $::env(TOP_FILL_CELLS)
check_placement

# Connect the supplies
global_connect

# Write the database, the DEF and the netlist
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells $::env(TOP_FILL_CELLS) $build/6_final.v
puts "finish_top: wrote $build/6_final.odb, 6_final.def and 6_final.v"
