set platform $::env(FLOW_HOME)/platforms/asap7

# CORNERS
# Setup is repaired at SS and hold at SS and FF, so both are loaded together.
# Sign-off and the flat timing read one corner a session. The platform holds
# two releases of the RVT SIMPLE library at FF under one library name, so each
# file is named by its release.
define_corners ss ff
foreach corner {ss ff} {
    set name [string toupper $corner]
    foreach vt {RVT LVT SLVT} {
        foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty -corner $corner \
                $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${name}_nldm_$release.lib.gz
        }
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${name}_nldm_220123.lib
    }

    # The SRAM has a typical view alone, which the constraints derate by 10%.
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
    read_liberty -corner $corner $::env(TILE_VIEWS)/psu_tile_$corner.lib
}

# CELLS
# The placement bar. Hold repair narrows it further for its own run.
set cell_bar {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDFL*}
set_dont_use $cell_bar
