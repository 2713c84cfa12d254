# Placement stage

source [file join [file dirname [info script]] common.tcl]
load_stage $results_dir/3_gpl.odb
check_constraints

# Keep the scan enable tree as built
set_dont_touch [get_cells scan_en_tree_*]

# Place again for timing
global_placement -timing_driven -density $place_density

# Repair
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_supplies

# Report timing at the slow corner and utilization
estimate_parasitics -placement
set timing_report $reports_dir/4_place_timing.rpt
report_tns > $timing_report
report_wns >> $timing_report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
puts [format "Timing: WNS %.1f ps, TNS %.1f ps at the slow corner" [sta::worst_slack -max] [sta::total_negative_slack -max]]
source $flow_dir/../scripts/utilization.tcl

# Estimate the static drop at the slow corner's supply, with the libraries' power
foreach {layer resistance} $supply_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0
foreach {net level} [list VDD $supply_voltage VSS 0] {
  set voltage_file $reports_dir/4_place_$net.csv
  analyze_power_grid -net $net -voltage_file $voltage_file
  set worst_cell 0.0
  set worst_macro 0.0
  set csv [open $voltage_file]
  gets $csv
  while {[gets $csv line] >= 0} {
    lassign [split $line ,] inst pin layer x y voltage
    set drop [expr {abs($voltage - $level)}]
    if {[[[[ord::get_db_block] findInst $inst] getMaster] isBlock]} {
      set worst_macro [expr {max($worst_macro, $drop)}]
    } else {
      set worst_cell [expr {max($worst_cell, $drop)}]
    }
  }
  close $csv
  puts [format "Power grid: worst %s drop %.1f mV (%.2f%%) at cells, %.1f mV at macros" \
    $net [expr {1000 * $worst_cell}] [expr {100 * $worst_cell / $supply_voltage}] [expr {1000 * $worst_macro}]]
}

# Save
write_db $results_dir/4_place.odb
write_def $results_dir/4_place.def
write_verilog $results_dir/4_place.v
