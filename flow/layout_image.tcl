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

# The M7 to M9 mesh would hide the cells. A small picture shows only the
# M4 and M6 wires, which keeps the file small and the floorplan readable.
set width  [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1200}]
set hidden {M7 M8 M9}
if {$width < 600} {
    set hidden {M1 M2 M3 M5 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8}
}
set options {}
foreach layer $hidden {
    lappend options -display_option [list Layers/$layer false]
}
save_image -width $width {*}$options $::env(IMAGE)
