# Spare cluster trial

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
set base_dir $::env(SPARE_TRIAL_BASE)
load_stage $base_dir/6_final.odb
set block [ord::get_db_block]

# Time the released layout on its own parasitics, read into each corner
foreach lib_corner $corners {
  read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $lib_corner] : {}}] $base_dir/6_final.spef
}
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
puts [format "Timing: released layout, setup WNS %.1f ps, hold WNS %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# Note each instance's status, so that every released cell can be locked and restored
set statuses {}
foreach inst [$block getInsts] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
}
remove_fillers
global_route -start_incremental

# Collect the free spans of every row, as the rows stand without their fillers
set rows [lsort -integer -index 0 [lmap row [$block getRows] {list [[$row getBBox] yMin] [[$row getBBox] xMin] $row}]]
set row_base [lindex $rows 0 0]
set row_height [[[lindex $rows 0 2] getSite] getHeight]
set boxes {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    lappend boxes [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  lappend boxes [$blockage getBBox]
}
set taken {}
foreach box $boxes {
  set first [expr {([$box yMin] - $row_base) / $row_height}]
  set last [expr {([$box yMax] - $row_base - 1) / $row_height}]
  for {set index $first} {$index <= $last} {incr index} {
    dict lappend taken $index [list [$box xMin] [$box xMax]]
  }
}
set free_spans {}
foreach entry $rows {
  lassign $entry row_y row_x row
  set row_end [[$row getBBox] xMax]
  set index [expr {($row_y - $row_base) / $row_height}]
  set spans [expr {[dict exists $taken $index] ? [dict get $taken $index] : {}}]
  set free {}
  set position $row_x
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span left right
    if {$right <= $row_x || $left >= $row_end} {
      continue
    }
    if {$left > $position} {
      lappend free [list $position $left]
    }
    set position [expr {max($position, $right)}]
  }
  if {$position < $row_end} {
    lappend free [list $position $row_end]
  }
  dict set free_spans $row $free
}

# Free width of a row within a window, in spans wide enough for a two-input gate
set narrowest [dbu 0.324]
proc free_width {row left right} {
  global free_spans narrowest
  set width 0
  set widest 0
  foreach span [dict get $free_spans $row] {
    lassign $span low high
    set low [expr {max($low, $left)}]
    set high [expr {min($high, $right)}]
    if {$high - $low >= $narrowest} {
      incr width [expr {$high - $low}]
      set widest [expr {max($widest, $high - $low)}]
    }
  }
  list $width $widest
}

# Pick the point nearest the middle of the logic east of the macros where two adjacent rows
# hold the cluster within one cluster width from the proc's start. Each row must have half
# the cluster's width free there with a margin, and one of them a gap for the flop.
set cluster_width 0
set widest_cell 0
foreach master_name $spare_cells {
  set width [[[ord::get_db] findMaster $master_name] getWidth]
  incr cluster_width $width
  set widest_cell [expr {max($widest_cell, $width)}]
}
set core [$block getCoreArea]
set logic_left [$core xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set logic_left [expr {max($logic_left, [[$inst getBBox] xMax] + [dbu $macro_halo])}]
  }
}
set centre_x [expr {($logic_left + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
proc row_at {y x} {
  global rows
  foreach entry $rows {
    lassign $entry row_y row_x row
    if {$row_y == $y && $row_x <= $x && $x < [[$row getBBox] xMax]} {
      return $row
    }
  }
  return {}
}
set candidates {}
foreach y [lsort -integer -unique [lmap entry $rows {lindex $entry 0}]] {
  set high_y [expr {$y + $row_height}]
  if {abs($high_y - $centre_y) > [dbu 20]} {
    continue
  }
  for {set x [expr {$centre_x - [dbu 20]}]} {$x <= $centre_x + [dbu 20]} {incr x [dbu 0.54]} {
    set low_row [row_at $y $x]
    set high_row [row_at $high_y $x]
    if {$low_row ne "" && $high_row ne ""} {
      lappend candidates [list [expr {abs($x - $centre_x) + abs($high_y - $centre_y)}] $x $high_y $low_row $high_row]
    }
  }
}
set point {}
foreach candidate [lsort -integer -index 0 $candidates] {
  lassign $candidate - x y low_row high_row
  set left [expr {$x - $cluster_width / 4}]
  set right [expr {$left + $cluster_width}]
  lassign [free_width $low_row $left $right] low_width low_widest
  lassign [free_width $high_row $left $right] high_width high_widest
  set needed [expr {$cluster_width / 2 + $widest_cell}]
  if {$low_width >= $needed && $high_width >= $needed && max($low_widest, $high_widest) >= $widest_cell} {
    set point [list $x $y]
    break
  }
}
if {![llength $point]} {
  error "no pair of rows within 20 um of the middle has room for a spare cluster"
}
lassign $point point_x point_y
puts [format "Spares: cluster at (%.3f, %.3f), %.3f um of cells, logic middle at (%.3f, %.3f)" \
  [microns $point_x] [microns $point_y] [microns $cluster_width] [microns $centre_x] [microns $centre_y]]

# Find the nearest leaf net of the clock tree: driven by a clock buffer, loaded by registers
set leaf_net {}
set leaf_distance inf
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver {}
  set registers 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal] && [string match BUF* [$master getName]]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock]} {
      incr registers
    }
  }
  if {$driver eq "" || $registers == 0} {
    continue
  }
  set box [$driver getBBox]
  set distance [expr {abs([$box xCenter] - $point_x) + abs([$box yCenter] - $point_y)}]
  if {$distance < $leaf_distance} {
    set leaf_distance $distance
    set leaf_net $net
    set leaf_driver $driver
    set leaf_registers $registers
  }
}
if {$leaf_net eq ""} {
  error "no leaf net of the clock tree was found"
}
puts [format "Spares: flop clocked from %s (%s, %d registers), driver %.1f um away" [$leaf_net getName] \
  [[$leaf_driver getMaster] getName] $leaf_registers [microns $leaf_distance]]

