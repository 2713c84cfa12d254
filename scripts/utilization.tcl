# Utilization report

set utilization_block [ord::get_db_block]
set utilization_units [[ord::get_db_tech] getDbUnitsPerMicron]
set core_box [$utilization_block getCoreArea]
set core_area [expr {double([$core_box dx]) * [$core_box dy] / $utilization_units / $utilization_units}]

# Add up cells, taps and macros, leaving out fill and decaps
set cell_area 0.0
set macro_area 0.0
set keep_out_area 0.0
foreach inst [$utilization_block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $utilization_units / $utilization_units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      set width [expr {double([$master getWidth] + [$halo xMin] + [$halo xMax]) / $utilization_units}]
      set height [expr {double([$master getHeight] + [$halo yMin] + [$halo yMax]) / $utilization_units}]
      set keep_out_area [expr {$keep_out_area + $width * $height - $area}]
    }
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Report over the core, and over what the macros and their keep-outs leave free
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set free_area [expr {$core_area - $macro_area - $keep_out_area}]
set free_utilization [expr {100.0 * $cell_area / $free_area}]
puts [format "Utilization: %.1f%% of the core (%.0f um2 of cells and %.0f um2 of macros in %.0f um2), cells fill %.1f%% of the free %.0f um2" \
  $utilization $cell_area $macro_area $core_area $free_utilization $free_area]
