# sfu power grid

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, M5 straps on the partitions' pitch, then M6 and M7 up to the wide M8 and M9 mesh
# M6 straps are narrow and sparse, because M6 is the only east-west signal layer over the groups.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.160 -spacing 0.096 -pitch 8.64 -offset 1.08
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.16
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 9.6 -offset 2.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 9.6 -offset 2.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the M6 to M7 and M8 to M9 cuts wider than the generator's default, which breaks via spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: their M5 supply pins up to the M6 straps
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells lane_group
add_pdn_connect -grid partitions -layers {M5 M6}

# Queue SRAMs: their M4 supply stripes up to the M5 straps
define_pdn_grid -name queue -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid queue -layers {M4 M5}

# Sensor: its M5 supply pins up to the M6 straps
define_pdn_grid -name sensor -voltage_domains CORE -macro -cells thermal_droop_sensor
add_pdn_connect -grid sensor -layers {M5 M6}
