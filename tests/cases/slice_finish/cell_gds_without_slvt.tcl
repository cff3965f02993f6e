# Cell layouts without the SLVT library

set ::env(FLOW_CELL_GDS) [lsearch -all -inline -not $::env(FLOW_CELL_GDS) *_SL_*]
