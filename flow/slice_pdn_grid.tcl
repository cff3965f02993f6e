# Slice supply grid

# Core grid
# M1 and M2 follow the rows, M5 straps cross them and the macros, and the
# M6 straps are the slice's supply pins, which the top joins from above.
# The top feeds each pin only where its own straps cross it, so the pins
# carry the slice's current sideways. They stand at half the M5 pitch,
# which halves each pin's current and the drop along it.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Register file grid
# The macros' supply pins are M4 bars across their width. The core's M5
# straps crossed each register file once a net, and the drop at its pins
# was 1.35% of the supply, so each gets its own M5 straps at a fifth of
# the core pitch, which reach every bar seven times and the M6 pins above.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeregfile_64x64 fakeregfile_128x64} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
