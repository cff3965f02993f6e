# Top reroute of nets with routing violations

set checkpoint $::env(TOP_BUILD)/6_route.odb
source flow/open_top.tcl
set block [ord::get_db_block]
set reports $build/reports

# Set the routing layers as the routing stage does
set_routing_layers -signal $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER) -clock $::env(TOP_CLOCK_LAYERS)
foreach {layer adjustment} $::env(TOP_ROUTE_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# List the nets that a router's report names
proc violation_nets {report} {
  if {![file exists $report]} {
    error "reroute_top: no router report $report"
  }
  set file [open $report r]
  set matches [regexp -all -inline -line {net:(\S+)} [read $file]]
  close $file
  return [lsort -unique [lmap {match name} $matches {set name}]]
}

# Route the named nets again
# The routing stage's passes can end on a few markers of one net, such as
# Rect Only where the wide row clock net meets a slice's clock pin on M4
# (three on route-9 and route-12). The router keeps the other nets' wires,
# so a net whose wires are destroyed is routed again around them from its
# guide. The router can also stop on a pin without an access point
# (DRT-1231) of a net that was not touched, whose wires are then destroyed
# too. Four rounds at most.
proc destroy_wire {net reason} {
  if {$net eq "NULL"} {
    error "reroute_top: $reason names no net in the database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "reroute_top: [$net getName] is routed again, because $reason"
}
proc find_pin_net {inst_name pin_name} {
  set block [ord::get_db_block]
  foreach name [list $inst_name [string map {\\ {}} $inst_name]] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      return [[$inst findITerm $pin_name] getNet]
    }
  }
  return NULL
}
proc route_round {} {
  detailed_route -output_drc $::route_report -droute_end_iter $::env(TOP_ROUTE_END_ITER) -verbose 1
}
set names [violation_nets $reports/route_drc.rpt]
set violations [llength $names]
set pins {}
for {set round 1} {($names ne {} || $pins ne {}) && $round <= 4} {incr round} {
  foreach name $names {
    destroy_wire [$block findNet $name] "the router's report names it"
  }
  foreach {match inst_name pin_name} $pins {
    destroy_wire [find_pin_net $inst_name $pin_name] "$inst_name/$pin_name has no access point"
  }
  set report $reports/reroute_drc_$round.rpt
  set names {}
  set pins {}
  set ::route_report $report
  set log $reports/reroute_$round.log
  if {[catch {tee -file $log route_round} message]} {
    set file [open $log r]
    set pins [regexp -all -inline {Pin (\S+)/(\S+) does not have access point} [read $file]]
    close $file
    if {$pins eq ""} {
      error "reroute_top: detailed route stopped: $message"
    }
    puts "reroute_top: round $round stopped on a pin without an access point"
    set violations -1
    continue
  }
  set violations [detailed_route_num_drvs]
  puts "reroute_top: round $round left $violations violations"
  if {$violations} {
    set names [violation_nets $report]
  }
}
if {$violations} {
  write_db $build/6_eco_failed.odb
  error "reroute_top: $violations routing violations left, see $report"
}

write_db $build/6_eco.odb
puts "reroute_top: wrote $build/6_eco.odb"
