set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

source flow/psu/corners.tcl
read_db $build/place.odb
read_sdc $::env(FLOW_SDC)
source flow/psu/clear_paths.tcl
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# Clock wires are estimated at M5's 19 ohm/um rather than the platform's
# 51 ohm/um, since the trees run on M4 to M7.
set_wire_rc -clock -layer M5

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    expr {$value / double($::dbu)}
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc iterm_center {iterm} {
    set box [$iterm getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock latencies are judged on global routes, since the placement's
# estimates read the array's trunks about 40 ps slower.
proc estimate_routes {} {
    detailed_placement
    global_route
    estimate_parasitics -global_routing
}

# A buffer of the hand-built trees, placed at a point and driving the given
# input pins. Its own input is left open for the level above.
proc tree_buffer {name master x y loads} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $::block ${name}_out]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    [$inst findITerm Y] connect $net
    return [$inst findITerm A]
}

# SCAN ENABLE TREE
# Placement left scan_en with the buffers of slew repair, strung up to ten
# deep towards the far registers. They are taken out, and a tree is built by
# halving the sinks along the longer side of their spread: leaf buffers drive
# up to 24 sinks, the levels above up to 8 buffers each.
set enable_net [[$block findBTerm scan_en] getNet]
set enable_sinks {}
set old_buffers {}
set pending [list $enable_net]
while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend old_buffers $inst
            lappend pending [[$inst findITerm Y] getNet]
        } else {
            lappend enable_sinks $iterm
        }
    }
}
foreach iterm $enable_sinks {
    $iterm disconnect
    $iterm connect $enable_net
}
foreach inst $old_buffers {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
puts "scan_en: [llength $old_buffers] buffers removed, [llength $enable_sinks] sinks"

proc halve {items size} {
    if {[llength $items] <= $size} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
    set half [expr {[llength $sorted] / 2}]
    concat [halve [lrange $sorted 0 [expr {$half - 1}]] $size] [halve [lrange $sorted $half end] $size]
}

proc centroid {items} {
    set x 0.0
    set y 0.0
    foreach item $items {
        set x [expr {$x + [lindex $item 0]}]
        set y [expr {$y + [lindex $item 1]}]
    }
    list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]
}

set items [lmap iterm $enable_sinks {list {*}[iterm_center $iterm] $iterm}]
set level 0
set cluster_size 24
while {[llength $items] > 1} {
    set next {}
    set index 0
    foreach cluster [halve $items $cluster_size] {
        lassign [centroid $cluster] x y
        set input [tree_buffer scan_en_tree_${level}_$index BUFx6f_ASAP7_75t_R $x $y \
            [lmap item $cluster {lindex $item 2}]]
        $input connect $enable_net
        lappend next [list $x $y $input]
        incr index
    }
    puts "scan_en tree level $level: [llength $next] buffers"
    set items $next
    set cluster_size 8
    incr level
}
detailed_placement

# CLOCK SINKS AT MACROS
# The tiles get their clock from the array trees and the SRAMs from a tap on
# the register tree, both built after the register tree. Their pins are
# taken off the clock net first, so that the tree builder neither balances
# them nor puts them on a macro tree of their own.
set clock_net [[$block findBTerm clk] getNet]
set tiles {}
set srams {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        psu_tile {lappend tiles $inst}
        fakeram_256x128 {lappend srams $inst}
    }
}
set tile_clocks [lmap inst $tiles {$inst findITerm clk}]
set sram_clocks [lmap inst $srams {$inst findITerm clk}]

# The texel capture registers get a branch of their own (see CAPTURE CLOCK),
# so their pins leave the net as well. They are the registers that the texel
# inputs reach through port buffers alone.
proc capture_registers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
            lappend found $inst
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
            lappend found {*}[capture_registers [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}
set capture_insts {}
foreach port [get_ports {tex_valid tex_data* tex_tag*}] {
    lappend capture_insts {*}[capture_registers [[$block findBTerm [get_name $port]] getNet]]
}
set capture_insts [lsort -unique $capture_insts]
set capture_clocks [lmap inst $capture_insts {$inst findITerm CLK}]
puts "texel capture registers: [llength $capture_clocks]"

foreach iterm [concat $tile_clocks $sram_clocks $capture_clocks] {
    $iterm disconnect
}

# REGISTER TREES
# SLVT buffers take a level out of the tree and about 70 ps out of its
# latency at SS, which shrinks the OCV on the unshared clock paths.
set tree_buffers [lmap size {4 6f 8 12f 16f} {string cat BUFx $size _ASAP7_75t_SL}]
clock_tree_synthesis -max_skew 20 -buf_list $tree_buffers -root_buf BUFx16f_ASAP7_75t_SL
set_propagated_clock [all_clocks]

# SPARE FLOPS
# Held from sizing and removal once they are sinks of the tree.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_g* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
        $inst setDoNotTouch 1
    }
}
set register_roots [$clock_net getITerms]

