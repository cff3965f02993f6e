# Far loads of long nets

# Buffer the far loads of nets over the slew limit
# repair_design judges each wire by its own estimate, which for a few long
# splitter nets stayed under the limit where the extracted wire gave the far
# loads 344 ps. The loads of such a net over the margin get a buffer of their
# own, placed halfway from the driver to their centre, which halves both
# lengths of wire.
sta::redirect_string_begin
report_check_types -max_slew -violators
set report [sta::redirect_string_end]
set slew_target [expr {320.0 * (100 - $::env(FLOW_ECO_SLEW_MARGIN)) / 100}]
set far_nets {}
foreach {line name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $report] {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq "" || [get_property $pin direction] ne "input"} {
    continue
  }
  set net [get_full_name [get_nets -of_objects $pin]]
  if {[lsearch -exact $far_nets $net] < 0} {
    lappend far_nets $net
  }
}
set far_buffers 0
foreach net_name $far_nets {
  set pins {}
  set sum_x 0
  set sum_y 0
  foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction==input"] {
    if {[get_property $pin slew_max] > $slew_target} {
      lappend pins $pin
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  set count [llength $pins]
  set driver [get_pins -of_objects [get_nets $net_name] -filter "direction==output"]
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
  set x [expr {($driver_x + $sum_x / $count) / 2}]
  set y [expr {($driver_y + $sum_y / $count) / 2}]
  insert_buffer -buffer_cell $::env(FLOW_ECO_BUFFER) -net $net_name -load_pins $pins \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_far_$far_buffers -net_name eco_far_net
  puts "eco: $count far loads of $net_name behind eco_far_$far_buffers"
  incr far_buffers
}
puts "eco: $far_buffers buffers in front of far loads"
