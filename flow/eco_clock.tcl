# Clock leaf split

# Copy the leaf buffer for its far registers
# A leaf whose registers lie in two groups apart can be routed around
# congestion near the slice's edge, and then its far group sees more clock
# slew than the limit. That group gets a copy of the leaf buffer, driven
# from the same branch and placed at the group's centre, so that its
# insertion stays close to that of the leaf.
set block [ord::get_db_block]
set eco_clock_nets {}
set far_pins [dict create]
foreach pin [sta::all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $::env(FLOW_ECO_CLOCK_SLEW)} {
    dict lappend far_pins [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
set clones 0
dict for {net_name pins} $far_pins {
  set net [get_nets $net_name]
  set driver [get_pins -of_objects $net -filter "direction==output"]
  set loads [get_pins -of_objects $net -filter "direction==input"]
  if {[llength $driver] != 1 || [llength $pins] >= [llength $loads]} {
    puts "eco: clock net $net_name left as it is, [llength $pins] of [llength $loads] loads over the slew limit"
    continue
  }
  set leaf [get_cells -of_objects $driver]
  set input [get_pins -of_objects $leaf -filter "direction==input"]
  set branch [get_nets -of_objects $input]

  # Place the copy at the far registers' centre
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set name eco_clock_split_$clones
  set copy [odb::dbInst_create $block [[sta::sta_to_db_inst $leaf] getMaster] $name]
  set copy_net [odb::dbNet_create $block ${name}_net]
  $copy_net setSigType CLOCK
  [$copy findITerm [get_property $input lib_pin_name]] connect [sta::sta_to_db_net $branch]
  [$copy findITerm [get_property $driver lib_pin_name]] connect $copy_net
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect $copy_net
  }
  if {[$copy_net getITermCount] != [llength $pins] + 1} {
    error "eco: $name drives [expr {[$copy_net getITermCount] - 1}] of its [llength $pins] registers"
  }
  $copy setLocation [expr {int($sum_x / [llength $pins])}] [expr {int($sum_y / [llength $pins])}]
  $copy setPlacementStatus PLACED
  lappend eco_clock_nets [sta::sta_to_db_net $net]
  puts "eco: [llength $pins] of [llength $loads] loads of $net_name moved to $name, a copy of [get_full_name $leaf]"
  incr clones
}
puts "eco: $clones clock leaves split"
