set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7

# NETLIST
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $::env(TILE_VIEWS)/psu_tile.lef
source flow/psu/libraries.tcl
read_verilog $build/synth.v
link_design psu

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    expr {$value / double($::dbu)}
}

proc snap_up {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}

proc snap_down {value step} {
    expr {floor($value / $step + 1e-9) * $step}
}

# MACROS BY QUERY
# Tiles and SRAMs are found by their masters and ordered by the index of
# their generate block.
proc macro_index {inst} {
    regexp {\[(\d+)\\?\]} [$inst getName] -> index
    return $index
}
set tiles {}
set srams {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        psu_tile {lappend tiles [list [macro_index $inst] $inst]}
        fakeram_256x128 {lappend srams [list [macro_index $inst] $inst]}
    }
}
set tiles [lmap entry [lsort -integer -index 0 $tiles] {lindex $entry 1}]
set srams [lmap entry [lsort -integer -index 0 $srams] {lindex $entry 1}]
if {[llength $tiles] != 16 || [llength $srams] != 3} {
    error "expected 16 tiles and 3 SRAMs, found [llength $tiles] and [llength $srams]"
}
set tile_master [[lindex $tiles 0] getMaster]
set sram_master [[lindex $srams 0] getMaster]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]

# REGISTERS BY CONNECTION
# The registers that face a macro pin or a port, through buffers and
# inverters at most.
proc is_register {inst} {
    regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}

proc is_repeater {inst} {
    regexp {^(INV|BUF)} [[$inst getMaster] getName]
}

proc register_before {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            return [list $inst]
        }
        if {[is_repeater $inst]} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    return [register_before [$input getNet]]
                }
            }
        }
    }
    return {}
}

proc registers_after {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            lappend found $inst
        } elseif {[is_repeater $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend found {*}[registers_after [$output getNet]]
                }
            }
        }
    }
    return $found
}

proc macro_registers {inst direction} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isSpecial] || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
        if {$direction eq "in" && [$iterm isInputSignal]} {
            lappend found {*}[register_before $net]
        } elseif {$direction eq "out" && [$iterm isOutputSignal]} {
            lappend found {*}[registers_after $net]
        }
    }
    lsort -unique $found
}

# CELL AREA
# Standard cells only, each DFFHQN counted at the area of its SDFH twin.
proc master_area {master} {
    expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

proc scan_master {inst} {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} [$master getName] -> size vt]} {
        set master [$::db findMaster SDFHx${size}_ASAP7_75t_$vt]
    }
    return $master
}

set synth_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set synth_area [expr {$synth_area + [master_area [$inst getMaster]]}]
    set scan_area [expr {$scan_area + [master_area [scan_master $inst]]}]
}

# GRID
# Macros sit on a grid of 0.432 um by 2.16 um, the common step of the sites,
# the rows and the M1 to M5 tracks, so that every tile pin lands on an M4
# track in either orientation and mates keep their heights.
set x_step 0.432
set y_step 2.16

# ARRAY
# Two rows of eight tiles. Channels are the widest grid steps within 10 um.
# The bands north and south hold the two row clock trees, and the margin in
# the east carries the chains from the upper row down to the lower one.
set channel [snap_down 10.0 $x_step]

# The two rows stand a whole number of M8 strap pitches apart, so that the
# top's straps cross the tiles of both rows at the same heights, where the
# tile's own drop analysis feeds it. No spacing on the 2.16 um grid is a
# multiple of the 12 um at which that feed was first set, so the row channel
# is the grid step within 10 um that brings the pitch nearest to it.
set strap_target 12.0
set row_channel {}
for {set steps 1} {$steps * $y_step <= 10.0} {incr steps} {
    set spacing [expr {$tile_height + $steps * $y_step}]
    set pitch [expr {$spacing / round($spacing / $strap_target)}]
    if {$row_channel eq {} || abs($pitch - $strap_target) < abs($strap_pitch - $strap_target)} {
        set row_channel [expr {$steps * $y_step}]
        set strap_pitch $pitch
    }
}
set band [snap_up 10.0 $y_step]
set east_margin [snap_up 10.0 $x_step]
set tile_pitch [expr {$tile_width + $channel}]
set array_width [expr {8 * $tile_width + 7 * $channel}]
set array_height [expr {2 * $tile_height + $row_channel}]
set die_height [expr {$array_height + 2 * $band}]
set lower_y $band
set upper_y [expr {$band + $tile_height + $row_channel}]

