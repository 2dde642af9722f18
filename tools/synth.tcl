lassign $argv top build sdc threads
set sources [lrange $argv 4 end]
set_thread_count $threads

# LIBRARIES
# RVT is read first and gives the units. LVT and SLVT follow as faster twins
# of the same cells.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {RVT LVT SLVT} {
    read_liberty [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_SS_nldm_*.lib*]]
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
source $platform/setRC.tcl

# CELLS
# The platform's bar on the weakest cells eases routing. Scan flops come in
# after the floorplan, in place of DFFHQN, so synthesis may use no other
# flip-flop: DFFHQx4 has no scan twin, and there are no latches, falling-edge
# or asynchronous flops in the design.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
# Each constant output gets its own tie cell, so that stitching can drop the
# tie of a scan output alone.
set_tie_cells -per_port -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H}

# Leakier twins count as larger. This keeps SLVT near 12% of the cells, which
# leaves room under the 32% limit for sizing in layout.
set_layout_estimate -figures {leak_price 0.1}

# REGISTERS
# Every register of the RTL keeps its name and polarity, so that the
# equivalence and sign-off checks can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $top $sources
read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the mean clock arrival at the registers, which
# synthesis would otherwise take as the clock source, so the clock is taken to
# reach every register at once.
set_clock_latency 0 [all_clocks]
synthesize -stages $build/synth_stages

# OUTPUTS
write_netlist $build/synth.v
report_results > $build/reports/synth_results.txt
report_cell_usage -flat > $build/reports/synth_cells.txt
report_estimate > $build/reports/synth_estimate.txt

# VT MIX
set cells [llength [get_cells *]]
set slvt [llength [get_cells -filter "ref_name =~ *_ASAP7_75t_SL" *]]
set share [expr {100.0 * $slvt / $cells}]
puts [format "SLVT cells: %d of %d (%.1f%%)" $slvt $cells $share]
if {$share >= 32.0} {
    error "SLVT share of [format %.1f $share]% is over the 32% limit"
}
