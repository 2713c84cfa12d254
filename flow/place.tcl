# Placement stage

source [file join [file dirname [info script]] common.tcl]
load_stage $results_dir/3_gpl.odb
check_constraints

# Keep the scan enable tree as built
set_dont_touch [get_cells scan_en_tree_*]

# Place again for timing
global_placement -timing_driven -density $place_density

# Lift the fences once the units sit in their strips, because buffers that repairs put on
# wires leaving a strip would else stay in the strip, far from their loads
foreach group [[ord::get_db_block] getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
}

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

# Save
write_db $results_dir/4_place.odb
write_def $results_dir/4_place.def
write_verilog $results_dir/4_place.v
