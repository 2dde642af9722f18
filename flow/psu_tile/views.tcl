set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set source $::env(VIEW_SOURCE)
set views $build/views
file mkdir $views

# LIBRARIES
# One corner a session, so that the view gets that corner's clock-to-output.
foreach vt {RVT LVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_db $build/$source.odb

# CONSTRAINTS
# The shift constraints less set_driving_cell, which would add the input
# driver's delay to every arc of the view. scan_en_in is free in them, so the
# view carries the feedthrough and the checks of scan_en_in, which the top
# needs to time the enable through all tiles. The scan flops' SE pins are held
# at 1 as at the top in shift, so the clock gates set those checks. Every other
# arc comes out the same as from the functional constraints.
set name [string tolower $corner]
set sdc_in [open $::env(VIEW_SDC)]
set sdc_out [open $views/views_$name.sdc w]
foreach line [split [read $sdc_in] \n] {
    if {![string match set_driving_cell* $line]} {
        puts $sdc_out $line
    }
}
close $sdc_in
close $sdc_out
read_sdc $views/views_$name.sdc
source $platform/setRC.tcl

# PARASITICS
# A routed stage brings its extracted SPEF and the clock tree. Before routing,
# wires are estimated from the placement and the clock stays ideal.
if {[file exists $build/$source.spef]} {
    set_propagated_clock [all_clocks]
    read_spef $build/$source.spef
} else {
    estimate_parasitics -placement
}

# TIMING VIEW
set liberty_file $views/psu_tile_$name.lib
write_timing_model -library_name psu_tile_$name $liberty_file

# FEEDTHROUGH
# The model has the arc from scan_en_in to scan_en_out but no function on
# scan_en_out, so the top's case analysis on scan_en would stop at the first
# tile and leave the others' scan_en_in untimed in functional mode. The
# function is added, and the view must carry the arc and both checks.
set channel [open $liberty_file]
set liberty [read $channel]
close $channel

set output_pin "pin(\"scan_en_out\") \{\n      direction : output;\n"
if {[string first $output_pin $liberty] < 0} {
    error "$liberty_file has no output pin scan_en_out"
}
set liberty [string map [list $output_pin "$output_pin      function : \"scan_en_in\";\n"] $liberty]

foreach {pin arc} {
    scan_en_in {related_pin : "clk";[^\}]*timing_type : setup_rising;}
    scan_en_in {related_pin : "clk";[^\}]*timing_type : hold_rising;}
    scan_en_out {related_pin : "scan_en_in";[^\}]*timing_type : combinational;}
} {
    if {![regexp "pin\\(\"$pin\"\\) \\{(.*?)\n    \\}" $liberty -> group] || ![regexp $arc $group]} {
        error "$liberty_file lacks on $pin: $arc"
    }
}

set channel [open $liberty_file w]
puts -nonewline $channel $liberty
close $channel

# ABSTRACT
# The tile keeps M1 to M5 for itself, so the abstract blocks those layers over
# the whole outline and leaves M6 and up to the top.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/psu_tile.lef
}
