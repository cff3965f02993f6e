# Slice macros and pins

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set die_height [ord::dbu_to_microns [$die dy]]

# Find the memories
# Accumulator and weight macros pair up by bank in name order.
set accumulators {}
set weights {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_64x64 { lappend accumulators [$inst getName] }
    fakeregfile_128x64 { lappend weights [$inst getName] }
  }
}
set accumulators [lsort -dictionary $accumulators]
set weights [lsort -dictionary $weights]
if {[llength $accumulators] != [llength $weights] || ![llength $accumulators]} {
  error "slice_floorplan: [llength $accumulators] accumulator and [llength $weights] weight macros do not pair up"
}

# Place each bank's pair in one column
# Accumulators sit on the north edge and weights on the south edge, both
# unmirrored so that their pins face the logic channel west of the column.
# The channels are equal, and the east one holds the drain and the
# configuration logic next to the spine pins. A macro's y is a multiple of
# the M4 pitch, which puts its pins on tracks, so the accumulators sit up to
# one pitch below the core's top.
set columns [llength $accumulators]
set macro_width [ord::dbu_to_microns [[[$block findInst [lindex $accumulators 0]] getMaster] getWidth]]
set macro_height [ord::dbu_to_microns [[[$block findInst [lindex $accumulators 0]] getMaster] getHeight]]
set channel [expr {($core_right - $core_left - $columns * $macro_width) / ($columns + 1)}]
puts [format "slice_floorplan: %d columns, channels of %.2f um" $columns $channel]
set index 0
foreach accumulator $accumulators weight $weights {
  set x [expr {$core_left + ($index + 1) * $channel + $index * $macro_width}]
  set x [expr {round($x / 0.216) * 0.216}]
  set top_y [expr {floor(($core_top - $macro_height) / 0.048 + 1e-6) * 0.048}]
  place_macro -macro_name $weight -location [list $x $core_bottom] -orientation R0 -exact
  place_macro -macro_name $accumulator -location [list $x $top_y] -orientation R0 -exact
  puts [format "slice_floorplan: column %d at x %.3f: %s, %s" $index $x $accumulator $weight]
  incr index
}

# Place the pins
# Link lanes go on the outer (west) edge, with the credit lanes beside the
# accumulators and the bundle lanes beside the weights. Everything the spine
# drives or reads goes on the east edge, with the up lane beside the
# accumulators and the share input beside the weights.
proc edge_range {edge from to} {
  set height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
  return [format "%s:%.3f-%.3f" $edge [expr {$from * $height}] [expr {$to * $height}]]
}
set layer $::env(FLOW_PIN_LAYER)
set_io_pin_constraint -region [edge_range left 0.55 0.95] -pin_names {cr_valid* cr_ready* cr_data*}
set_io_pin_constraint -region [edge_range left 0.05 0.50] -pin_names {bnd_valid* bnd_data*}
set_io_pin_constraint -region [edge_range right 0.70 0.95] -pin_names {up_*}
set_io_pin_constraint -region [edge_range right 0.53 0.68] -pin_names {cfg_*}
set_io_pin_constraint -region [edge_range right 0.32 0.47] -pin_names {rst_n init_done scan_* test_mode}
set_io_pin_constraint -region [edge_range right 0.05 0.30] -pin_names {dn_*}

# The clock pin is at mid-height on the spine edge, on an M4 track.
set track [expr {round(($die_height / 2 - 0.012) / 0.048) * 0.048 + 0.012}]
place_pin -pin_name clk -layer $layer -location [list [ord::dbu_to_microns [$die xMax]] $track] \
  -pin_size {0.096 0.024} -force_to_die_boundary
place_pins -hor_layers $layer -ver_layers M5 -min_distance 2 -min_distance_in_tracks
