set platform $::env(FLOW_HOME)/platforms/asap7

# SLOW CORNER
foreach vt {RVT LVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_SS_nldm_*.lib*]] {
        read_liberty $lib
    }
}

# MACROS
# The SRAM has a typical view alone. The tile's view is its own slow corner.
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $::env(TILE_VIEWS)/psu_tile_ss.lib

# CELLS
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDFL*}
