# Spare groups for a later metal-only change. The level's script sets level,
# build and the plan file, and reads the globally placed database.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# GROUP MIX
# Each row of a group starts with its tie cell, which holds every input of
# that row low.
set mix {0 {} 1 {}}
foreach line [split [read [set channel [open flow/common/spare_group.txt]]] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign $line row master count
    if {[$db findMaster $master] eq "NULL"} {
        error "spare group: no master $master"
    }
    dict lappend mix $row [list $master $count]
}
close $channel

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_width {}
foreach row {0 1} {
    set width 0
    foreach entry [dict get $mix $row] {
        lassign $entry master count
        incr width [expr {$count * [[$db findMaster $master] getWidth]}]
    }
    lappend row_width $width
}
set group_width [tcl::mathfunc::max {*}$row_width]

# PLAN
set units {}
foreach line [split [read [set channel [open $plan]]] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    lappend units $line
}
close $channel

proc plain_name {inst} {
    string map {\\ ""} [$inst getName]
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc unit_registers {block pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm QN] eq "NULL"} continue
        set name [plain_name $inst]
        if {[string match spare_* $name] || ![string match $pattern $name]} continue
        lappend found $inst
    }
    return $found
}

# SITES
# The groups of a unit sit at the centres of its registers' clusters, found
# by k-means from seeds spread along the unit's longer side.
proc cluster_centres {points count} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
                    >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set total [llength $sorted]
    set centres {}
    for {set index 0} {$index < $count} {incr index} {
        lappend centres [lindex $sorted [expr {int(($index + 0.5) * $total / $count)}]]
    }
    for {set round 0} {$round < 40} {incr round} {
        set sums [lrepeat $count {0 0 0}]
        foreach point $points {
            lassign $point x y
            set best 0
            set best_distance -1
            set index 0
            foreach centre $centres {
                set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            lassign [lindex $sums $best] sum_x sum_y number
            lset sums $best [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$number + 1}]]
        }
        set moved {}
        foreach centre $centres sum $sums {
            lassign $sum sum_x sum_y number
            if {$number == 0} {
                lappend moved $centre
            } else {
                lappend moved [list [expr {$sum_x / $number}] [expr {$sum_y / $number}]]
            }
        }
        if {$moved eq $centres} break
        set centres $moved
    }
    return $centres
}

