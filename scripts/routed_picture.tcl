# ==============================================================================
# routed_picture.tcl
# PNG of the routed block with its wires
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

# Signal and clock wires over the cells and macros, without the rails, the
# lowest layers and the tracks
set shown {}
foreach layer {M1 V1 M2 V2} {
  lappend shown -display_option [list Layers/$layer false]
}
lappend shown -display_option {Tracks/Pref false} -display_option {{Tracks/Non Pref} false}
lappend shown -display_option {Nets/Power false} -display_option {Nets/Ground false}

save_image -width $width {*}$shown $layout_png
