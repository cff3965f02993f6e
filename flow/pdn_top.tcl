# Top power grid

set checkpoint $::env(TOP_BUILD)/2_floorplan.odb
source flow/open_top.tcl

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails and straps for the spine cells
# M5 straps carry the rails up to the mesh, so M6 and M7 see only via
# stacks and stay free for the long vertical runs of the spine.
set pitch $::env(TOP_RAIL_STRAP_PITCH)
lassign $::env(TOP_POWER_LAYERS) mesh_h mesh_v
define_pdn_grid -name core -voltage_domains CORE -pins $mesh_v
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset 0.3

# Lay the mesh on M8 and M9
set width $::env(TOP_MESH_WIDTH)
set mesh $::env(TOP_MESH_PITCH)
set spacing [expr {$mesh / 2.0 - $width}]
add_pdn_stripe -grid core -layer $mesh_h -width $width -spacing $spacing -pitch $mesh -offset 2
add_pdn_stripe -grid core -layer $mesh_v -width $width -spacing $spacing -pitch $mesh -offset 2

# Join the layers
# The kit's via spacing rules need the cuts of V6 and above farther apart
# than pdngen puts them: 78 nm up to V7 and 114 nm in a stack through V8.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers [list M5 $mesh_h] -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers [list $mesh_h $mesh_v] -cut_pitch {0.114 0.114}

# Join the slices' M6 pins to M9
define_pdn_grid -name slice -macro -cells cte_slice -voltage_domains CORE \
  -orient {R0 MY} -halo [list $::env(TOP_MACRO_HALO_X) $::env(TOP_MACRO_HALO_Y) $::env(TOP_MACRO_HALO_X) $::env(TOP_MACRO_HALO_Y)]
add_pdn_connect -grid slice -layers [list M6 $mesh_v] -cut_pitch {0.114 0.114}

pdngen

# Check the supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db $build/3_pdn.odb