# SRAM BLOCK
# Three SRAMs side by side under the north edge, each with a halo all round
# and a pin channel on its west side for its read-data register and the hold
# buffers of its inputs. SRAMs step on the x grid, and the rounding goes into
# the pin channels. The launch register to tile 0 sits in the gap between the
# last SRAM and the array.
set halo 1.08
set sram_pitch [snap_up [expr {$sram_width + 2 * $halo + 5.0}] $x_step]
set pin_channel [expr {$sram_pitch - $sram_width - 2 * $halo}]
set launch_gap $channel
set sram_y [snap_down [expr {$die_height - $halo - $sram_height}] $y_step]
set block_width [expr {3 * $sram_pitch}]
set block_height [expr {$die_height - $sram_y + $halo}]

# CONTROL REGION
# Sized for the placed top cells at 62% of the region less the SRAM block.
# Timing-driven placement grows the scan netlist by about 15% at this clock
# (buffers, upsizing and the port buffers, first placed run).
set utilization 0.62
set placement_growth 1.15
set block_area [expr {$block_width * $block_height}]
set cell_area [expr {$scan_area * $placement_growth}]
# The outline is release 1.0's, which every later release keeps for the
# chip's floorplan, so the region keeps its width of 134.352 um as long as
# the grown cells fill it to at most a point over the aim.
set region_width 134.352
set planned [expr {$cell_area / ($region_width * $die_height - $block_area)}]
if {$planned > $utilization + 0.01} {
    error "the control region of the outline would be [format %.1f [expr {100 * $planned}]]% full"
}
set array_x $region_width
set die_width [expr {$array_x + $array_width + $east_margin}]
set first_sram_x [snap_down [expr {$array_x - $launch_gap - $halo - $sram_width - 2 * $sram_pitch}] $x_step]
set block_x [expr {$first_sram_x - $halo - $pin_channel}]
if {$block_x < 20.0} {
    error "the control region leaves only [format %.1f $block_x] um west of the SRAMs"
}

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# ROWS
# Over the array, rows are kept only in the clock bands, so the channels and
# the east margin can hold no cell.
set array_bottom [expr {round($band * $dbu)}]
set array_top [expr {round(($band + $array_height) * $dbu)}]
set array_left [expr {round($array_x * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $array_bottom || [$box yMax] > $array_top} continue
    set site [$row getSite]
    set sites [expr {$array_left / [$site getWidth]}]
    set name [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}

# PINS
# Texel pins fill the upper half of the west edge and seed pins the lower
# half, with the core clock and reset between them. APB and its clock and
# reset sit on the north edge at the west end. The scan inputs and enable
# enter on the north edge above the gap to tile 0, where the tile chains
# start, and the scan outputs leave on the south edge beside tile 15, where
# they end. Pins on the west edge are on M4 and those on the north and south
# edges on M5, each on a track of its own.
set track_offset 0.012
set track_pitch 0.048
set pin_length 0.24
set pin_width 0.024

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
    }
    return $names
}

proc spread_pins {names side from to} {
    set step [expr {($to - $from) / [llength $names]}]
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $step}]
        set track [expr {round(($along - $::track_offset) / $::track_pitch)}]
        set along [expr {$::track_offset + $track * $::track_pitch}]
        switch $side {
            west {
                place_pin -pin_name $name -layer M4 -location [list [expr {$::pin_length / 2}] $along] \
                    -pin_size [list $::pin_length $::pin_width]
            }
            north {
                place_pin -pin_name $name -layer M5 \
                    -location [list $along [expr {$::die_height - $::pin_length / 2}]] \
                    -pin_size [list $::pin_width $::pin_length]
            }
            south {
                place_pin -pin_name $name -layer M5 -location [list $along [expr {$::pin_length / 2}]] \
                    -pin_size [list $::pin_width $::pin_length]
            }
        }
        incr index
    }
}

