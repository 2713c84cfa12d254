# Spare cell stage

source [file join [file dirname [info script]] common.tcl]
load_stage $results_dir/2_pdn.odb
set block [ord::get_db_block]

# Take the standard-cell area: the core, or at the top the band above the partitions
set core [$block getCoreArea]
set x_low [microns [$core xMin]]
set x_high [microns [$core xMax]]
set y_low [microns [$core yMin]]
set y_high [microns [$core yMax]]
if {[info exists partition_master]} {
  foreach inst [instances_of $partition_master] {
    set top [expr {[[$inst getBBox] yMax] + [[$inst getHalo] yMax]}]
    set y_low [expr {max($y_low, [microns $top])}]
  }
}

# Set one cluster at the middle of each cell of a grid over that area. A point of a grid
# cell is then at most half a pitch across plus half a pitch up from its cluster.
set pitch_x [expr {($x_high - $x_low) / $spare_grid_columns}]
set pitch_y [expr {($y_high - $y_low) / $spare_grid_rows}]
set reach [expr {($pitch_x + $pitch_y) / 2}]
puts [format "Spares: %d by %d clusters over %.2f to %.2f um in y, %.2f by %.2f um apart, reaching %.1f um of %.1f" \
  $spare_grid_columns $spare_grid_rows $y_low $y_high $pitch_x $pitch_y $reach $spare_reach]
if {$reach > $spare_reach} {
  error "the spare grid reaches $reach um, more than $spare_reach um"
}
set clock_net [[$block findBTerm clk_core] getNet]
set spares {}
set index 0
for {set row 0} {$row < $spare_grid_rows} {incr row} {
  for {set column 0} {$column < $spare_grid_columns} {incr column} {
    set x [expr {$x_low + ($column + 0.5) * $pitch_x}]
    set y [expr {$y_low + ($row + 0.5) * $pitch_y}]
    lappend spares {*}[place_spare_cluster $index $x $y $clock_net]
    incr index
  }
}
global_connect

# Write where each spare stands, for the check on the routed layout
set area 0.0
set list_file [open $results_dir/spares.txt w]
foreach inst $spares {
  set master [$inst getMaster]
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  puts $list_file "[$inst getName] [$master getName] [join [$inst getLocation]] [$inst getOrient]"
}
close $list_file
puts [format "Spares: %d clusters of %d cells, %d cells in %.1f um2" \
  $index [llength $spare_cells] [llength $spares] $area]

# Check and save
check_constraints
check_macros
check_supplies
write_db $results_dir/2_spares.odb
write_def $results_dir/2_spares.def
