# Top floorplan

source flow/open_top.tcl

# Read the netlist
read_verilog $build/1_synth.v
link_design $::env(TOP_DESIGN)
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl

# Find the slices
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cte_slice"} continue
  if {![regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    error "floorplan_top: cannot read the slice index of [$inst getName]"
  }
  dict set slices $index $inst
}
if {[dict size $slices] != 8} {
  error "floorplan_top: found [dict size $slices] slices, expected 8"
}
set master [[dict get $slices 0] getMaster]
set slice_w [expr {[$master getWidth] / double($dbu)}]
set slice_h [expr {[$master getHeight] / double($dbu)}]
puts "floorplan_top: slice outline $slice_w x $slice_h um"

# Derive the outline
# Two slice columns beside the spine, four rows with channels between them,
# and strips at the edges for the port buffers.
set spine $::env(TOP_SPINE_WIDTH)
set gap $::env(TOP_SLICE_GAP)
set channel $::env(TOP_ROW_CHANNEL)
set strip $::env(TOP_EDGE_STRIP)
set end $::env(TOP_END_STRIP)
set die_w [expr {2 * $strip + 2 * $slice_w + 2 * $gap + $spine}]
set die_h [expr {2 * $end + 4 * $slice_h + 3 * $channel}]
set margin $::env(TOP_CORE_MARGIN)
puts "floorplan_top: die $die_w x $die_h um"

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $margin $margin [expr {$die_w - $margin}] [expr {$die_h - $margin}]]
source $platform/openRoad/make_tracks.tcl

# Place the slices
# Slice s sits in row s/2 counted from the north, even slices on the west
# side as drawn and odd slices on the east side mirrored, so that every
# slice has its link lanes on the die edge and its spine lanes on the spine.
# Each row's y is rounded up to the M4 pitch, which keeps the slice pins on
# tracks and each channel within its width.
set pitch [ord::dbu_to_microns [[[[ord::get_db] getTech] findLayer M4] getPitchY]]
set spine_x0 [expr {$strip + $slice_w + $gap}]
set spine_x1 [expr {$spine_x0 + $spine}]
set row_y [expr {floor(($die_h - $end - $slice_h) / $pitch + 1e-6) * $pitch}]
for {set row 0} {$row < 4} {incr row} {
  if {$row > 0} {
    set row_y [expr {ceil(($row_y - $channel - $slice_h) / $pitch - 1e-6) * $pitch}]
  }
  foreach index [list [expr {2 * $row}] [expr {2 * $row + 1}]] {
    set inst [dict get $slices $index]
    if {$index % 2 == 0} {
      set x $strip
      set orient R0
    } else {
      set x [expr {$spine_x1 + $gap}]
      set orient MY
    }
    puts [format "floorplan_top: slice %d at (%.3f, %.3f) %s" $index $x $row_y $orient]
    place_macro -macro_name [$inst getName] -location [list $x $row_y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    dict set rows $index [list $row_y [expr {$row_y + $slice_h}]]
  }
}

# Cut rows around the slices and insert taps
# The halo above and below a slice is half a row channel, so the channels
# keep no rows. They carry only power, and no signal crosses them.
tapcell -distance $::env(TOP_TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $::env(TOP_MACRO_HALO_X) -halo_width_y $::env(TOP_MACRO_HALO_Y)

# Swap the spine's flops for their scan twins
source flow/scan_swap.tcl

# Pin the north edge
# The clock enters at the middle of the spine, with the uplink, grant,
# configuration and reset pins around it.
set layer_v [lindex $::env(TOP_PIN_LAYER_V) 0]
set layer_h $::env(TOP_PIN_LAYER_H)
set mid [expr {($spine_x0 + $spine_x1) / 2}]
place_pin -pin_name clk -layer $layer_v -location [list $mid $die_h] -pin_size {0.024 0.4} -force_to_die_boundary
set north {}
foreach pattern {upl_* grant_* s_axi_* axi_clk rst_n axi_aresetn} {
  foreach port [get_ports $pattern] {
    lappend north [get_name $port]
  }
}
set_io_pin_constraint -pin_names $north -region top:$spine_x0-$spine_x1

# Pin the scan ports on the south edge
set south {}
foreach pattern {scan_in* scan_out* scan_en test_mode} {
  foreach port [get_ports $pattern] {
    lappend south [get_name $port]
  }
}
set_io_pin_constraint -pin_names $south -region bottom:$spine_x0-$spine_x1

# Pin each slice's link lanes beside it
dict for {index span} $rows {
  lassign $span y0 y1
  set lanes {}
  foreach bus {cr_valid cr_ready} {
    foreach bit [list [expr {2 * $index}] [expr {2 * $index + 1}]] {
      lappend lanes "$bus\[$bit\]"
    }
  }
  for {set bit [expr {64 * $index}]} {$bit < 64 * ($index + 1)} {incr bit} {
    lappend lanes "cr_data\[$bit\]"
  }
  for {set bit [expr {8 * $index}]} {$bit < 8 * ($index + 1)} {incr bit} {
    lappend lanes "bnd_valid\[$bit\]"
  }
  for {set bit [expr {192 * $index}]} {$bit < 192 * ($index + 1)} {incr bit} {
    lappend lanes "bnd_data\[$bit\]"
  }
  set edge [expr {$index % 2 == 0 ? "left" : "right"}]
  set_io_pin_constraint -pin_names $lanes -region $edge:$y0-$y1
}

place_pins -hor_layers $layer_h -ver_layers $::env(TOP_PIN_LAYER_V) -min_distance 2 -min_distance_in_tracks

# Report the floorplan
puts "floorplan_top: spine column $spine_x0 to $spine_x1 um"
report_design_area
write_db $build/2_floorplan.odb
