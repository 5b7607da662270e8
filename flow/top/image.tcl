set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $::env(TOP_LANE_LEF)
read_def $::env(IMAGE_DEF)

save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_PNG)