# K-means places the groups by the mass of a unit's registers, so a few
# registers apart from the rest, such as those that placement puts between
# the SRAM columns, can end beyond the reach. Where the level's script sets
# cover_share, and while the farthest register lies beyond that share of the
# reach (legalizing still moves registers), it becomes a centre in place of
# the centre whose loss raises the worst distance least, as long as the worst
# distance falls.
proc farthest_point {points centres} {
    set worst -1
    set farthest {}
    foreach point $points {
        lassign $point x y
        set nearest -1
        foreach centre $centres {
            set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
            if {$nearest < 0 || $distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set farthest $point
        }
    }
    list $worst $farthest
}

proc cover_farthest {points centres target} {
    lassign [farthest_point $points $centres] worst farthest
    for {set round 0} {$round < 8 && $worst > $target} {incr round} {
        set best {}
        for {set index 0} {$index < [llength $centres]} {incr index} {
            set trial [lreplace $centres $index $index $farthest]
            set trial_worst [lindex [farthest_point $points $trial] 0]
            if {$best eq {} || $trial_worst < [lindex $best 0]} {
                set best [list $trial_worst $trial]
            }
        }
        if {[lindex $best 0] >= $worst} break
        lassign $best worst centres
        lassign [farthest_point $points $centres] worst farthest
    }
    return $centres
}

# LEGAL PLACES
# A group takes two adjacent rows. It must stay clear of fixed cells, macros
# and their halos, placement blockages, fences and other groups.
set obstacles {}
foreach inst [$block getInsts] {
    if {![$inst isFixed] && [[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
        lappend obstacles [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
            [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    } else {
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

set rows_at {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $rows_at]]

proc row_span {rows_at y x width} {
    if {![dict exists $rows_at $y]} {
        return ""
    }
    foreach span [dict get $rows_at $y] {
        lassign $span low high orient
        if {$x >= $low && $x + $width <= $high} {
            return $orient
        }
    }
    return ""
}

proc clear {obstacles box} {
    lassign $box x0 y0 x1 y1
    foreach obstacle $obstacles {
        lassign $obstacle a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
            return 0
        }
    }
    return 1
}

proc legal_place {centre} {
    upvar obstacles obstacles rows_at rows_at row_ys row_ys group_width group_width \
        row_height row_height site_width site_width dbu dbu
    lassign $centre cx cy
    set origin_x0 [lindex [lindex [dict get $rows_at [lindex $row_ys 0]] 0] 0]
    set reach [expr {30 * $dbu}]
    set candidates {}
    foreach y $row_ys {
        if {abs($y + $row_height - $cy) > $reach} continue
        set first [expr {$origin_x0 + (($cx - $group_width / 2 - $reach - $origin_x0) / $site_width) * $site_width}]
        for {set x $first} {$x <= $cx + $reach} {incr x [expr {4 * $site_width}]} {
            set distance [expr {abs($x + $group_width / 2 - $cx) + abs($y + $row_height - $cy)}]
            if {$distance > $reach} continue
            lappend candidates [list $distance $x $y]
        }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate distance x y
        set upper [expr {$y + $row_height}]
        set lower_orient [row_span $rows_at $y $x $group_width]
        set upper_orient [row_span $rows_at $upper $x $group_width]
        if {$lower_orient eq "" || $upper_orient eq ""} continue
        set box [list $x $y [expr {$x + $group_width}] [expr {$upper + $row_height}]]
        if {![clear $obstacles $box]} continue
        return [list $x $y $lower_orient $upper_orient]
    }
    error "spare group: no free place within 30 um of ($cx, $cy)"
}

# GROUPS
set spares_report [open $build/reports/spares.txt w]
puts $spares_report "group unit x_um y_um cells"
set group_index 0
set flops {}
foreach unit $units {
    lassign $unit unit_name groups clock reach_um pattern
    set registers [unit_registers $block $pattern]
    if {[llength $registers] < $groups} {
        error "spare group: unit $unit_name has [llength $registers] registers for $groups groups"
    }
    set clock_net [[$block findBTerm $clock] getNet]
    set points [lmap inst $registers {center $inst}]
    set centres [cluster_centres $points $groups]
    if {[info exists cover_share]} {
        set centres [cover_farthest $points $centres [expr {$cover_share * $reach_um * $dbu}]]
    }
    foreach centre $centres {
        set group [format "spare_g%02d" $group_index]
        lassign [legal_place $centre] x y lower_orient upper_orient
        set created 0
        set kind_count {}
        set tie_nets {}
        foreach row {0 1} orient [list $lower_orient $upper_orient] {
            set cell_x $x
            set cell_y [expr {$y + $row * $row_height}]
            set tie_net ""
            foreach entry [dict get $mix $row] {
                lassign $entry master_name count
                set master [$db findMaster $master_name]
                set kind [string tolower [lindex [split $master_name _] 0]]
                for {set copy 0} {$copy < $count} {incr copy} {
                    set name ${group}_${kind}_[expr {[dict exists $kind_count $kind] ? [dict get $kind_count $kind] : 0}]
                    dict incr kind_count $kind
                    set inst [odb::dbInst_create $block $master $name]
                    $inst setOrient $orient
                    $inst setLocation $cell_x $cell_y
                    $inst setPlacementStatus FIRM
                    incr cell_x [$master getWidth]
                    incr created
                    if {[string match TIE* $master_name]} {
                        set tie_net [odb::dbNet_create $block ${group}_low$row]
                        [$inst findITerm L] connect $tie_net
                        lappend tie_nets $tie_net
                        $inst setDoNotTouch 1
                        continue
                    }
                    foreach iterm [$inst getITerms] {
                        set mterm [$iterm getMTerm]
                        # A flop's clock pin has the signal type CLOCK.
                        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
                        if {[$mterm getName] eq "CLK"} {
                            $iterm connect $clock_net
                        } else {
                            $iterm connect $tie_net
                        }
                    }
                    # A dont-touch flop stops the tree builder, so flops stay
                    # free until the tree is built.
                    if {[$inst findITerm CLK] ne "NULL"} {
                        lappend flops $name
                    } else {
                        $inst setDoNotTouch 1
                    }
                }
            }
        }
        foreach net $tie_nets {
            $net setDoNotTouch 1
        }
        set box [list $x $y [expr {$x + $group_width}] [expr {$y + 2 * $row_height}]]
        lappend obstacles $box
        puts $spares_report [format "%s %s %.3f %.3f %d" $group $unit_name \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $created]
        incr group_index
    }
}

# REACH
# Largest distance from a register of each unit to the nearest group's
# centre, against the plan.
set reach_failed 0
puts $spares_report ""
puts $spares_report "unit registers reach_um limit_um farthest"
set centres_um {}
foreach inst [$block getInsts] {
    if {![string match spare_g*_tielox1_0 [plain_name $inst]]} continue
    set box [$inst getBBox]
    lappend centres_um [list [expr {[$box xMin] + $group_width / 2}] [expr {[$box yMin] + $row_height}]]
}
foreach unit $units {
    lassign $unit unit_name groups clock reach_um pattern
    set worst 0
    set farthest -
    set registers [unit_registers $block $pattern]
    foreach inst $registers {
        lassign [center $inst] x y
        set nearest -1
        foreach centre $centres_um {
            set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
            if {$nearest < 0 || $distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set farthest "[plain_name $inst] ([format %.1f [expr {double($x) / $dbu}]], [format %.1f [expr {double($y) / $dbu}]])"
        }
    }
    set worst_um [expr {double($worst) / $dbu}]
    puts $spares_report [format "%s %d %.2f %.2f %s" $unit_name [llength $registers] $worst_um $reach_um $farthest]
    if {$worst_um > $reach_um} {
        incr reach_failed
    }
}
close $spares_report
# The check on the finished layout holds the reach to the plan, since
# legalizing still moves the registers.
puts "spare groups: $group_index, flops left free for the tree: [llength $flops], units beyond their reach here: $reach_failed"
