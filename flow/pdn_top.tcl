# Top power grid

set checkpoint $::env(TOP_BUILD)/2_floorplan.odb
source flow/open_top.tcl

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the slice columns
# The M9 straps pair up on each column's centre line, because sign-off
# feeds a block's current in at the middle of its M6 pins.
set block [ord::get_db_block]
set core_x0 [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set centres {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cte_slice"} continue
  set box [$inst getBBox]
  lappend centres [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set slice_w [ord::dbu_to_microns [$box getDX]]
}
set west [tcl::mathfunc::min {*}$centres]
set east [tcl::mathfunc::max {*}$centres]
set spread [expr {$east - $west}]
set mesh_pitch [expr {$spread / round($spread / $::env(TOP_MESH_PITCH))}]
puts [format "pdn_top: slice columns at %.3f and %.3f um, M9 pitch %.3f um" $west $east $mesh_pitch]

# Lay rails and straps for the spine cells
# M5 straps carry the rails up to M8, so M6 and M7 see only via stacks
# and stay free for the long vertical runs of the spine.
lassign $::env(TOP_POWER_LAYERS) mesh_h mesh_v
define_pdn_grid -name core -voltage_domains CORE -pins [list $mesh_h $mesh_v]
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(TOP_RAIL_STRAP_PITCH) -offset 0.3

# Lay the M8 and M9 mesh
# The M8 straps also form the M6 pads of the spine's M5 stacks, so their
# width is one that M6 allows. pdngen offsets name the first strap's
# centre, and VSS comes first in each pair.
set width $::env(TOP_MESH_H_WIDTH)
set pitch $::env(TOP_MESH_H_PITCH)
add_pdn_stripe -grid core -layer $mesh_h -width $width -spacing [expr {$pitch / 2.0 - $width}] \
  -pitch $pitch -offset [expr {$pitch / 4.0}]
set width $::env(TOP_MESH_V_WIDTH)
set gap $::env(TOP_MESH_V_GAP)
set first [expr {$west - ($width + $gap) / 2.0 - $core_x0}]
add_pdn_stripe -grid core -layer $mesh_v -width $width -spacing $gap -pitch $mesh_pitch \
  -offset [expr {$first - floor($first / $mesh_pitch) * $mesh_pitch}]

# Join the layers
# The kit's via spacing rules need the cuts of V5 and above farther apart
# than pdngen puts them: 78 nm up to V7 and 114 nm on V8.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers [list M5 $mesh_h] -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers [list $mesh_h $mesh_v] -cut_pitch {0.114 0.114}

# Join the slices' M6 pins through M7 straps
# Pairs of M7 straps run over the slice's middle at half the M9 pitch, one
# pair on its centre line, and keep the 10 um beside each edge free for the
# spine's M7 wires. A direct M6 to M8 stack would leave M7 pads wider than
# the deck allows.
set width $::env(TOP_SLICE_STRAP_WIDTH)
set gap $::env(TOP_SLICE_STRAP_GAP)
set strap_pitch [expr {$mesh_pitch / 2.0}]
set reach [expr {$slice_w / 2.0 - $::env(TOP_SLICE_STRAP_EDGE) - $width - $gap}]
set side [expr {int(floor($reach / $strap_pitch))}]
set first [expr {$slice_w / 2.0 - ($width + $gap) / 2.0 - $side * $strap_pitch}]
define_pdn_grid -name slice -macro -cells cte_slice -voltage_domains CORE -orient {R0 MY} \
  -halo [list $::env(TOP_MACRO_HALO_X) $::env(TOP_MACRO_HALO_Y) $::env(TOP_MACRO_HALO_X) $::env(TOP_MACRO_HALO_Y)]
add_pdn_stripe -grid slice -layer M7 -width $width -spacing $gap -pitch $strap_pitch -offset $first \
  -number_of_straps [expr {2 * $side + 1}]
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid slice -layers [list M7 $mesh_h] -cut_pitch {0.078 0.078}
puts [format "pdn_top: %d M7 strap pairs a slice at %.3f um" [expr {2 * $side + 1}] $strap_pitch]

pdngen

# Check the supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db $build/3_pdn.odb
