set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $::env(TILE_VIEWS)/psu_tile.lef
read_def $::env(DEF)

# The APB corner of the ECO top, cells only, at 0.02 um a pixel. The cells
# that the ECO added are outlined afterwards by mark_picture.py.
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        lappend options -display_option [list Layers/[$layer getName] false]
    }
}
save_image -area $::env(AREA) -resolution 0.02 {*}$options $::env(IMAGE)
