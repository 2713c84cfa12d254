# Top level floorplan

# Size the die round the partition row and the band above it. Rows end on a whole site, so
# allow one more site at the east end to keep the full gap there. The rows start above a
# bottom margin, which keeps the strip's supply straps clear of the MAC pins.
set partitions [instances_of $partition_master]
set master [[lindex $partitions 0] getMaster]
set partition_width [microns [$master getWidth]]
set partition_height [microns [$master getHeight]]
set row_start [expr {ceil(($core_margin_x + $partition_gap) / $partition_grid) * $partition_grid}]
set partition_pitch [expr {$partition_width + $partition_gap}]
set row_end [expr {$row_start + [llength $partitions] * $partition_pitch - $partition_gap}]
set site_width 0.054
set die_width [expr {ceil(($row_end + $partition_gap + $site_width + $core_margin_x) / $partition_grid) * $partition_grid}]
set row_height 0.27
set partition_bottom [expr {$core_margin_bottom + $south_strip_rows * $row_height + $macro_halo_south}]
set band_bottom [expr {$partition_bottom + $partition_height + $partition_gap}]
set core_height [expr {$core_margin_bottom + ceil(($band_bottom - $core_margin_bottom + $band_height) / $row_height) * $row_height}]
set die_height [expr {$core_height + $core_margin_top}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_bottom [expr {$die_width - $core_margin_x}] $core_height]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
puts [format "Floorplan: die %.3f x %.3f um, partitions %.3f x %.3f um, band %.2f um" \
  $die_width $die_height $partition_width $partition_height [expr {$core_height - $band_bottom}]]

# Stand the partitions in one row on the south strip, port 0 at the west. Their keep-outs
# cut the rows beside and between them, so every top-level cell sits in the band or in the
# strip, which holds the buffers of the south pins. One row under each partition is kept
# out too, since the rail on its top edge would touch the partition's own metal.
set x $row_start
foreach port [lsort -dictionary [lmap inst $partitions {$inst getName}]] {
  set inst [[ord::get_db_block] findInst $port]
  place_macro -macro_name $port -location [list $x $partition_bottom] \
    -orientation [dict get $macro_orientations $partition_master] -exact
  $inst setPlacementStatus FIRM
  set halo [dbu $macro_halo]
  odb::dbBox_create $inst $halo [dbu $macro_halo_south] $halo $halo
  set x [expr {$x + $partition_pitch}]
}

set block [ord::get_db_block]

# Fix the clock pin at the middle of the north edge
place_pin -pin_name clk_core -layer M5 -location [list [expr {$die_width / 2}] $die_height] -force_to_die_boundary

# Give each port that meets one partition pin on the south or north edge a pin of the same
# width and layer straight across the die edge from it. Pins on M3, which carries no supply
# straps, are made deeper, so that the router reaches them on their own layer. The pin placer would move these off
# the partition's blockage, so draw them directly. Put a buffer between port and partition,
# since the partition's pin counts as logic at this level, and keep repairs off the pair.
set die_top [dbu $die_height]
set strip_top [dbu $partition_bottom]
set buffer_master [[ord::get_db] findMaster $edge_buffer]
set aligned {}
set north_scan_inputs {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set iterm [lindex $iterms 0]
  set partition [$iterm getInst]
  if {[[$partition getMaster] getName] ne $partition_master} {
    continue
  }

  # Keep a partition chain's input for the north edge above the partition, since the scan
  # stage puts a segment of the band's flops between the two
  if {[string match scan_in* [$bterm getName]]} {
    set box [$partition getBBox]
    dict set north_scan_inputs [$bterm getName] [list [microns [$box xMin]] [microns [$box xMax]]]
    continue
  }
  set pin_box [$iterm getBBox]
  set x_centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  set pin_depth [$pin_box dy]
  if {[$layer getName] in $deep_pin_layers} {
    set pin_depth [expr {max($pin_depth, [dbu $edge_pin_depth])}]
  }
  if {[$pin_box yMin] == [[$partition getBBox] yMin]} {
    set y_bottom 0
    set buffer_y [dbu $core_margin_bottom]
  } elseif {[$pin_box yMax] == [[$partition getBBox] yMax] && [string match tx_* [$bterm getName]]} {
    set y_bottom [expr {$die_top - $pin_depth}]
    set buffer_y [expr {[dbu $core_height] - [dbu $row_height]}]
  } else {
    continue
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [$pin_box xMin] $y_bottom [$pin_box xMax] [expr {$y_bottom + $pin_depth}]
  $bpin setPlacementStatus FIRM

  # Insert the buffer on the port's side of the partition pin
  set index [llength $aligned]
  set buffer [odb::dbInst_create $block $buffer_master edge_buffer_$index]
  set inner [odb::dbNet_create $block edge_net_$index]
  $iterm disconnect
  $iterm connect $inner
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  $buffer setLocation $x_centre $buffer_y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
  $inner setDoNotTouch 1
  lappend aligned [$bterm getName]
}
puts "Floorplan: [llength $aligned] ports aligned with partition pins, each with a $edge_buffer"

# Put the other ports on their edges, on the west and east edges beside the band only
set edge_ports [dict create]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name eq "clk_core" || $name in $aligned || [dict exists $north_scan_inputs $name]} {
    continue
  }
  foreach {pattern edge} $pin_edges {
    if {[string match $pattern $name]} {
      dict lappend edge_ports $edge $port
      break
    }
  }
}
dict for {name span} $north_scan_inputs {
  set_io_pin_constraint -pin_names [get_ports $name] -region top:[join $span -]
}
dict for {edge ports} $edge_ports {
  if {$edge in {left right}} {
    set_io_pin_constraint -pin_names $ports -region $edge:[expr {$band_bottom + 1}]-[expr {$core_height - 1}]
  } else {
    set_io_pin_constraint -pin_names $ports -region $edge:*
  }
}
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance 2 -min_distance_in_tracks
