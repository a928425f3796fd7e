# Layout and congestion pictures of a DEF, drawn by the open OpenROAD
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_32x46.lef
read_def $::env(PICTURE_DEF)

set stem [file rootname $::env(PICTURE_PNG)]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1400}]

# Cells, memories and pins, without the supply grid
set hidden {}
foreach control {"Nets/Power" "Nets/Ground"} {
  lappend hidden -display_option [list $control false]
}
save_image -width $width {*}$hidden $::env(PICTURE_PNG)

# Wire demand from the placement (RUDY)
save_image -width $width -display_option {"Heat Maps/Estimated Congestion (RUDY)" true} ${stem}_congestion.png
