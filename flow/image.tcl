# Layout picture

set platform_dir $::env(PLATFORM_DIR)
source [file join [file dirname [file normalize [info script]]] $::env(DESIGN_NAME) settings.tcl]
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor $cell_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
foreach lef $::env(BLOCK_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Draw cells and macros without the grid, taps and pin shapes. The detailed view is needed
# because the viewer leaves out cells less than a pixel tall, and a pixel of the top's
# picture is about 0.55 um, two rows.
save_image -width $image_width \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/Welltap false} -display_option {Instances/Physical/Endcap false} \
  -display_option {Misc/Instances/Pins false} -display_option {{Misc/Detailed view} true} \
  $::env(IMAGE_FILE)
