set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

read_db $build/edit.odb
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7
set block [ord::get_db_block]

# CHANGED NETS
# Their old wiring, where they had any, no longer matches their pins.
set changed {}
set channel [open $build/reports/changed_nets.txt]
foreach name [split [string trim [read $channel]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "changed net $name is not in the database"
    }
    dict set changed $name 1
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
close $channel

# HELD NETS
# The router moves the wires of neighbouring nets aside, whatever their wire
# type or dont_touch mark, so every other net is turned into special wiring
# with the same shapes. The router then sees them as fixed metal, and this
# session's database is thrown away once the changed nets' wiring is written.
set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "route: [dict size $changed] changed nets, $held nets held as fixed wiring"

# ROUTING
# Only the changed nets are left as ordinary nets, so only they get guides
# and wires.
global_route -congestion_iterations 100 -congestion_report_file $build/reports/route_congestion.rpt -verbose
# A further call goes on from the last wires, so the router is called again
# while it leaves violations, four calls at most.
proc violations {report} {
    set channel [open $report]
    set count [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    return $count
}

set calls 0
while {1} {
    incr calls
    detailed_route -output_drc $build/reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
        -droute_end_iter 64 -verbose 1
    set left [violations $build/reports/route_drc.rpt]
    puts "route: call $calls leaves $left violations"
    if {$left == 0 || $calls == 4} {
        break
    }
}

set unrouted {}
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted $name
    }
}
if {[llength $unrouted] > 0} {
    error "the router left [llength $unrouted] changed nets without wiring: $unrouted"
}

write_def $build/route_changed.def
