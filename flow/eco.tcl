# ECO stage

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage $results_dir/6_final.odb
set block [ord::get_db_block]

# Time the routed layout on its own parasitics, read into each corner
foreach lib_corner $corners {
  read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $lib_corner] : {}}] $results_dir/6_final.spef
}
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
puts [format "Timing: before the ECO, setup WNS %.1f ps, hold WNS %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# Note each cell's master and place, to find what the ECO touches
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Give each buffer that drives a partition's scan enable pin the stronger drive of the
# settings, since the partition's view allows less slew than the tree's other loads. The
# functional constraints hold scan_en constant, so the repairs never see this slew, and
# would size the buffers down again unless they are kept.
remove_fillers
global_route -start_incremental
set db [ord::get_db]
set upsized 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst findITerm scan_en] eq "NULL"} {
    continue
  }
  set net [[$inst findITerm scan_en] getNet]
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUF* [[$driver getMaster] getName]] \
      && [[$driver getMaster] getName] ne $eco_scan_leaf_buffer} {
      $driver swapMaster [$db findMaster $eco_scan_leaf_buffer]
      $driver setDoNotTouch 1
      incr upsized
    }
  }
}
puts "Routing: ECO gave $upsized scan enable buffers at partition pins a $eco_scan_leaf_buffer"

# Trim each partition's clock delay on the routed parasitics, since routing brings the clock
# to some partition pins later than the placement's estimate that the tree stage balanced.
# Try every delay cell of the settings, and taking out the buffer at the pin, and keep
# whatever leaves the partition's registers nearest the top's mean.
set rejoined_nets {}
if {[info exists partition_master]} {
  set partitions [instances_of $partition_master]
  set added 0
  dict for {clock_name internal} [read_insertion] {
    set gaps [partition_gaps $partitions $clock_name $internal $corner routed]
    set top_mean [dict get $gaps top_mean]
    foreach inst $partitions {
      set name [$inst getName]
      set pin [get_pins $name/$clock_name]
      set gap [dict get $gaps $name]
      set before_gap $gap
      if {abs($gap) <= $partition_clock_tolerance} {
        continue
      }
      set driver {}
      foreach iterm [[[$inst findITerm $clock_name] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match partition_clock_delay_* [[$iterm getInst] getName]]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" && $gap > 0} {
        set driver [add_delay_buffer $inst $clock_name eco_$added]
        incr added
        set best [list {} $gap]
      } elseif {$driver eq ""} {
        continue
      } else {
        $driver setDoNotTouch 0
        set best [list [[$driver getMaster] getName] $gap]
      }
      foreach master $partition_clock_buffers {
        $driver swapMaster [$db findMaster $master]
        set trial_gap [expr {$top_mean - [clock_arrival $pin $clock_name $corner] - $internal}]
        if {abs($trial_gap) < abs([lindex $best 1])} {
          set best [list $master $trial_gap]
        }
      }
      if {[lindex $best 0] eq ""} {
        lappend rejoined_nets [remove_delay_buffer $driver]
        set best [list none [expr {$top_mean - [clock_arrival $pin $clock_name $corner] - $internal}]]
      } else {
        $driver swapMaster [$db findMaster [lindex $best 0]]
        if {$gap < 0} {
          set master_name [lindex $best 0]
          set rejoined [remove_delay_buffer $driver]
          set removed_gap [expr {$top_mean - [clock_arrival $pin $clock_name $corner] - $internal}]
          if {abs($removed_gap) < abs([lindex $best 1])} {
            lappend rejoined_nets $rejoined
            set best [list none $removed_gap]
          } else {
            set driver [add_delay_buffer $inst $clock_name eco_$added $master_name]
            incr added
          }
        }
        if {[lindex $best 0] ne "none"} {
          $driver setDoNotTouch 1
        }
      }
      puts [format "Clock tree: %s registers %+.1f ps from the top's mean, %+.1f ps with %s at the pin" \
        $name [expr {-$before_gap}] [expr {-[lindex $best 1]}] [lindex $best 0]]
    }
  }
}

# Repair slew and capacitance, then setup, by resizing cells in place, then hold
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_buffer_removal -skip_gate_cloning \
  -skip_pin_swap -skip_cell_moves
repair_timing -hold -hold_margin $route_hold_margin -setup_margin 0 -skip_buffer_removal
detailed_placement

# Route again the nets of every cell that changed its master or place
set changed 0
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net $rejoined_nets {
  dict set nets [$net getName] $net
}
foreach net [dict values $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Routing: ECO changed $changed cells, [dict size $nets] nets routed again"
global_route -end_incremental -congestion_report_file $reports_dir/7_eco_congestion.rpt
set drc_report $reports_dir/7_eco_drc.rpt
detailed_route -output_drc $drc_report -top_routing_layer $route_top_layer -verbose 1
set violations 0
set report [open $drc_report]
foreach line [split [read $report] "\n"] {
  if {[string match "violation type*" $line]} {
    incr violations
  }
}
close $report
puts "Routing: $violations router violations left after the ECO"

# Fill the rows again
set fillers {}
foreach flavor $cell_flavors {
  foreach filler $filler_cells {
    lappend fillers ${filler}_ASAP7_75t_$flavor
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
check_macros
check_supplies

# Save before extraction, which drops the router's patches
write_db $results_dir/7_eco.odb
write_def $results_dir/7_eco.def
write_verilog $results_dir/7_eco.v

# Report timing on extracted wires at every corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/7_eco.spef
foreach lib_corner $corners {
  read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $lib_corner] : {}}] $results_dir/7_eco.spef
}
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set timing_report $reports_dir/7_eco_timing.rpt
report_tns > $timing_report
report_wns >> $timing_report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded >> $timing_report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
puts [format "Timing: after the ECO, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
source $flow_dir/../scripts/clock_report.tcl
source $flow_dir/../scripts/utilization.tcl
if {$violations > 0} {
  error "$violations router violations are left after the ECO"
}
