# Picture of a top stage's DEF, with the partitions as their abstracts
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(PARTITION_LEF)
read_def $::env(PICTURE_DEF)

# Supply wiring hides the cells, so it is left out unless asked for.
set options {}
if {![info exists ::env(PICTURE_SUPPLY)]} {
  lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
}
# A width in pixels, where given, sets the scale; else 0.25 um to the pixel.
if {[info exists ::env(PICTURE_WIDTH)] && $::env(PICTURE_WIDTH) ne ""} {
  lappend options -width $::env(PICTURE_WIDTH)
} else {
  lappend options -resolution 0.25
}
save_image {*}$options $::env(PICTURE)
