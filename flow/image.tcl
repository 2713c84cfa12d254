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

# Mark each spare cluster as a block drawn over its cells, when asked, since the viewer
# highlights nothing without its window. The database is not written back.
if {[info exists ::env(IMAGE_MARK)] && $::env(IMAGE_MARK) ne ""} {
  set block [ord::get_db_block]
  set margin [expr {round([[ord::get_db_tech] getDbUnitsPerMicron] * $::env(IMAGE_MARK_MARGIN))}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[regexp "^$::env(IMAGE_MARK)(\[0-9\]+)_" [$inst getName] -> cluster]} {
      set box [$inst getBBox]
      if {[dict exists $boxes $cluster]} {
        lassign [dict get $boxes $cluster] x1 y1 x2 y2
        dict set boxes $cluster [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
          [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
      } else {
        dict set boxes $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set library [lindex [[ord::get_db] getLibs] 0]
  dict for {cluster box} $boxes {
    lassign $box x1 y1 x2 y2
    set marker [odb::dbMaster_create $library cluster_$cluster]
    $marker setType BLOCK
    $marker setWidth [expr {$x2 - $x1 + 2 * $margin}]
    $marker setHeight [expr {$y2 - $y1 + 2 * $margin}]
    $marker setFrozen
    set inst [odb::dbInst_create $block $marker cluster_$cluster]
    $inst setLocation [expr {$x1 - $margin}] [expr {$y1 - $margin}]
    $inst setPlacementStatus FIRM
  }
  puts "Picture: [dict size $boxes] spare clusters marked"
}

# Draw cells and macros without the grid, taps and pin shapes. The detailed view is needed
# because the viewer leaves out cells less than a pixel tall, and a pixel of the top's
# picture is about 0.55 um, two rows.
save_image -width $image_width \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/Welltap false} -display_option {Instances/Physical/Endcap false} \
  -display_option {Misc/Instances/Pins false} -display_option {{Misc/Detailed view} true} \
  $::env(IMAGE_FILE)
