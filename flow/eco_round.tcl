# Next ECO round
# A further ECO round runs flow/eco.tcl again on the last round's result.
# That script reads a routed database and its extracted parasitics from
# its build folder, so this script writes the last round's database, with
# that round's Vt swaps applied, and its parasitics under those names in
# the new round's folder. A Vt swap keeps the cell's footprint and pins,
# so the parasitics stay those of the routed wires.
read_db $::env(FLOW_ECO_PREV_DB)
proc eco_swap {name master_name} {
  set inst [[ord::get_db_block] findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco_round: no instance $name or master $master_name to swap"
  }
  $inst swapMaster $master
  puts "eco_round: $name swapped to $master_name"
}
source $::env(FLOW_ECO_PREV_SWAPS)
file mkdir $::env(FLOW_ECO_ROUND_BUILD)
write_db $::env(FLOW_ECO_ROUND_BUILD)/6_route.odb
file copy -force $::env(FLOW_ECO_PREV_SPEF) $::env(FLOW_ECO_ROUND_BUILD)/6_route.spef
puts "eco_round: wrote $::env(FLOW_ECO_ROUND_BUILD)/6_route.odb and its parasitics"
