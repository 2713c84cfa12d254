# Clock tree stage

source [file join [file dirname [info script]] common.tcl]
load_stage $results_dir/4_place.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Keep the scan enable tree as built
set_dont_touch [get_cells scan_en_tree_*]

# Take the macros' clock pins off the clock, because the tree builder would put them on a
# tree of their own and clock them far ahead of the registers
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ni $macro_masters} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in $macro_clock_names} {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend macro_clock_pins $iterm [$net getName]
        $iterm disconnect
      }
    }
  }
}
puts "Clock tree: [expr {[llength $macro_clock_pins] / 2}] macro clock pins set aside"

# Take the spare flops' clock pins off the clock as well. They have no paths to time, and
# at the top they stand along the whole band, where they would draw the tree out to its ends.
set spare_clock_pins {}
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}* [$inst getName]] && [[$inst getMaster] isSequential]} {
    set iterm [$inst findITerm CLK]
    lappend spare_clock_pins $iterm [[$iterm getNet] getName]
    $iterm disconnect
  }
}
puts "Clock tree: [expr {[llength $spare_clock_pins] / 2}] spare flop clock pins set aside"

# Price clock wires as the upper layers that they are routed on
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Drive each clock port from a buffer at its pin, because the level's timing view would
# give the wire from the pin to the tree's root as one lumped load, which the view's user
# then drives more slowly than the layout does
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax])}]
    set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - [dbu 0.27])}]
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell $clock_root_buffer \
      -buffer_name clock_pin_buffer_[get_full_name $source] -location [list [microns $x] [microns $y]]
  }
}
set_dont_touch [get_cells clock_pin_buffer_*]

# Build the tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$clock_tree_options
set_propagated_clock [all_clocks]

# Delay each partition's clock pin until its registers, at the mean insertion that its
# views report, meet the top's registers on average. The tree builder balances a block to
# the latest sink of its view, which leaves the partitions' registers ahead of the top's.
if {[info exists partition_master]} {
  set insertion [read_insertion]
  set partitions [instances_of $partition_master]

  # In each round, give every partition that is still ahead a buffer, time each delay cell
  # of the settings in it, and keep the cell, or none, that leaves the smallest gap
  set delay_buffers 0
  dict for {clock_name internal} $insertion {
    for {set round 0} {$round < $partition_clock_rounds} {incr round} {
      set gaps [partition_gaps $partitions $clock_name $internal $corner]
      set trial {}
      set best {}
      foreach inst $partitions {
        set name [$inst getName]
        set gap [dict get $gaps $name]
        puts [format "Clock tree: %s at %s, %s registers %+.1f ps from the top's mean of %.1f ps" \
          $clock_name $corner $name [expr {-$gap}] [dict get $gaps top_mean]]
        if {$gap > $partition_clock_tolerance} {
          dict set trial $name [add_delay_buffer $inst $clock_name $delay_buffers]
          dict set best $name [list {} [expr {abs($gap)}]]
          incr delay_buffers
        }
      }
      if {![dict size $trial]} {
        break
      }
      foreach master $partition_clock_buffers {
        dict for {name buffer} $trial {
          $buffer swapMaster [$db findMaster $master]
        }
        set trial_gaps [partition_gaps $partitions $clock_name $internal $corner]
        dict for {name buffer} $trial {
          set gap [expr {abs([dict get $trial_gaps $name])}]
          if {$gap < [lindex [dict get $best $name] 1]} {
            dict set best $name [list $master $gap]
          }
        }
      }
      set kept 0
      dict for {name buffer} $trial {
        set master [lindex [dict get $best $name] 0]
        if {$master eq ""} {
          remove_delay_buffer $buffer
        } else {
          $buffer swapMaster [$db findMaster $master]
          set_dont_touch [get_cells [$buffer getName]]
          incr kept
        }
      }
      if {!$kept} {
        break
      }
    }
  }
  set delay_cells {}
  foreach inst [$block getInsts] {
    if {[string match partition_clock_delay_* [$inst getName]]} {
      lappend delay_cells [[$inst getMaster] getName]
    }
  }
  puts "Clock tree: [llength $delay_cells] delay buffers at partition clock pins, [lsort $delay_cells]"
  global_connect
  detailed_placement
}

