# Uplink pin moved to the south edge

place_pin -pin_name {upl_data[0]} -layer M5 -location {150 0} -pin_size {0.024 0.4} -force_to_die_boundary