# ARRAY TREES
# Each row of tiles gets a balanced tree in the band beside it. A leaf buffer
# stands at the band's inner edge over the channel next to each tile's clock
# pin (west of the tile in the upper row, east of it in the mirrored lower
# row), so each drives the same short wire down its channel. The buffers
# above stand in the middle of the band at the midpoints of the pairs below
# them. Both rows hang from a split point west of the array, placed so that
# the two trunks are equally long, with a repeater at least every 100 um. The
# register tree is fed from the same point, so only the branches below it
# are unshared.
set tree_cell BUFx16f_ASAP7_75t_SL
set repeater_step 100.0
set die [$block getDieArea]
set die_top [microns [$die yMax]]
set array_buffers {}

proc array_buffer {name x y loads} {
    set input [tree_buffer $name $::tree_cell $x $y $loads]
    set inst [$input getInst]
    [[$inst findITerm Y] getNet] setSigType CLOCK
    lappend ::array_buffers $inst
    return $input
}

proc h_tree {prefix nodes} {
    set level 0
    while {[llength $nodes] > 1} {
        set next {}
        foreach {west east} [lsort -real -index 0 $nodes] {
            set x [expr {([lindex $west 0] + [lindex $east 0]) / 2}]
            set y [lindex $west 1]
            set input [array_buffer ${prefix}_${level}_[llength $next] $x $y \
                [concat [lindex $west 2] [lindex $east 2]]]
            lappend next [list $x $y [list $input]]
        }
        set nodes $next
        incr level
    }
    return [lindex $nodes 0]
}

# Repeaters along a path of corner points, with the given input at the
# path's end: one every repeater step, counted from the path's start, and one
# at the start itself where asked. Returns the input of the first one.
proc trunk {prefix points load {at_start 0}} {
    set length 0.0
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    }
    set stages [expr {int(ceil($length / $::repeater_step))}]
    set step [expr {$length / $stages}]
    for {set stage [expr {$stages - 1}]} {$stage >= ($at_start ? 0 : 1)} {incr stage -1} {
        set along [expr {$stage * $step}]
        foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
            set span [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
            if {$along <= $span} break
            set along [expr {$along - $span}]
        }
        set share [expr {$span > 0 ? $along / $span : 0}]
        set x [expr {[lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0])}]
        set y [expr {[lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1])}]
        set load [array_buffer ${prefix}_$stage $x $y [list $load]]
    }
    return $load
}

set rows {}
foreach inst $tiles iterm $tile_clocks {
    dict lappend rows [lindex [$inst getLocation] 1] [list $inst $iterm]
}
set row_ys [lsort -integer [dict keys $rows]]
set tile_width [microns [[[lindex $tiles 0] getMaster] getWidth]]
set tile_height [microns [[[lindex $tiles 0] getMaster] getHeight]]
set roots {}
foreach row_y $row_ys side {south north} {
    set members [lsort -integer -index 0 [lmap entry [dict get $rows $row_y] {
        list [lindex [[lindex $entry 0] getLocation] 0] {*}$entry
    }]]
    set pitch [microns [expr {[lindex $members 1 0] - [lindex $members 0 0]}]]
    set channel [expr {$pitch - $tile_width}]
    if {$side eq "north"} {
        set band_y [expr {([microns $row_y] + $tile_height + $die_top) / 2}]
    } else {
        set band_y [expr {[microns $row_y] / 2}]
    }
    set edge_y [expr {$side eq "north" ? [microns $row_y] + $tile_height + 0.5 : [microns $row_y] - 0.5}]
    set leaves {}
    foreach member $members {
        lassign $member tile_x inst iterm
        lassign [iterm_center $iterm] pin_x pin_y
        set toward [expr {$pin_x < [microns $tile_x] + $tile_width / 2 ? -1 : 1}]
        set x [expr {$pin_x + $toward * $channel / 2}]
        set input [array_buffer clk_${side}_leaf_[llength $leaves] $x $edge_y [list $iterm]]
        lappend leaves [list $x $band_y [list $input]]
    }
    dict set roots $side [h_tree clk_$side $leaves]
}

