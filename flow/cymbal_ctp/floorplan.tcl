# Top level floorplan

# Size the die round the partition row, the strips and the band
set partitions [instances_of $partition_master]
set master [[lindex $partitions 0] getMaster]
set partition_width [microns [$master getWidth]]
set partition_height [microns [$master getHeight]]
set row_start [expr {ceil(($core_margin_x + $west_strip + $partition_gap) / $partition_grid) * $partition_grid}]
set partition_pitch [expr {$partition_width + $partition_gap}]
set row_end [expr {$row_start + [llength $partitions] * $partition_pitch - $partition_gap}]
set die_width [expr {ceil(($row_end + $partition_gap + $east_strip + $core_margin_x) / $partition_grid) * $partition_grid}]
set band_bottom [expr {$partition_height + $partition_gap}]
set core_height [expr {ceil(($band_bottom + $band_height) / 0.27) * 0.27}]
set die_height [expr {$core_height + $core_margin_top}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x 0 [expr {$die_width - $core_margin_x}] $core_height]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
puts [format "Floorplan: die %.3f x %.3f um, partitions %.3f x %.3f um, band %.2f um" \
  $die_width $die_height $partition_width $partition_height [expr {$core_height - $band_bottom}]]

# Stand the partitions in one row on the south edge, port 0 at the west
set x $row_start
foreach port [lsort -dictionary [lmap inst $partitions {$inst getName}]] {
  set inst [[ord::get_db_block] findInst $port]
  place_macro -macro_name $port -location [list $x 0] \
    -orientation [dict get $macro_orientations $partition_master] -exact
  $inst setPlacementStatus FIRM
  set halo [dbu $macro_halo]
  odb::dbBox_create $inst $halo 0 $halo $halo
  set x [expr {$x + $partition_pitch}]
}

# Fence the strip units into their strips, which leaves the band to the rest
set block [ord::get_db_block]
set core [$block getCoreArea]
set areas [dict create \
  west_strip [list [$core xMin] 0 [dbu [expr {$row_start - $partition_gap}]] [dbu $band_bottom]] \
  east_strip [list [dbu [expr {$row_end + $partition_gap}]] 0 [$core xMax] [dbu $band_bottom]]]
dict for {area units} $unit_regions {
  set region [odb::dbRegion_create $block $area]
  odb::dbBox_create $region {*}[dict get $areas $area]
  set group [odb::dbGroup_create $region $area]
  set members 0
  foreach inst [$block getInsts] {
    if {[lindex [split [$inst getName] .] 0] in $units} {
      $group addInst $inst
      incr members
    }
  }
  puts "Floorplan: $members cells of [join $units {, }] fenced into the $area"
}

# Fix the clock pin at the middle of the north edge
place_pin -pin_name clk_core -layer M5 -location [list [expr {$die_width / 2}] $die_height] -force_to_die_boundary

# Put each port that feeds a partition pin right below that pin, on its layer
set aligned {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set targets {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $partition_master} {
      lappend targets $iterm
    }
  }
  if {[llength $targets] != 1} {
    continue
  }
  set iterm [lindex $targets 0]
  set pin_box [$iterm getBBox]
  if {[$pin_box yMin] != 0} {
    continue
  }
  set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  set x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  place_pin -pin_name [$bterm getName] -layer [$layer getName] -location [list $x 0] \
    -pin_size [list [microns [$pin_box dx]] [microns [$pin_box dy]]]
  lappend aligned [$bterm getName]
}
puts "Floorplan: [llength $aligned] ports aligned with partition pins"

# Put the other ports on their edges
set edge_ports [dict create]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name eq "clk_core" || $name in $aligned} {
    continue
  }
  foreach {pattern edge} $pin_edges {
    if {[string match $pattern $name]} {
      dict lappend edge_ports $edge $port
      break
    }
  }
}
dict for {edge ports} $edge_ports {
  set_io_pin_constraint -pin_names $ports -region $edge:*
}
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance 2 -min_distance_in_tracks
