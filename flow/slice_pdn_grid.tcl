# Slice supply grid

# Core grid
# M1 and M2 follow the rows, M5 straps cross them and the macros, and the
# M6 straps are the slice's supply pins, which the top joins from above.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Register file grid
# The macros' supply pins are M4 bars, which the M5 straps over them reach.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeregfile_64x64 fakeregfile_128x64} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}