# Walk a tree from its root net down to the leaf buffers that clock registers, and return
# the one nearest a box with its distance
proc nearest_leaf {root box} {
  set best_leaf NULL
  set best_distance inf
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set out_net [[$inst findITerm Y] getNet]
      if {$out_net eq "NULL"} {
        continue
      }
      lappend pending $out_net
      set feeds_registers 0
      foreach sink [$out_net getITerms] {
        if {[string match SDF* [[[$sink getInst] getMaster] getName]]} {
          set feeds_registers 1
          break
        }
      }
      set leaf_box [$inst getBBox]
      set distance [expr {abs([$leaf_box xCenter] - [$box xCenter]) + abs([$leaf_box yCenter] - [$box yCenter])}]
      if {$feeds_registers && $distance < $best_distance} {
        set best_distance $distance
        set best_leaf $inst
      }
    }
  }
  list $best_leaf $best_distance
}

# Give each macro a buffer of its own beside the leaf buffer of the register tree that sits
# nearest to it, fed from the same net, so that the macro is clocked with the registers
# around it and its pin load stays off their leaf
set macro_buffers 0
set pins_by_macro {}
foreach {iterm root_name} $macro_clock_pins {
  dict lappend pins_by_macro [[$iterm getInst] getName] $iterm $root_name
}
dict for {macro_name pins} $pins_by_macro {
  set root [$block findNet [lindex $pins 1]]
  set pin_box [[lindex $pins 0] getBBox]

  lassign [nearest_leaf $root $pin_box] best_leaf best_distance
  if {$best_leaf eq "NULL"} {
    error "no leaf buffer of the [$root getName] tree for $macro_name"
  }

  # Add the buffer and move the macro's clock pins onto it
  set buffer [odb::dbInst_create $block [$db findMaster $macro_clock_buffer] macro_clock_buffer_$macro_buffers]
  set net [odb::dbNet_create $block macro_clock_net_$macro_buffers]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best_leaf findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach {iterm root_name} $pins {
    $iterm connect $net
  }
  $buffer setLocation [expr {[$pin_box xCenter] + [dbu [expr {$macro_halo + 1.0}]]}] [$pin_box yCenter]
  $buffer setPlacementStatus PLACED
  incr macro_buffers
  puts [format "Clock tree: %s on its own buffer beside %s, %.1f um from the pin" $macro_name \
    [$best_leaf getName] [microns $best_distance]]
}
# Hang each spare flop on the nearest leaf of the register tree
foreach {iterm root_name} $spare_clock_pins {
  lassign [nearest_leaf [$block findNet $root_name] [$iterm getBBox]] leaf distance
  if {$leaf eq "NULL"} {
    error "no leaf buffer of the $root_name tree for [[$iterm getInst] getName]"
  }
  $iterm connect [[$leaf findITerm Y] getNet]
}
puts "Clock tree: [expr {[llength $spare_clock_pins] / 2}] spare flops on their nearest leaf buffers"

global_connect
detailed_placement

# Read the constraints again, now that the tree is built, so that port budgets count from
# the registers' mean clock arrival at every corner
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair limits, setup and hold at every corner loaded
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin -setup_margin $hold_setup_margin

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_supplies

# Report timing and the tree
estimate_parasitics -placement
set timing_report $reports_dir/5_cts_timing.rpt
report_tns > $timing_report
report_wns >> $timing_report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded >> $timing_report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
puts [format "Timing: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, over corners %s" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] $corners]
source $flow_dir/../scripts/clock_report.tcl
source $flow_dir/../scripts/utilization.tcl

# Save
write_db $results_dir/5_cts.odb
write_def $results_dir/5_cts.def
write_verilog $results_dir/5_cts.v
