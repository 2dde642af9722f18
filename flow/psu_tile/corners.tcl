set platform $::env(FLOW_HOME)/platforms/asap7

# CORNERS
# Setup is repaired at SS and hold at SS and FF, so both corners are loaded
# together. The platform holds two releases of the RVT SIMPLE library at FF
# under one library name, so each file is named by its release.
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
}

# CELLS
# The placement bar, less the RVT hold buffers. The platform bars every *xp*
# cell to ease routing, which also takes away the HB delay cells that hold
# repair on the chain inputs needs.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDFL*}
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
