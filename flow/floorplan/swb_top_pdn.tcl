# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails on M1 and M2 in the channels, M7 straps over the whole die, and the
# M8 and M9 mesh that carries the supply, with the block pins on M9.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.8 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.8 -pitch 21.6 -offset 5.4
add_pdn_connect -grid top -layers {M1 M2}
# Its V6 arrays take the same cut pitch as the partition grid's below: the
# default arrays left 41,401 V6 spacing faults in sign-off (top-signoff-2).
# Each stack from a rail to a strap is at most two cuts wide. Full-width
# stacks put an M3 to M6 pad as wide as the M7 strap (0.544 um, 15 M3
# tracks) on every rail under every strap, and in the outer channels over the
# fourth column and the east strip, where the crossbar's vertical wires run,
# the routes of top-route-5 and top-route-6 ended with 31 M3 shorts and 11 M3
# spacing faults against those pads. A rail carries the current of one row
# of cells between two straps (about 5.4 um of row), which two cuts a layer
# carry.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078 -max_columns 2
add_pdn_connect -grid top -layers {M7 M8}
# The default V8 arrays break the deck's cut spacing, so the cut pitch is set.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITION GRID
# The partitions bring their supply out as M6 pins across their full width,
# so the top M7 straps only need vias down to them. The default V6 arrays
# stand too close for the deck's V6 spacing, so the cut pitch is set.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells swb_part \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
