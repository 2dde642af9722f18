set build $::env(BUILD_DIR)
read_db $build/floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE AND TIE
# SI is tied low until the chains are stitched after global placement. The tie
# net is kept from repair, which would otherwise buffer its thousands of loads.
set enable_net [[$block findBTerm scan_en] getNet]
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] scan_tie_low]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L] connect $tie_net

# SWAP
# SDFH has the pins of DFFHQN and adds SE and SI, so each flop is replaced in
# place by the scan flop of the same size and Vt, under the same name and in
# the same fence group (the read-data registers in the SRAM pin channels).
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} [$master getName] -> size vt]} continue
    set name [$inst getName]
    set group [$inst getGroup]
    set nets [dict create]
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $enable_net
    [$scan findITerm SI] connect $tie_net
    if {$group ne "NULL"} {
        $group addInst $scan
    }
    incr swapped
}
$tie setDoNotTouch 1
$tie_net setDoNotTouch 1

# CHECK
# The reset synchronizers' flops are cleared by their pins, have no scan
# twin and stay off the chains. No other flop may have an asynchronous clear.
set unscanned {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match DFFASRHQN* $name]} {
        if {![regexp {^u_(core|apb)_reset\.pin_q} [$inst getName]]} {
            error "[$inst getName] ($name) has an asynchronous clear and no scan twin"
        }
        lappend unscanned [$inst getName]
    } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $name]} {
        error "[$inst getName] ($name) has no scan twin"
    }
}
set report [open $build/reports/scan_swap.txt w]
puts $report "scan flops: $swapped"
puts $report "flops off the chains: [llength $unscanned]"
foreach name [lsort $unscanned] {
    puts $report "  $name"
}
close $report
puts "scan flops: $swapped, off the chains: [llength $unscanned]"

write_db $build/scan.odb
