set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $::env(TILE_VIEWS)/psu_tile.lef
read_def $::env(DEF)

# Metal layers are hidden, which leaves the cells, macros and fences, but
# for those that SHOW_LAYERS names. Cells are drawn only at 0.25 um a pixel
# or finer, so the picture is made at that scale and reduced afterwards.
set shown [expr {[info exists ::env(SHOW_LAYERS)] ? $::env(SHOW_LAYERS) : {}}]
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT} && [$layer getName] ni $shown} {
        lappend options -display_option [list Layers/[$layer getName] false]
    }
}
save_image -resolution 0.25 {*}$options $::env(IMAGE)