set split_x Inf
foreach name {launch link} {
    set box [lindex [[$block findRegion $name] getBoundaries] 0]
    set split_x [expr {min($split_x, [microns [$box xMin]] - 1.5)}]
}
lassign [dict get $roots north] north_x north_y north_input
lassign [dict get $roots south] south_x south_y south_input
set split_y [expr {($north_y + $south_y + abs($north_x - $split_x) - abs($south_x - $split_x)) / 2}]
set north_trunk [trunk clk_north_trunk [list [list $split_x $split_y] [list $split_x $north_y] \
    [list $north_x $north_y]] $north_input]
set south_trunk [trunk clk_south_trunk [list [list $split_x $split_y] [list $split_x $south_y] \
    [list $south_x $south_y]] $south_input]
set split_input [array_buffer clk_array_split $split_x $split_y [list $north_trunk $south_trunk]]

set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y [microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set feed_input [trunk clk_feed [list [list $port_x $port_y] [list $split_x $port_y] \
    [list $split_x $split_y]] $split_input 1]
set branch_net [$split_input getNet]
foreach iterm $register_roots {
    $iterm disconnect
    $iterm connect $branch_net
}
$feed_input connect $clock_net
estimate_routes
puts "array tree: [llength $array_buffers] buffers, split at [format {%.2f %.2f} $split_x $split_y]"

# LATENCY OF THE TILES' REGISTERS
# The tile's timing view gives the delay from its clock pin to its registers
# as a max_clock_tree_path arc, tabled over the slew at the pin.
proc tile_latency {path slew} {
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} \
            $text -> template values]
        || ![regexp [string map [list @ $template] {lu_table_template\(@\)\s*\{[^\}]*index_1\("([^"]+)"\)}] \
            $text -> index]} {
        error "no clock tree latency in $path"
    }
    set slews [split $index ,]
    set delays [split $values ,]
    for {set i 1} {$i < [llength $slews] - 1 && $slew > [lindex $slews $i]} {incr i} {}
    set low [lindex $slews [expr {$i - 1}]]
    set high [lindex $slews $i]
    set share [expr {($slew - $low) / ($high - $low)}]
    expr {[lindex $delays [expr {$i - 1}]] + $share * ([lindex $delays $i] - [lindex $delays [expr {$i - 1}]])}
}

