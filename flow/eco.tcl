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
      $driver setDoNotTouch 0
      $driver swapMaster [$db findMaster $eco_scan_leaf_buffer]
      $driver setDoNotTouch 1
      incr upsized
    }
  }
}
puts "Routing: ECO gave $upsized scan enable buffers at partition pins a $eco_scan_leaf_buffer"

# Trim each partition's clock delay on the routed parasitics, since routing brings the clock
# to some partition pins later than the placement's estimate that the tree stage balanced.
# Try every delay cell of the settings in the buffer at the pin, and taking that buffer out
# with every cell in the one before it, and keep whatever leaves the partition's registers
# nearest the top's mean.
set rejoined_nets {}

# Move the spare flops that stand far from their leaf buffer onto a buffer of their own,
# placed beside that leaf and fed from its net. The tree stage hangs each spare flop on the
# nearest leaf, and at the top's west end two leaves each reach along the band to spare
# flops up to 118 um away, whose clock edge at TT (61.8 ps at spare_00 in run 118) passed
# sign-off's 60 ps limit. The leaf then drives its registers and one buffer; the buffer
# drives the far flops. No net of the tree above the leaf changes, so the registers'
# arrivals stay as routed but for the leaf's own, which loses its longest wire. The leaf's
# net is routed again.
set spare_clock_buffers 0
set spare_clock_moved 0
if {[info exists spare_clock_reach]} {
  set far_spares {}
  foreach inst [$block getInsts] {
    if {![string match ${spare_prefix}* [$inst getName]] || ![[$inst getMaster] isSequential]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set leaf ""
    foreach iterm [[$clock_pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf [$iterm getInst]
      }
    }
    if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} {
      error "no leaf buffer drives the clock of [$inst getName]"
    }
    set flop_box [$inst getBBox]
    set leaf_box [$leaf getBBox]
    set distance [expr {abs([$flop_box xCenter] - [$leaf_box xCenter]) + abs([$flop_box yCenter] - [$leaf_box yCenter])}]
    if {$distance > [dbu $spare_clock_reach]} {
      dict lappend far_spares [$leaf getName] $clock_pin
    }
  }
  dict for {leaf_name pins} $far_spares {
    set leaf [$block findInst $leaf_name]
    set leaf_net [[$leaf findITerm Y] getNet]
    set buffer [odb::dbInst_create $block [$db findMaster $spare_clock_buffer] spare_clock_buffer_$spare_clock_buffers]
    set net [odb::dbNet_create $block spare_clock_net_$spare_clock_buffers]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $leaf_net
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
      $pin disconnect
      $pin connect $net
      incr spare_clock_moved
    }
    set box [$leaf getBBox]
    $buffer setLocation [$box xMax] [$box yMin]
    $buffer setPlacementStatus PLACED
    lappend rejoined_nets $leaf_net
    incr spare_clock_buffers
    puts "Clock tree: [llength $pins] spare flops from $leaf_name onto a buffer of their own beside it"
  }
}
puts "Clock tree: $spare_clock_moved spare flops beyond the reach of their leaf on $spare_clock_buffers buffers of their own"