set middle [expr {$die_height / 2}]
spread_pins [port_names {tex_ready tex_valid tex_tag* tex_data*}] west [expr {$die_height - 1.0}] [expr {$middle + 1.0}]
spread_pins {clk rst_n} west [expr {$middle + 0.5}] [expr {$middle - 0.5}]
spread_pins [port_names {seed_valid seed_ready seed_data*}] west [expr {$middle - 1.0}] 1.0
spread_pins [port_names {pclk presetn apb_*}] north 1.0 [expr {$block_x - 1.0}]
spread_pins [port_names {scan_en scan_in*}] north [expr {$array_x - $launch_gap + 1.0}] [expr {$array_x - 1.0}]
spread_pins [port_names {scan_out*}] south [expr {$array_x - $launch_gap + 1.0}] [expr {$array_x - 1.0}]

foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        error "port [$bterm getName] has no place on the outline"
    }
}

# TILES
# Upper row R0 from west to east (tiles 0 to 7), lower row MY from east to
# west (tiles 8 to 15), so both chains run round the array and every hop
# between neighbours crosses one channel at the height of its pins.
set report [open $build/reports/floorplan_macros.txt w]
foreach inst $tiles {
    set index [macro_index $inst]
    if {$index < 8} {
        set column $index
        set y $upper_y
        set orient R0
    } else {
        set column [expr {15 - $index}]
        set y $lower_y
        set orient MY
    }
    set x [expr {$array_x + $column * $tile_pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts $report [format "%-24s %-3s %9.3f %9.3f" [$inst getName] $orient $x $y]
}

# SRAMS
foreach inst $srams index {0 1 2} {
    set x [expr {$first_sram_x + $index * $sram_pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    puts $report [format "%-24s %-3s %9.3f %9.3f" [$inst getName] R0 $x $sram_y]
}
close $report

# KEEP-OUTS
# The array's channels and east margin carry wires only. The clock bands are
# kept free of logic but stay open to the tree's buffers. Around each SRAM a
# halo is kept empty, and its pin channel takes only its read-data register
# (a fence) and, later, the hold buffers of its inputs.
for {set column 1} {$column < 8} {incr column} {
    set x [expr {$array_x + $column * $tile_pitch - $channel}]
    foreach y [list $lower_y $upper_y] {
        create_blockage -region [list $x $y [expr {$x + $channel}] [expr {$y + $tile_height}]]
    }
}
set array_east [expr {$array_x + $array_width}]
create_blockage -region [list $array_x [expr {$lower_y + $tile_height}] $array_east $upper_y]
create_blockage -region [list $array_east $band $die_width [expr {$die_height - $band}]]
create_blockage -soft -region [list $array_x 0 $die_width $band]
create_blockage -soft -region [list $array_x [expr {$die_height - $band}] $die_width $die_height]

foreach inst $srams index {0 1 2} {
    set sram_x [expr {$first_sram_x + $index * $sram_pitch}]
    set sram_east [expr {$sram_x + $sram_width}]
    set sram_top [expr {$sram_y + $sram_height}]
    set channel_x [expr {$sram_x - $halo - $pin_channel}]
    set left [expr {$sram_x - $halo}]
    set right [expr {$sram_east + $halo}]
    set bottom [expr {$sram_y - $halo}]
    set top [expr {$sram_top + $halo}]
    create_blockage -region [list $left $bottom $right $sram_y]
    create_blockage -region [list $left $sram_top $right $top]
    create_blockage -region [list $left $sram_y $sram_x $sram_top]
    create_blockage -region [list $sram_east $sram_y $right $sram_top]

    set region [odb::dbRegion_create $block pin_channel_$index]
    odb::dbBox_create $region [expr {round($channel_x * $dbu)}] [expr {round($sram_y * $dbu)}] \
        [expr {round(($sram_x - $halo) * $dbu)}] [expr {round($sram_top * $dbu)}]
    $region setRegionType EXCLUSIVE
    set group [odb::dbGroup_create $region read_register_$index]
    foreach flop [macro_registers $inst out] {
        $group addInst $flop
    }
}

# GUIDES
# Registers at the ends of the hops that leave the control region are fenced
# beside them: the launch register by tile 0, the link register by tile 15,
# and the texel capture and seed output registers at their pins, where the
# port budgets leave no time for a wire across the region. All other logic is
# left to the placer, which follows these ends. A fence on the tag queue was
# tried and cost the engine more than it saved.
#
# A fence is closed to every cell outside its group, port and repair buffers
# included. Each is sized for its registers at 70%, plus a column for resizing
# and the row's end cap, and their logic stays free around it. Placement adds
# the port buffers to the fence that holds their pin, and the clock tree and
# routing stages add the hold buffers of the port paths, so the pin fences
# are 2.5 um wider.
proc port_registers {patterns} {
    set found {}
    foreach name [port_names $patterns] {
        set net [[$::block findBTerm $name] getNet]
        if {$net ne "NULL"} {
            lappend found {*}[register_before $net] {*}[registers_after $net]
        }
    }
    lsort -unique $found
}

proc fence_width {registers height} {
    set widest 0.0
    foreach inst $registers {
        set widest [expr {max($widest, [microns [[scan_master $inst] getWidth]])}]
    }
    set columns [expr {ceil([llength $registers] / (0.7 * floor($height / 0.27))) + 1}]
    set endcap [microns [[$::db findMaster TAPCELL_ASAP7_75t_R] getWidth]]
    snap_up [expr {$columns * $widest + $endcap}] 0.054
}

proc guide {name box registers} {
    set region [odb::dbRegion_create $::block $name]
    odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $::dbu)}}]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    foreach inst $registers {
        $group addInst $inst
    }
    puts $::guide_report [format "%-12s %5d registers in %s" $name [llength $registers] \
        [lmap value $box {format %.3f $value}]]
}

