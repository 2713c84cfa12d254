# Port partition floorplan

# Take the core fixed at RTL freeze, and report the utilization that the netlist's cells,
# their scan twins and the growth of taps and repairs would give in it
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFF([HL])QN(x[0-9]_.*)$} [$master getName] -> edge rest]} {
    set twin [$db findMaster SDF$edge$rest]
    set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}
set start_utilization [expr {100.0 * ($cell_area * (1 + $placement_growth / 100.0) + $macro_area) / ($core_width * $core_height)}]
puts [format "Floorplan: %.0f um2 of cells with scan flops and %.0f um2 of macros in the fixed core of %.3f x %.3f um, %.1f%% with growth" \
  $cell_area $macro_area $core_width $core_height $start_utilization]

# Make the die and rows, keeping the rails off the die edge
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Stack the beat buffers against the west edge, centred in height
set pitch_m4 0.048
set buffers [instances_of fakeregfile_128x64]
set buffer_height [microns [[[lindex $buffers 0] getMaster] getHeight]]
set stack_height [expr {2 * $buffer_height + $buffer_macro_gap}]
set y [expr {round(($die_height - $stack_height) / 2 / $pitch_m4) * $pitch_m4}]
foreach inst $buffers {
  place_macro -macro_name [$inst getName] -location [list $core_margin_x $y] \
    -orientation [dict get $macro_orientations fakeregfile_128x64] -exact
  $inst setPlacementStatus FIRM
  set y [expr {$y + $buffer_height + $buffer_macro_gap}]
}
set stack_top [expr {$y - $buffer_macro_gap}]

# Put the verdict store above them, in the north third, one keep-out apart
set verdicts [instances_of fakeregfile_32x46]
set y [expr {ceil(($stack_top + 2 * $macro_halo) / $pitch_m4) * $pitch_m4}]
foreach inst $verdicts {
  set verdict_top [expr {$y + [microns [[$inst getMaster] getHeight]] + $macro_halo}]
  if {$verdict_top > $die_height - $core_margin_y} {
    error "the verdict store does not fit above the beat buffers"
  }
  place_macro -macro_name [$inst getName] -location [list $core_margin_x $y] \
    -orientation [dict get $macro_orientations fakeregfile_32x46] -exact
  $inst setPlacementStatus FIRM
}

# Give every macro its keep-out
foreach inst [concat $buffers $verdicts] {
  set halo [dbu $macro_halo]
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# Keep global placement off the macro pins, so their wires and hold buffers find room
foreach inst [concat $buffers $verdicts] {
  set box [$inst getBBox]
  set x1 [expr {[microns [$box xMax]] + $macro_halo}]
  create_blockage -region [list $x1 [expr {[microns [$box yMin]] - $macro_halo}] \
    [expr {$x1 + $pin_channel_width}] [expr {[microns [$box yMax]] + $macro_halo}]] \
    -soft
}

# Fix the clock pin at the middle of the north edge
place_pin -pin_name clk_core -layer M5 -location [list [expr {$die_width / 2}] $die_height] -force_to_die_boundary

# Put the MAC pins and the chain ends on the south edge and all others on the north edge.
# The scan enable goes north with the band's nets, because the top can reach a south pin
# only from a die pin right below it.
set south_pins [get_ports {mac_* scan_in* scan_out*}]
set south_names [lmap port $south_pins {get_full_name $port}]
set north_pins {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name ne "clk_core" && $name ni $south_names} {
    lappend north_pins $port
  }
}
set_io_pin_constraint -pin_names $south_pins -region bottom:*
set_io_pin_constraint -pin_names $north_pins -region top:*
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance 2 -min_distance_in_tracks