proc late_arrival {iterm} {
    get_property [get_pins [pin_name $iterm]] arrival_max_rise
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set top_clocks {}
foreach cell [get_cells [all_registers -clock clk -cells -edge_triggered]] {
    set inst [$block findInst [get_name $cell]]
    if {[string match SDFH* [[$inst getMaster] getName]] && [lsearch -exact $capture_insts $inst] < 0} {
        lappend top_clocks [$inst findITerm CLK]
    }
}

proc tile_register_arrival {} {
    set arrivals {}
    foreach iterm $::tile_clocks {
        set pin [get_pins [pin_name $iterm]]
        lappend arrivals [expr {[get_property $pin arrival_max_rise] \
            + [tile_latency $::env(TILE_VIEWS)/psu_tile_ss.lib [get_property $pin slew_max_rise]]}]
    }
    mean $arrivals
}

# BALANCE
# The register tree is delayed until its registers are clocked within 60 ps
# ahead of the tiles' registers, never after them. A delay buffer moves the
# register tree by 35 to 90 ps, so an exact match would often take a delay on
# the array side as well, which lengthens every clock path. At 667 ps each ps
# of latency costs 0.1 ps of OCV on every port path and every path of the
# control logic, while the hops at the chain ends, which see this offset,
# keep over 100 ps of setup slack (speed-grade-1). The delay buffers stand
# along the way from the split to the register tree's root. Should the tiles
# be the earlier ones, the array side is delayed at the split instead.
set register_root [lindex $register_roots 0]
set root_location [[$register_root getInst] getLocation]
set root_x [microns [lindex $root_location 0]]
set root_y [microns [lindex $root_location 1]]
set delay_cell BUFx4_ASAP7_75t_R
set delay_spacing 8.0
set delay_buffers {}

set delay_step 0.0
set register_lead 60.0

proc balance_registers {} {
    global delay_buffers delay_step
    while {1} {
        set tiles_at [tile_register_arrival]
        set top_at [mean [lmap iterm $::top_clocks {late_arrival $iterm}]]
        set gap [expr {$tiles_at - $top_at}]
        if {[info exists last_gap]} {
            set delay_step [expr {abs($last_gap - $gap)}]
        }
        puts [format "balance: tiles' registers at %.1f ps, control registers at %.1f ps" $tiles_at $top_at]
        if {($gap >= -4.0 && $gap <= $::register_lead) || [llength $delay_buffers] >= 40} {
            return $top_at
        }

        add_delay_buffer $gap
        set last_gap $gap
    }
}

proc add_delay_buffer {gap} {
    global delay_buffers split_input split_x split_y root_x root_y register_root
    set count [llength $delay_buffers]
    if {$gap > 0} {
        set load $register_root
        set along [expr {min(1.0, $count * $::delay_spacing / hypot($root_x - $split_x, $root_y - $split_y))}]
        set x [expr {$split_x + $along * ($root_x - $split_x)}]
        set y [expr {$split_y + $along * ($root_y - $split_y)}]
    } else {
        set load $split_input
        set x [expr {$split_x - 2.0}]
        set y [expr {$split_y - 1.0 - $count * 0.5}]
    }
    lappend delay_buffers [insert_buffer -buffer_cell $::delay_cell -load_pins [get_pins [pin_name $load]] \
        -location [list $x $y] -buffer_name clk_delay -net_name clk_delay_out]
    estimate_routes
}
balance_registers

# TRIM
# The tiles' registers spread over about 10 ps and the texel capture
# registers lead the others by about 50 ps, so an offset of up to 60 ps would
# take the skew across the array past its 120 ps. The last delay buffer's
# cell therefore trims the offset to the cell that brings the registers
# nearest to 15 ps ahead of the tiles' within the window. Where that leaves
# them more than 25 ps ahead, one more delay buffer is added and trimmed in
# the same way, and kept only if it brings them nearer. Extraction puts
# them about 20 ps further ahead than these estimates.
set register_aim 15.0
set trim_cells {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R
    BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_SL}

proc control_register_arrival {} {
    mean [lmap iterm $::top_clocks {late_arrival $iterm}]
}

proc register_gap {} {
    expr {[tile_register_arrival] - [control_register_arrival]}
}

proc trim_cell {inst} {
    set trims {}
    foreach master $::trim_cells {
        $inst swapMaster [$::db findMaster $master]
        estimate_routes
        set gap [register_gap]
        puts [format "trim: %s as %s, control registers %.1f ps ahead of the tiles'" [$inst getName] $master $gap]
        if {$gap >= -4.0 && $gap <= $::register_lead} {
            lappend trims [list [expr {abs($gap - $::register_aim)}] $master $gap]
        }
    }
    if {[llength $trims] == 0} {
        return {}
    }
    lassign [lindex [lsort -real -index 0 $trims] 0] error master gap
    $inst swapMaster [$::db findMaster $master]
    estimate_routes
    return $gap
}

proc remove_delay_buffer {inst} {
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input_net
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
}

proc trim_registers {} {
    global delay_buffers
    if {[llength $delay_buffers] > 0} {
        set inst [$::block findInst [get_name [lindex $delay_buffers end]]]
        set master [[$inst getMaster] getName]
        set gap [trim_cell $inst]
        if {$gap eq {}} {
            $inst swapMaster [$::db findMaster $master]
            estimate_routes
            set gap [register_gap]
        }
        while {$gap > $::register_aim + 10.0 && [llength $delay_buffers] < 40} {
            add_delay_buffer $gap
            set inst [$::block findInst [get_name [lindex $delay_buffers end]]]
            set trimmed [trim_cell $inst]
            if {$trimmed eq {} || abs($trimmed - $::register_aim) >= abs($gap - $::register_aim)} {
                remove_delay_buffer $inst
                set delay_buffers [lrange $delay_buffers 0 end-1]
                estimate_routes
                break
            }
            set gap $trimmed
        }
    }
    set top_at [control_register_arrival]
    puts [format "trim: %d delay buffers, tiles' registers at %.1f ps, control registers at %.1f ps" \
        [llength $delay_buffers] [tile_register_arrival] $top_at]
    return $top_at
}
set top_at [trim_registers]

# SRAM CLOCK
# The SRAMs need 50 ps of hold on every input. They are clocked from the
# register tree at the net whose arrival leaves the SRAM clock pins about
# 80 ps ahead of the registers at SS, which keeps about 50 ps ahead at FF.
# Of the nets within 8 ps of that, the one driven nearest to the SRAMs is
# taken. Two buffers carry it: one beside that net's driver, so that the net
# gets no long wire, and one in the pin channel nearest to the SRAM clock
# pins, in that channel's fence, which drives the pins. Their delay is
# estimated first, and the choice is made again with the delay they show.
# The search starts at the clock port and passes the feed trunk: a delay that
# the balance puts in front of the array split leaves the split's input net
# with no path to the register tree.
proc is_array_tree {inst} {
    expr {[lsearch -exact $::array_buffers $inst] >= 0 && ![string match clk_feed_* [$inst getName]]}
}
set sram_lead 80.0
set tap_delay 70.0
set sram_x [mean [lmap iterm $sram_clocks {lindex [iterm_center $iterm] 0}]]
set sram_y [mean [lmap iterm $sram_clocks {lindex [iterm_center $iterm] 1}]]
set nearest {}
foreach region [$block getRegions] {
    if {![string match pin_channel_* [$region getName]]} continue
    set box [lindex [$region getBoundaries] 0]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [expr {min(max($sram_y, [microns [$box yMin]] + 1.0), [microns [$box yMax]] - 1.0)}]
    set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
    if {$nearest eq {} || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $x $y [lindex [$region getGroups] 0]]
    }
}
lassign $nearest distance sram_x sram_y tap_group
set sram_tap [tree_buffer clk_sram_tap BUFx16f_ASAP7_75t_SL $sram_x $sram_y $sram_clocks]
$tap_group addInst [$sram_tap getInst]
set sram_feed [tree_buffer clk_sram_feed BUFx16f_ASAP7_75t_SL $sram_x $sram_y [list $sram_tap]]
foreach iterm [list $sram_tap $sram_feed] {
    [[[$iterm getInst] findITerm Y] getNet] setSigType CLOCK
}
foreach pass {1 2 3} {
    set wanted [expr {$top_at - $sram_lead - $tap_delay}]
    set best {}
    set pending [list $clock_net]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            set arrival [late_arrival $driver]
            lassign [iterm_center $driver] x y
            set error [expr {abs($arrival - $wanted)}]
            set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
            set score [expr {$error <= 8.0 ? $distance : 1000.0 + $error}]
            if {$best eq {} || $score < [lindex $best 0]} {
                set best [list $score $net $arrival $x $y]
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [is_array_tree $inst] || $iterm eq $sram_feed} continue
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    lassign $best score tap_net tap_arrival x y
    $sram_feed disconnect
    $sram_feed connect $tap_net
    [$sram_feed getInst] setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    estimate_routes
    set sram_arrivals [lmap iterm $sram_clocks {late_arrival $iterm}]
    set tap_delay [expr {[tcl::mathfunc::max {*}$sram_arrivals] - [late_arrival [$tap_net getFirstOutput]]}]
    puts [format "SRAM clock from %s at %.1f ps, pins at %s ps" [$tap_net getName] $tap_arrival \
        [lmap arrival $sram_arrivals {format %.1f $arrival}]]
}

