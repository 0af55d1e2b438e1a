# ==============================================================================
# layout_picture.tcl
# PNG of a placed or routed block from its DEF
# ==============================================================================

# Run in openroad with QT_QPA_PLATFORM=offscreen. LAYOUT_DEF names the DEF,
# LAYOUT_PNG the picture and PLATFORM_DIR the derived platform.

set platform_dir $::env(PLATFORM_DIR)
set layout_def   [file normalize $::env(LAYOUT_DEF)]
set layout_png   [file normalize $::env(LAYOUT_PNG)]
set width        [expr {[info exists ::env(LAYOUT_WIDTH)] ? $::env(LAYOUT_WIDTH) : 1600}]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram7_256x32 fakeregfile_64x64} {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $layout_def

# Cells, macros and pins, without the grid, tracks and wires
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6} {
  lappend hidden -display_option [list Layers/$layer false]
}
lappend hidden -display_option {Tracks/Pref false} -display_option {{Tracks/Non Pref} false}
lappend hidden -display_option {Nets/Signal false} -display_option {Nets/Clock false}

save_image -width $width {*}$hidden $layout_png
