set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {[info exists ::env(TILE_VIEWS)]} {
    read_lef $platform/lef/fakeram_256x128.lef
    read_lef $::env(TILE_VIEWS)/psu_tile.lef
}
read_def $::env(DEF)

# Cells only, over AREA. mark_picture.py outlines the chosen cells afterwards.
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        lappend options -display_option [list Layers/[$layer getName] false]
    }
}
save_image -area $::env(AREA) -resolution $::env(RESOLUTION) {*}$options $::env(IMAGE)