# CAPTURE CLOCK
# The texel inputs have a 0 ps minimum delay from the mean clock arrival, and
# the 5% derates act on the whole latency of both the reference and the
# capture clock, so a capture register clocked at the mean needs about 35 ps
# of delay cells on every input at FF. These registers are clocked ahead of
# the mean instead, by the lead that the specification derives (Port budgets,
# texel capture window): 60 ps at SS on these estimates, about 50 ps after
# extraction. Their tree is built by halving the sinks into leaves of up to
# 16 and upper levels of up to 8, and hangs from the register tree's net
# whose arrival gives that lead, taken as for the SRAMs.
set capture_lead 60.0
set capture_buffers {}
set items [lmap iterm $capture_clocks {list {*}[iterm_center $iterm] $iterm}]
set level 0
set cluster_size 16
while {[llength $items] > 1} {
    set next {}
    foreach cluster [halve $items $cluster_size] {
        lassign [centroid $cluster] x y
        set input [tree_buffer clk_capture_${level}_[llength $next] BUFx6f_ASAP7_75t_SL $x $y \
            [lmap item $cluster {lindex $item 2}]]
        [[[$input getInst] findITerm Y] getNet] setSigType CLOCK
        lappend capture_buffers [$input getInst]
        lappend next [list $x $y $input]
    }
    set items $next
    set cluster_size 8
    incr level
}
set capture_root [lindex $items 0 2]
puts "capture tree: [llength $capture_buffers] buffers in $level levels"

