read_db $::env(TOP_BUILD)/2_1_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails and M5 straps serve the top's own rows. The M8 and M9 mesh covers the
# whole die and is fed at the bumps; M6 and M7 carry no straps.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid top -layer M8 -width 1.2 -spacing 4.2 -pitch 10.8 -offset 2.4
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.4

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# The stock via arrays break the V6 and V7 spacing rules in the stack and the
# M8 to M9 wire rules, so the cut pitch is set.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# SLICE STRAPS
# A via stack lands on every slice M5 strap under an M8 strap of its net; the
# landings are the only supply shapes on M6 and M7 over a slice.
define_pdn_grid -macro -name slice -cells map_slice -voltage_domains CORE
add_pdn_connect -grid slice -layers {M5 M8} -cut_pitch {0.08 0.08}

pdngen

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(TOP_BUILD)/2_2_pdn.odb
