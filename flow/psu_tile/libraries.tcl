set platform $::env(FLOW_HOME)/platforms/asap7

# SLOW CORNER
foreach vt {RVT LVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_SS_nldm_*.lib*]] {
        read_liberty $lib
    }
}

# CELLS
# The cells barred in synthesis, but repair may size the scan flops among
# themselves. The clock gates stay as the RTL instantiates them.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDFL*}