# A feed buffer beside the tapped net's driver carries the branch, so that
# the tapped net gets no long wire and the register tree keeps its balance.
set capture_feed [tree_buffer clk_capture_feed BUFx16f_ASAP7_75t_SL 0 0 [list $capture_root]]
[[[$capture_feed getInst] findITerm Y] getNet] setSigType CLOCK
lappend capture_buffers [$capture_feed getInst]

set capture_delay 100.0
proc tap_capture {} {
    global top_at capture_lead capture_delay capture_feed capture_clocks clock_net sram_feed dbu
    set wanted [expr {$top_at - $capture_lead - $capture_delay}]
    set best {}
    set pending [list $clock_net]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            set error [expr {abs([late_arrival $driver] - $wanted)}]
            if {$best eq {} || $error < [lindex $best 0]} {
                set best [list $error $net [late_arrival $driver] {*}[iterm_center $driver]]
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [is_array_tree $inst]
                || $iterm eq $sram_feed || $iterm eq $capture_feed} continue
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    lassign $best error tap_net tap_arrival x y
    $capture_feed disconnect
    $capture_feed connect $tap_net
    [$capture_feed getInst] setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]

    # The tapped nets lie 35 to 90 ps apart, so the feed buffer's own delay
    # trims the lead: of the feed cells, the one that brings the lead nearest
    # to its aim is kept.
    set trims {}
    foreach master {BUFx16f_ASAP7_75t_SL BUFx6f_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_R} {
        [$capture_feed getInst] swapMaster [[ord::get_db] findMaster $master]
        estimate_routes
        set lead [expr {$top_at - [mean [lmap iterm $capture_clocks {late_arrival $iterm}]]}]
        lappend trims [list [expr {abs($lead - $capture_lead)}] $master $lead]
    }
    lassign [lindex [lsort -real -index 0 $trims] 0] error master lead
    [$capture_feed getInst] swapMaster [[ord::get_db] findMaster $master]
    puts [format "capture feed %s, lead %.1f ps" $master $lead]
    estimate_routes
    set capture_arrivals [lmap iterm $capture_clocks {late_arrival $iterm}]
    set capture_delay [expr {[mean $capture_arrivals] - [late_arrival [$tap_net getFirstOutput]]}]
    puts [format "capture clock from %s at %.1f ps, registers at %.1f to %.1f ps, mean %.1f ps, control registers at %.1f ps" \
        [$tap_net getName] $tap_arrival [tcl::mathfunc::min {*}$capture_arrivals] \
        [tcl::mathfunc::max {*}$capture_arrivals] [mean $capture_arrivals] $top_at]
}
foreach pass {1 2 3} {
    tap_capture
}

# The taps load the nets that they hang from, so the register tree is
# balanced once more, and the capture branch is moved to the net that gives
# its lead against the balanced registers.
balance_registers
set top_at [trim_registers]
tap_capture

# The trees keep their cells from here on, so that repair cannot undo the
# balance. The hand-built cells also keep their places.
set kept [concat $array_buffers [lmap name $delay_buffers {$block findInst [get_name $name]}] \
    [$sram_tap getInst] [$sram_feed getInst] $capture_buffers]
foreach inst $kept {
    $inst setPlacementStatus FIRM
}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        [$driver getInst] setDoNotTouch 1
        $net setDoNotTouch 1
    }
}

