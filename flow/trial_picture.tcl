# Picture of the routing congestion of a trial: the placed DEF with its clock tree, routed globally
# with the flow's layer adjustments in this session, drawn as the congestion heat map. DEF_FILE names
# the layout, IMAGE_FILE the picture.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_32x46.lef
read_def $::env(DEF_FILE)
source [file join [file dirname [info script]] route_layers.tcl]
global_route -allow_congestion
gui::set_heatmap Routing GridX 2
gui::set_heatmap Routing GridY 2
save_image -width 600 \
    -display_option {{Heat Maps/Routing Congestion} true} \
    -display_option {Layers/M1 false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    $::env(IMAGE_FILE)
