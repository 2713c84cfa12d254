# Clock tree stage

source [file join [file dirname [info script]] common.tcl]
load_stage $results_dir/4_place.odb
set block [ord::get_db_block]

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

# Price clock wires as the upper layers that they are routed on
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Build the tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -no_inverters
set_propagated_clock [all_clocks]

# Hang each macro clock pin on the leaf net of the register tree whose driver sits
# nearest to it, so that the macro is clocked with the registers around it
foreach {iterm root_name} $macro_clock_pins {
  set root [$block findNet $root_name]
  set pin_box [$iterm getBBox]
  set best_net NULL
  set best_distance inf
  set pending [list $root]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set feeds_registers 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal] && [[$load getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set load_master [[$load getInst] getMaster]
      if {[string match SDF* [$load_master getName]] || [string match DFF* [$load_master getName]]} {
        set feeds_registers 1
      } elseif {[regexp {^BUF} [$load_master getName]]} {
        set out [[$load getInst] findITerm Y]
        if {[$out getNet] ne "NULL" && [[$out getNet] getName] ni $seen} {
          lappend seen [[$out getNet] getName]
          lappend pending [$out getNet]
        }
      }
    }
    if {$feeds_registers && $net ne $root} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          set box [[$driver getInst] getBBox]
          set distance [expr {abs([$box xCenter] - [$pin_box xCenter]) + abs([$box yCenter] - [$pin_box yCenter])}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best_net $net
          }
        }
      }
    }
  }
  if {$best_net eq "NULL"} {
    error "no leaf of the $root_name tree for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  $iterm connect $best_net
  puts [format "Clock tree: %s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best_net getName] [microns $best_distance]]
}

# Read the constraints again, now that the tree is built, so that port budgets count from
# the registers' mean clock arrival at every corner
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair limits, setup and hold at every corner loaded
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin -setup_margin 0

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
