set build $::env(BUILD_DIR)
read_db $build/scan.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails under the rows, picked up by M5 straps in the control
# region. M8 and M9 carry the mesh over the whole die and are the top's supply
# pins, where the bumps feed it. The M8 straps cross every tile at an 18 um
# pitch, under the 20 um at which the tile's own drop was budgeted. Vias
# through V6 keep a pitch of 78 nm, and through V8 of 114 nm, because the
# generated arrays are tighter than the spacing rules.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.264 -pitch 2.592 -offset 0.6
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 7.4 -pitch 18.0 -offset 3.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 10.8 -pitch 24.8 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# TILES
# A tile keeps its supplies on its M5 straps. The top's M8 straps drop onto
# them through via stacks wherever they cross.
define_pdn_grid -name tile_feed -macro -cells psu_tile -voltage_domains CORE
add_pdn_connect -grid tile_feed -layers {M5 M8} -cut_pitch 0.078

# SRAMS
# The SRAM's supply pins run across it on M4, under the control region's M5
# straps.
define_pdn_grid -name sram_feed -macro -cells fakeram_256x128 -voltage_domains CORE
add_pdn_connect -grid sram_feed -layers {M4 M5}

pdngen

# The platform gives M8 and M9 no resistance, so a drop analysis of this grid
# must first set_layer_rc them (8.4e-3 and 8.9e-3, as the extraction rules).
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $build/pdn.odb
