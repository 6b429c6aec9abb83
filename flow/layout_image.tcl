# ============================================================================
# layout_image.tcl  PNG picture of a stage's DEF
# ============================================================================

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach memory {fakeram_256x64 fakeregfile_64x64 fakeram7_256x34} {
    read_lef $platform/lef/$memory.lef
}
read_def $::env(DEF)

# The M7 to M9 mesh would hide the cells
save_image -width 1200 \
    -display_option {Layers/M7 false} \
    -display_option {Layers/M8 false} \
    -display_option {Layers/M9 false} \
    $::env(IMAGE)