# PORT BUDGETS
# Read again with the trees in place, so that the port delays count from the
# mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source flow/psu/clear_paths.tcl

# REPAIR
# Both corners are loaded, so hold is repaired at SS and FF together.
#
# The port budgets count from the mean clock arrival, so every port path
# carries the 5% OCV of the whole clock latency, which the tiles set at about
# 450 ps at SS. The texel capture registers' lead covers that on their
# inputs. Hold is repaired with SLVT buffers alone, which slow down least
# between FF and SS (the HB delay cells, which the platform bars anyway, 2.6
# times and RVT buffers 2.3 times), with a margin of 5 ps.
#
# The nets between tiles cross their channels as bare wires, since the
# channels hold no cells, so repair leaves them alone.
foreach net [$block getNets] {
    set tile_pins 0
    set other_pins [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "psu_tile"} {
            incr tile_pins
        } else {
            incr other_pins
        }
    }
    if {$tile_pins >= 2 && $other_pins == 0} {
        $net setDoNotTouch 1
    }
}
#
# Chains 0 to 7 of scan_in go straight into tile 0, and the flow's
# constraints give them the seed port's budget on top of the tile's own input
# budget, which they cannot meet (they carry data in shift alone). Repair
# closes every other end instead of stopping at them. The router's options
# for that and for the last setup pass are hooks of the tool notes.
source tools/layout_hooks.tcl
close_reachable_ends
estimate_routes
repair_design
repair_timing -setup -setup_margin 10
set_dont_use {*_ASAP7_75t_R *_ASAP7_75t_L}
repair_timing -hold -hold_margin 5
unset_dont_use {*_ASAP7_75t_R *_ASAP7_75t_L}
set_dont_use $cell_bar
repair_setup_few_cells

source flow/psu/fences.tcl
fence_hold_buffers
detailed_placement
check_placement -verbose

# REPORTS
estimate_routes
report_clock_skew -digits 1 > $build/reports/cts_skew.txt
report_clock_latency -digits 1 >> $build/reports/cts_skew.txt
report_checks -path_delay max -corner ss -slack_max 0 -group_path_count 1000 -format end -digits 1 \
    > $build/reports/cts_failing.txt
foreach corner {ss ff} {
    report_checks -path_delay max -corner $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 \
        > $build/reports/cts_setup_$corner.txt
    report_checks -path_delay min -corner $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 \
        > $build/reports/cts_hold_$corner.txt
}

set report [open $build/reports/cts_clock.txt w]
puts $report "late arrivals at SS (ps)"
foreach iterm $tile_clocks {
    set pin [get_pins [pin_name $iterm]]
    set slew [get_property $pin slew_max_rise]
    puts $report [format "%-28s pin %6.1f  slew %5.1f  registers %6.1f" [[$iterm getInst] getName] \
        [get_property $pin arrival_max_rise] $slew \
        [expr {[get_property $pin arrival_max_rise] + [tile_latency $::env(TILE_VIEWS)/psu_tile_ss.lib $slew]}]]
}
foreach name {launch link} {
    set arrivals {}
    foreach inst [[$block findGroup $name] getInsts] {
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin ne "NULL"} {
            lappend arrivals [late_arrival $clock_pin]
        }
    }
    puts $report [format "%-28s registers %6.1f to %6.1f" "$name registers" \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
set arrivals {}
foreach cell [get_cells [all_registers -clock clk -cells -edge_triggered]] {
    set inst [$block findInst [get_name $cell]]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend arrivals [late_arrival [$inst findITerm CLK]]
    }
}
puts $report [format "%-28s registers %6.1f to %6.1f, mean %6.1f" "control registers" \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean $arrivals]]
foreach iterm $sram_clocks {
    puts $report [format "%-28s pin %6.1f" [[$iterm getInst] getName] [late_arrival $iterm]]
}
set arrivals [lmap iterm $capture_clocks {late_arrival $iterm}]
puts $report [format "%-28s registers %6.1f to %6.1f, mean %6.1f" "texel capture registers" \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean $arrivals]]
close $report

source flow/common/summary.tcl
stage_summary $build/reports/cts_summary.txt {ss ff}

write_db $build/cts.odb
