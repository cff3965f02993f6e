# Power grid

set checkpoint $::env(FLOW_BUILD)/2_floorplan.odb
source flow/open.tcl

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the grid
source $::env(FLOW_PDN_GRID)
pdngen

# Check every supply net
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build/3_pdn.odb
puts "pdn: wrote $build/3_pdn.odb"
