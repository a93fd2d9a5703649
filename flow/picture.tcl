set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_32x46.lef
read_def $::env(DEF_FILE)

# Macros, blockages, pins and the density of the placed cells. The supply grid would hide the
# placement, and single cells would swell the file.
gui::set_heatmap Placement GridX 3
gui::set_heatmap Placement GridY 3
save_image -width 600 \
    -display_option {{Heat Maps/Placement Density} true} \
    -display_option {Layers/M1 false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(IMAGE_FILE)