# Place the cluster and legalize it with every released cell locked
set spares [place_spare_cluster 0 [microns $point_x] [microns $point_y] $leaf_net]
foreach inst [$block getInsts] {
  if {[dict exists $statuses [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $statuses [$inst getName]]} {
    $inst setPlacementStatus [dict get $statuses [$inst getName]]
  }
}
set x_low inf
set x_high -inf
foreach inst $spares {
  set box [$inst getBBox]
  set x_low [expr {min($x_low, [$box xMin])}]
  set x_high [expr {max($x_high, [$box xMax])}]
  puts [format "Placement: %s %s at (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] \
    [microns [$box xMin]] [microns [$box yMin]]]
}
puts [format "Spares: %d cells from x %.3f to %.3f um" [llength $spares] [microns $x_low] [microns $x_high]]
global_connect

# Route the tie nets and the clock leaf again from scratch
set touched_nets [list $leaf_net]
foreach inst $spares {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend touched_nets [$iterm getNet]
      }
    }
  }
}
foreach net $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Routing: spares touched [llength $touched_nets] nets: [join [lmap net $touched_nets {$net getName}] {, }]"
global_route -end_incremental -congestion_report_file $reports_dir/7_spare_trial_congestion.rpt
estimate_parasitics -global_routing
puts [format "Timing: spares at global route, setup WNS %.1f ps, hold WNS %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

proc count_violations {drc_report} {
  set violations 0
  set nets {}
  set report [open $drc_report]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type*" $line]} {
      incr violations
    }
    foreach {-> net} [regexp -all -inline {net:(\S+)} $line] {
      lappend nets $net
    }
  }
  close $report
  return [list $violations [lsort -unique $nets]]
}

# Fill the rows again before detailed routing, as the routing stage does
set fillers {}
foreach flavor $cell_flavors {
  foreach filler $filler_cells {
    lappend fillers ${filler}_ASAP7_75t_$flavor
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
puts "Placement: check_placement passed"

set drc_report $reports_dir/7_spare_trial_drc.rpt
detailed_route -output_drc $drc_report -top_routing_layer $route_top_layer -verbose 1
lassign [count_violations $drc_report] violations nets
for {set round 1} {$violations > 0 && $round <= $reroute_rounds} {incr round} {
  puts "Routing: round $round, $violations violations on [llength $nets] nets routed again"
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $drc_report -top_routing_layer $route_top_layer -verbose 1
  lassign [count_violations $drc_report] violations nets
}
puts "Routing: $violations router violations left after the spares"
set antenna_violations [check_antennas]
puts "Routing: $antenna_violations antenna violations"
check_macros
check_supplies

# Save before extraction, which drops the router's patches
write_db $results_dir/7_spare_trial.odb
write_def $results_dir/7_spare_trial.def
write_verilog $results_dir/7_spare_trial.v

# Report timing on extracted wires at every corner, and the clock at the spare flop
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/7_spare_trial.spef
foreach lib_corner $corners {
  read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $lib_corner] : {}}] $results_dir/7_spare_trial.spef
}
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set timing_report $reports_dir/7_spare_trial_timing.rpt
report_tns > $timing_report
report_wns >> $timing_report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded >> $timing_report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
foreach inst $spares {
  if {[[$inst getMaster] isSequential]} {
    set flop_clock [get_pins [$inst getName]/CLK]
    puts [format "Timing: spare flop %s clocked at %.1f ps" [$inst getName] [clock_arrival $flop_clock clk_core [lindex [sta::scenes] 0]]]
  }
}
puts [format "Timing: after the spares, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
check_constraints
source $flow_dir/../scripts/clock_report.tcl
source $flow_dir/../scripts/utilization.tcl
if {$violations > 0} {
  error "$violations router violations are left after the spares"
}
