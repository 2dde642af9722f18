set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $::env(DEF)

# The M2 rails are hidden, which leaves the cells, the M4 pins and the M5
# straps in view.
save_image -resolution 0.12 -display_option {Layers/M2 false} $::env(IMAGE)
