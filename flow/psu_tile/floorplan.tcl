set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7

# NETLIST
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
source flow/psu_tile/libraries.tcl
read_verilog $build/synth.v
link_design psu_tile

# CELL AREA
# The outline is sized for the scan netlist, so each DFFHQN counts at the
# area of the SDFH flop that replaces it after the floorplan.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc master_area {master} {
    expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}

set synth_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [master_area $master]
    set synth_area [expr {$synth_area + $area}]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} [$master getName] -> size vt]} {
        set area [master_area [$db findMaster SDFHx${size}_ASAP7_75t_$vt]]
    }
    set scan_area [expr {$scan_area + $area}]
}

# OUTLINE
# 68% utilization and a height of 1.5 times the width. The width is a multiple
# of 0.432 um (8 sites, 12 M1 and M3 tracks, 9 M5 tracks) and the height of
# 2.16 um (8 rows, 45 M4 tracks), so that tracks and sites stay aligned when
# the tile is mirrored or stepped at the top.
set utilization 0.68
set aspect 1.5
set core_area [expr {$scan_area / $utilization}]
set width [expr {ceil(sqrt($core_area / $aspect) / 0.432) * 0.432}]
set height [expr {ceil($core_area / $width / 2.16) * 2.16}]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] \
    -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set_routing_layers -signal M2-M5 -clock M2-M5

# TAP CELLS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# PINS
# Every pin sits on M4 at the die edge. Each east pin takes exactly the height
# of its west mate, so the nets between tiles run straight across the channel.
# The clock and scan enable are at mid-height, and scan_in[i] at the middle of
# the i-th eighth, where its chain will be stitched. The chain buses fill the
# other tracks evenly, forward chain above the result chain.
set track_pitch 0.048
set track_offset 0.012
set margin 1.0
set tracks [expr {int(floor(($height - $track_offset) / $track_pitch)) + 1}]
set first_track [expr {int(ceil(($margin - $track_offset) / $track_pitch))}]
set last_track [expr {int(floor(($height - $margin - $track_offset) / $track_pitch))}]

proc track_near {y} {
    expr {int(round(($y - $::track_offset) / $::track_pitch))}
}

proc mate_of {name} {
    foreach {west east} {fwd_in_ fwd_out_ res_in_ res_out_ scan_in scan_out scan_en_in scan_en_out} {
        if {[string first $west $name] == 0} {
            return $east[string range $name [string length $west] end]
        }
    }
    error "no east mate for port $name"
}

set placed [dict create]
set middle [track_near [expr {$height / 2}]]
dict set placed clk $middle
dict set placed scan_en_in [expr {$middle + 2}]

set scan_inputs [lsort -dictionary [lmap port [get_ports scan_in*] {get_name $port}]]
set chains [llength $scan_inputs]
foreach port $scan_inputs {
    regexp {\[(\d+)\]} $port -> index
    set track [track_near [expr {($index + 0.5) * $height / $chains}]]
    while {$track in [dict values $placed]} {
        incr track
    }
    dict set placed $port $track
}

set buses {}
foreach pattern {fwd_in_* res_in_*} {
    foreach port [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]] {
        lappend buses $port
    }
}
set free {}
for {set track $last_track} {$track >= $first_track} {incr track -1} {
    if {$track ni [dict values $placed]} {
        lappend free $track
    }
}
if {[llength $buses] > [llength $free]} {
    error "[llength $buses] chain pins do not fit on [llength $free] free M4 tracks"
}
set step [expr {double([llength $free]) / [llength $buses]}]
set index 0
foreach port $buses {
    dict set placed $port [lindex $free [expr {int(($index + 0.5) * $step)}]]
    incr index
}

set pin_length 0.24
set pin_size [list $pin_length 0.024]
set west_x [expr {$pin_length / 2}]
set east_x [expr {$width - $pin_length / 2}]
set pin_report [open $build/reports/floorplan_pins.txt w]
dict for {port track} $placed {
    set y [expr {$track_offset + $track * $track_pitch}]
    place_pin -pin_name $port -layer M4 -location [list $west_x $y] -pin_size $pin_size
    puts $pin_report [format "%-24s west %8.3f" $port $y]
    if {$port eq "clk"} continue
    set mate [mate_of $port]
    place_pin -pin_name $mate -layer M4 -location [list $east_x $y] -pin_size $pin_size
    puts $pin_report [format "%-24s east %8.3f" $mate $y]
}
close $pin_report

foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        error "port [$bterm getName] has no place on the outline"
    }
}

# REPORT
set report [open $build/reports/floorplan.txt w]
puts $report [format "synthesized cell area  %10.2f um2" $synth_area]
puts $report [format "scan netlist cell area %10.2f um2" $scan_area]
puts $report [format "outline                %6.3f x %6.3f um (%d rows, %d sites)" \
    $width $height [expr {round($height / 0.27)}] [expr {round($width / 0.054)}]]
puts $report [format "aspect                 %10.3f" [expr {$height / $width}]]
puts $report [format "utilization            %10.1f %%" [expr {100 * $scan_area / ($width * $height)}]]
puts $report [format "pins                   %d west, %d east, on %d M4 tracks an edge" \
    [dict size $placed] [expr {[dict size $placed] - 1}] $tracks]
close $report

write_db $build/floorplan.odb
