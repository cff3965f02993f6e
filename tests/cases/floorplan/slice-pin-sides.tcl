# Credit lane pin moved to the spine edge

set die [[ord::get_db_block] getDieArea]
place_pin -pin_name {cr_data[0]} -layer M4 -pin_size {0.096 0.024} -force_to_die_boundary \
  -location [list [ord::dbu_to_microns [$die xMax]] [expr {[ord::dbu_to_microns [$die dy]] / 2 + 5.004}]]
