set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set source $::env(VIEW_SOURCE)
set views $build/views
set_thread_count $::env(THREADS)
file mkdir $views

# LIBRARIES
# One corner a session, so that the view gets that corner's clock-to-output.
# The SRAM has a typical view alone, which the constraints derate by 10%.
set name [string tolower $corner]
foreach vt {RVT LVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $::env(TILE_VIEWS)/psu_tile_$name.lib
read_db $build/$source.odb
source $platform/setRC.tcl

# PARASITICS
# Sign-off's own extraction of the corner. The flow's reads the clock tree
# 5 to 10 ps earlier, and a view written from it gave the integrator input
# hold constraints that much too low.
read_spef $::env(VIEW_SPEF)

# CONSTRAINTS
# The shift constraints less set_driving_cell, which would add the input
# driver's delay to every arc of the view. They hold only the scan flops' SE
# pins at 1 and leave scan_en free, so the view carries the checks of scan_en
# at the clock gates and at the tiles' scan_en_in, which the functional
# constraints would remove by their case analysis. The scan flops check D
# without a condition on SE, and the view's arcs do not depend on the period
# or the port budgets, so every other arc comes out as from the functional
# constraints.
set sdc_in [open $::env(VIEW_SDC)]
set sdc_out [open $views/views_$name.sdc w]
foreach line [split [read $sdc_in] \n] {
    if {![string match set_driving_cell* $line]} {
        puts $sdc_out $line
    }
}
close $sdc_in
close $sdc_out
set ::clock_tree_built 1
read_sdc $views/views_$name.sdc
set_propagated_clock [all_clocks]

# TIMING VIEW
set liberty_file $views/psu_$name.lib
write_timing_model -library_name psu_$name $liberty_file

# VIEW CONTENTS
# Every signal port of the layout must stand in the view, the two clocks as
# clock pins, and scan_en with its setup and hold checks against clk.
set channel [open $liberty_file]
set liberty [read $channel]
close $channel

set missing {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set port [$bterm getName]
    if {[string first "pin(\"$port\") \{" $liberty] < 0} {
        lappend missing $port
    }
}
if {[llength $missing]} {
    error "$liberty_file lacks [llength $missing] ports: [lrange $missing 0 9]"
}

foreach clock {clk pclk} {
    if {![regexp [format {pin\("%s"\) \{[^\}]*clock : true;} $clock] $liberty]} {
        error "$liberty_file has no clock pin $clock"
    }
}

foreach arc {
    {related_pin : "clk";[^\}]*timing_type : setup_rising;}
    {related_pin : "clk";[^\}]*timing_type : hold_rising;}
} {
    if {![regexp "pin\\(\"scan_en\"\\) \\{(.*?)\n    \\}" $liberty -> group] || ![regexp $arc $group]} {
        error "$liberty_file lacks on scan_en: $arc"
    }
}

# ABSTRACT
# The top routes signals on M2 to M7 over the whole die, and its grid covers
# it with M1 and M2 rails and M5, M8 and M9 straps, so no track is left free
# above it. Every layer from M1 to M9 is blocked over the whole outline, which
# also keeps the abstract to its pins. The signal pins lie on M4 and M5 at the
# west and north edges, and the supply pins on M9.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/psu.lef
}
