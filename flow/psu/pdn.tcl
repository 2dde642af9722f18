set build $::env(BUILD_DIR)
read_db $build/scan.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M8 STRAPS
# The tile's drop analysis is fed where the top's M8 straps cross it: VDD
# 3 um above the tile's lower edge and then every pitch, VSS half a pitch
# above each VDD strap. The floorplan sets the rows a whole number of pitches
# apart, so both rows see the same heights. The pitch is read back from the
# placed tiles, and the straps are laid from the die's lower edge, so the
# first VDD strap lies a whole number of pitches below the lower row's.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "psu_tile"} {
        lappend rows [expr {[lindex [$inst getLocation] 1] / double($dbu)}]
    }
}
set rows [lsort -real -unique $rows]
if {[llength $rows] != 2} {
    error "expected the tiles in two rows, found rows at $rows"
}
set spacing [expr {[lindex $rows 1] - [lindex $rows 0]}]
set m8_pitch [expr {$spacing / round($spacing / 12.0)}]
set m8_width 1.6
set vdd_landing 3.0
set m8_offset [expr {fmod([lindex $rows 0] + $vdd_landing, $m8_pitch)}]
set m8_spacing [expr {$m8_pitch / 2 - $m8_width}]

# CORE GRID
# M1 and M2 rails under the rows, picked up by M5 straps in the control
# region. M8 and M9 carry the mesh over the whole die and are the top's supply
# pins, where the bumps feed it. Vias through V6 keep a pitch of 78 nm, and
# through V8 of 114 nm, because the generated arrays are tighter than the
# spacing rules. A stack from M5 to M8 is held to seven rows of cuts (0.52 um),
# because its M6 landing takes the height of the array and M6 may be at most
# 0.64 um wide. Full arrays also put one more V7 row than V6 rows under
# an M8 strap, and the outer V7 cuts then overhang the M7 landing.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.264 -pitch 2.592 -offset 0.6
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset \
    -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 10.8 -pitch 24.8 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows 7
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# TILES
# A tile keeps its supplies on its M5 straps. The top's M8 straps drop onto
# them through via stacks wherever they cross, held to seven rows as above.
define_pdn_grid -name tile_feed -macro -cells psu_tile -voltage_domains CORE
add_pdn_connect -grid tile_feed -layers {M5 M8} -cut_pitch 0.078 -max_rows 7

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

# BUMPS
# The bumps stand in rows 19.6 um apart across the die, VDD and VSS in turn,
# with the middle row VDD. In a row they are 49.6 um apart, two M9 strap
# pitches, over every second strap of their own net, and the VSS rows are
# offset by half a strap pitch, so neighbouring pads keep 7 um apart. Each
# net is then fed every 49.6 um along a row and every 39.2 um across them.
# A pad is 16 um wide, and the feed points for the drop analysis are spread
# along the strap under it. The sign-off configuration takes them from this
# report.
set bump_pitch [expr {2 * 24.8}]
set row_pitch 19.6
set bump_size 16.0
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set strap_x {}
foreach net {VDD VSS} {
    set centers {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend centers [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        }
    }
    dict set strap_x $net [lsort -real -unique $centers]
}
set rows [expr {int(($die_height - $bump_size) / $row_pitch) / 2}]
set report [open $build/reports/supply_bumps.txt w]
foreach net {VDD VSS} phase {0 1} {
    set ys {}
    for {set row [expr {-$rows}]} {$row <= $rows} {incr row} {
        if {abs($row) % 2 == $phase} {
            lappend ys [expr {$die_height / 2 + $row * $row_pitch}]
        }
    }
    set points {}
    set bumps 0
    foreach x [dict get $strap_x $net] index [lsearch -all [dict get $strap_x $net] *] {
        if {$index % 2 != $phase || $x - $bump_size / 2 < 0 || $x + $bump_size / 2 > $die_width} continue
        foreach y $ys {
            incr bumps
            foreach step {-2 -1 0 1 2} {
                lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $step * $bump_size / 4}]]
            }
        }
    }
    puts $report "# $net: $bumps bumps in rows at [lmap y $ys {format %.2f $y}] um"
    puts $report "sources.$net = \[\n    [join $points ",\n    "],\n\]"
}
close $report

write_db $build/pdn.odb
