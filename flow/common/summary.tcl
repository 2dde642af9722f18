# Slack at each corner, area and the cell mix of a stage. Hold cells are the
# HB delay cells, port buffers among them, and the buffers of hold repair.
proc stage_summary {path corners} {
    set out [open $path w]
    foreach corner $corners {
        puts $out [format "%-3s setup WNS %8.1f ps  TNS %9.1f ps  hold WNS %8.1f ps  TNS %9.1f ps" $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }

    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set cells 0
    set slvt 0
    set area 0.0
    set hold_cells 0
    set hold_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} continue
        set name [$master getName]
        if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} continue
        set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        incr cells
        set area [expr {$area + $cell_area}]
        if {[string match *_ASAP7_75t_SL $name]} {
            incr slvt
        }
        if {[string match HB* $name] || [string match hold* [$inst getName]]} {
            incr hold_cells
            set hold_area [expr {$hold_area + $cell_area}]
        }
    }
    puts $out [format "cells %d, cell area %.1f um2" $cells $area]
    puts $out [format "SLVT %d cells (%.1f%%)" $slvt [expr {100.0 * $slvt / $cells}]]
    puts $out [format "hold cells %d, %.1f um2 (%.1f%% of cell area)" $hold_cells $hold_area \
        [expr {100.0 * $hold_area / $area}]]
    close $out
}