if {[info exists partition_master]} {
  set partitions [instances_of $partition_master]
  set added 0

  # Gap of a partition's registers behind the top's mean, the larger of the two corners
  proc corner_gap {pin clock_name bases} {
    set worst 0.0
    dict for {scene base} $bases {
      set gap [expr {$base - [clock_arrival $pin $clock_name $scene]}]
      if {abs($gap) > abs($worst)} {
        set worst $gap
      }
    }
    return $worst
  }

  # Try each delay cell in one buffer and return the best with its gap, the buffer left so
  proc best_delay_cell {buffer pin clock_name bases} {
    global partition_clock_buffers db
    set best [list [[$buffer getMaster] getName] [corner_gap $pin $clock_name $bases]]
    foreach master $partition_clock_buffers {
      $buffer swapMaster [$db findMaster $master]
      set gap [corner_gap $pin $clock_name $bases]
      if {abs($gap) < abs([lindex $best 1])} {
        set best [list $master $gap]
      }
    }
    $buffer swapMaster [$db findMaster [lindex $best 0]]
    return $best
  }

  # Balance at every corner loaded, by the larger gap of the two
  dict for {clock_name internal} [read_insertion] {
    set bases {}
    set internals [dict create $corner $internal]
    foreach scene $corners {
      if {$scene ne $corner} {
        dict set internals $scene [dict get [read_insertion $scene] $clock_name]
      }
    }
    foreach scene $corners {
      set scene_gaps [partition_gaps $partitions $clock_name [dict get $internals $scene] $scene routed]
      dict set bases $scene [expr {[dict get $scene_gaps top_mean] - [dict get $internals $scene]}]
    }
    foreach inst $partitions {
      set name [$inst getName]
      set pin [get_pins $name/$clock_name]
      set gap [corner_gap $pin $clock_name $bases]
      if {abs($gap) <= $partition_clock_tolerance} {
        continue
      }

      # Find the delay buffers ahead of the pin, the nearest first
      set chain {}
      set net [[$inst findITerm $clock_name] getNet]
      while {1} {
        set driver {}
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal] && [string match partition_clock_delay_* [[$iterm getInst] getName]]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq ""} {
          break
        }
        $driver setDoNotTouch 0
        lappend chain $driver
        set net [[$driver findITerm A] getNet]
      }
      if {![llength $chain]} {
        if {$gap <= 0} {
          continue
        }
        lappend chain [add_delay_buffer $inst $clock_name eco_$added]
        incr added
      }

      # Keep the buffer at the pin with its best cell, or take it out and size the next one
      set pin_buffer [lindex $chain 0]
      set keep [best_delay_cell $pin_buffer $pin $clock_name $bases]
      set choice "[lindex $keep 0] at the pin"
      set result [lindex $keep 1]
      if {[llength $chain] > 1 || $gap < 0} {
        set next [lindex $chain 1]
        set next_master [expr {$next eq "" ? "" : [[$next getMaster] getName]}]
        set rejoined [remove_delay_buffer $pin_buffer]
        if {$next eq ""} {
          set removed [list none [corner_gap $pin $clock_name $bases]]
        } else {
          set removed [best_delay_cell $next $pin $clock_name $bases]
        }
        if {abs([lindex $removed 1]) < abs($result)} {
          lappend rejoined_nets $rejoined
          set chain [lrange $chain 1 end]
          set choice "[lindex $removed 0] at the pin, one buffer taken out"
          set result [lindex $removed 1]
        } else {
          if {$next ne ""} {
            $next swapMaster [$db findMaster $next_master]
          }
          lset chain 0 [add_delay_buffer $inst $clock_name eco_$added [lindex $keep 0]]
          incr added
        }
      }
      foreach buffer $chain {
        $buffer setDoNotTouch 1
      }
      puts [format "Clock tree: %s registers %+.1f ps from the top's mean, %+.1f ps with %s" \
        $name [expr {-$gap}] [expr {-$result}] $choice]
    }
  }
}

# Keep the input ports' buffers at the drive that routing gave them. Hold repair otherwise
# sizes them down on the lookup inputs, whose setup then misses by the buffer's 20 ps.
set_dont_touch [get_cells port_buffer*]

# Repair slew and capacitance with scan_en free, because the functional constraints hold it
# constant, which hides the slew of its nets from repair, while sign-off judges that slew in
# every mode. Then repair setup by resizing cells in place, and hold.
unset_case_analysis [get_ports scan_en]
repair_design -max_wire_length $max_wire_length
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_buffer_removal -skip_gate_cloning \
  -skip_pin_swap -skip_cell_moves
repair_timing -hold -hold_margin $route_hold_margin -setup_margin $hold_setup_margin -skip_buffer_removal

# Size again the cells of paths that the hold cells made late. The lookup inputs' paths need
# hold cells at FF and setup margin at SS through the same gates.
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_buffer_removal -skip_gate_cloning \
  -skip_pin_swap -skip_cell_moves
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
