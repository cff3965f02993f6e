# Signal layers blocked over a square of standard cells
# Expect: route: global route left overflow

# Block M2 to M5 over 2 um at the core center
# The center lies in the band of standard cells between the macro rows, and
# no pin inside the square can leave it on any layer.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set half_side [expr {[$block getDefUnits] * 1.0}]
set x [expr {([$core xMin] + [$core xMax]) / 2}]
set y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach layer {M2 M3 M4 M5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [expr {int($x - $half_side)}] [expr {int($y - $half_side)}] [expr {int($x + $half_side)}] [expr {int($y + $half_side)}]
}
puts "case: M2 to M5 blocked around ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um"

# Drop the clock nets' non-default rules
# The router gives up a few of these rules after each round of congestion
# passes and then starts another round, which kept the top's case from
# ending.
set count 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr count
  }
}
puts "case: non-default rules dropped from $count nets"
