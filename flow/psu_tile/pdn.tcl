set build $::env(BUILD_DIR)
read_db $build/scan.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
# M1 rails and M2 rails over them, fed by M5 straps that are the tile's supply
# pins. The top's M8 straps drop onto the M5 straps through via stacks, so the
# tile is fed at points L apart along each strap. The placed tile draws about
# 14 mW at TT with its inputs toggling once in ten cycles (20 mA at 0.7 V,
# J = 10 uA/um2 over its 1,960 um2). Between two
# feeds the straps drop J L^2 rho / (8 d), with rho = 0.46 ohm/sq on M5 and d
# the share of the width that each net's straps take. The rails between two
# straps drop J (0.54 um) R p^2 / 8, with M1 and M2 in parallel at 28 ohm/um.
# Straps 0.408 um wide (a width that M5 allows) at a pitch of 5.184 um
# (d = 7.9%, about a fifth of the M5 tracks for both nets) drop 1.1 mV at
# L = 12 um and the rails
# 0.5 mV, half of the tile's 3.5 mV (0.5% of 0.7 V). The top's M8 straps must
# therefore cross the tile 12 um apart or closer.
set strap_width 0.408
set strap_spacing 0.168
set strap_pitch 5.184
set strap_offset [expr {($strap_pitch - 2 * $strap_width - $strap_spacing) / 2}]

define_pdn_grid -name tile -voltage_domains CORE -pins M5
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $build/pdn.odb