set guide_report [open $build/reports/floorplan_guides.txt w]
set fence_east [expr {$array_x - $halo}]

set launch [macro_registers [lindex $tiles 0] in]
set width [fence_width $launch $tile_height]
guide launch [list [expr {$fence_east - $width}] $upper_y $fence_east [expr {$upper_y + $tile_height}]] $launch

set link [macro_registers [lindex $tiles 15] out]
set width [fence_width $link $tile_height]
guide link [list [expr {$fence_east - $width}] $lower_y $fence_east [expr {$lower_y + $tile_height}]] $link

set half [expr {$middle - 1.0}]
set texel [port_registers {tex_valid tex_tag* tex_data*}]
set width [expr {[fence_width $texel $half] + 2.5}]
guide texel [list 0 [expr {$middle + 1.0}] $width $die_height] $texel

set seed [port_registers {seed_valid seed_data*}]
set width [expr {[fence_width $seed $half] + 2.5}]
guide seed [list 0 0 $width $half] $seed

close $guide_report

# TAP CELLS
# Rows are cut under the halos, so no tap lands in them and no rail runs along
# a macro's edge.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo

# REPORT
set report [open $build/reports/floorplan.txt w]
puts $report [format "synthesized cell area   %9.1f um2" $synth_area]
puts $report [format "scan netlist cell area  %9.1f um2" $scan_area]
puts $report [format "die                     %7.3f x %7.3f um" $die_width $die_height]
puts $report [format "tile                    %7.3f x %7.3f um" $tile_width $tile_height]
puts $report [format "array                   %7.3f x %7.3f um at x %.3f, channels %.3f and %.3f um" \
    $array_width $array_height $array_x $channel $row_channel]
puts $report [format "M8 strap pitch          %7.3f um, rows %.3f um apart" $strap_pitch \
    [expr {$upper_y - $lower_y}]]
puts $report [format "control region          %7.3f x %7.3f um" $region_width $die_height]
puts $report [format "SRAM block              %7.3f x %7.3f um at x %.3f, pin channels %.3f um, halo %.2f um" \
    $block_width $block_height $block_x $pin_channel $halo]
puts $report [format "utilization             %9.1f %% (scan netlist), %.1f %% with placement growth" \
    [expr {100 * $scan_area / ($region_width * $die_height - $block_area)}] \
    [expr {100 * $cell_area / ($region_width * $die_height - $block_area)}]]
close $report

write_db $build/floorplan.odb
