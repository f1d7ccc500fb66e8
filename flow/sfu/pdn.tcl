# sfu power grid

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, M5 straps on the partitions' pitch, then M6 and M7 up to the M8 and M9 mesh under the bumps
# M6 straps are narrow, because M6 is the only east-west signal layer over the groups and the queue SRAMs,
# and stand at half the pitch over the groups outside them, where the repeater columns draw their current.
# M7 pairs stand 5.4 um apart outside the groups, so that both rails cross every channel. M8 and M9 carry
# power only: their straps are at the layers' maximum width and wide-wire spacing.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.16 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.16
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the M6 to M7 and M8 to M9 cuts wider than the generator's default, which breaks via spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: M6 and M7 straps over the groups at the pitch that leaves the buses their tracks, and the
# groups' M5 supply pins up to them
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells lane_group
add_pdn_stripe -grid partitions -layer M6 -width 0.16 -spacing 0.096 -pitch 8.64 -offset 1.08
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.16
add_pdn_connect -grid partitions -layers {M5 M6}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8}

# Queue SRAMs: a narrow pair of M5 straps astride the middle of each macro, where the sign-off IR check
# draws the macro's current from its M4 supply stripes, two more pairs beside it clear of the pins at
# either edge, narrow M6 straps, and M7 pairs close enough that the current reaches M8 over short M6 runs
define_pdn_grid -name queue -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid queue -layer M5 -width 0.216 -spacing 0.072 -pitch 8.36 -offset 3.928 -number_of_straps 1 -extend_to_boundary
add_pdn_stripe -grid queue -layer M5 -width 0.216 -spacing 0.072 -pitch 4.18 -offset 1.67 -number_of_straps 2 -extend_to_boundary
add_pdn_stripe -grid queue -layer M6 -width 0.16 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid queue -layer M7 -width 0.544 -spacing 0.544 -pitch 2.176 -offset 0.5 -extend_to_boundary
add_pdn_connect -grid queue -layers {M4 M5}
add_pdn_connect -grid queue -layers {M5 M6}
add_pdn_connect -grid queue -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid queue -layers {M7 M8}

# Sensor: its M5 supply pins up to the M6 straps
define_pdn_grid -name sensor -voltage_domains CORE -macro -cells thermal_droop_sensor
add_pdn_connect -grid sensor -layers {M5 M6}
