source flow/ccu_top/setup.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M5 straps feed the bands, M6 straps cross the partitions' M5 supply pins, and the
# M7 to M9 mesh carries the supply from the bumps on M9.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $strap_offset
# Each partition draws 15 mW through the vias where these M6 straps cross its M5 pins, so the
# straps are wide, for more cuts at each crossing.
add_pdn_stripe -grid core -layer M6 -width 0.576 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 1.0
# M9 is thin, so the bump straps nearly fill M8 and M9, and run to the die's edge so that the bump
# rows reach the south band's staging logic and the north band. Straps 1 um wide or more need 1 um
# of spacing over a parallel run of 1.8 um (the technology LEF's spacing table for M8 and M9).
# The straps are therefore 1.7 um wide, 1 um apart at the 5.4 um pitch.
add_pdn_stripe -grid core -layer M8 -width 1.7 -spacing 1.0 -pitch 5.4 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.7 -spacing 1.0 -pitch 5.4 -offset 2.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays between the upper straps break the cut spacing of the deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions: the M6 straps drop onto their M5 supply pins
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells ccu_lane -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid partitions -layers {M5 M6}

# SRAMs: dense M5 straps drop onto every M4 supply stripe. At the core grid's M5 pitch a staging RAM
# would get two straps a rail, and its supply pin would drop 13 mV below the cells beside it.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_256x64 fakeregfile_64x64} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen
check_supplies
save_stage 2_pdn
