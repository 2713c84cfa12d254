# Top with the ECO'd partition

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
set base_dir $::env(ECO_BASE_DIR)
load_stage $base_dir/7_eco.odb

# Time the released top on its own parasitics with the ECO'd partition's views
foreach lib_corner $corners {
  read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $lib_corner] : {}}] $base_dir/7_eco.spef
}
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set setup_wns [sta::worst_slack -max]
set hold_wns [sta::worst_slack -min]
puts [format "Timing: released top with the ECO'd partition, setup WNS %.1f ps, hold WNS %.1f ps" $setup_wns $hold_wns]

# Stop on a miss, since the top's netlist, placement and routing must stay as released
if {$setup_wns < 0 || $hold_wns < 0} {
  report_checks -path_delay min_max -group_path_count 10 -format full_clock_expanded > $reports_dir/7_eco_timing.rpt
  error "the released top misses timing with the ECO'd partition, and needs a repair step"
}
check_macros
check_supplies

# Write the top again, with its own parasitics
write_db $results_dir/7_eco.odb
write_def $results_dir/7_eco.def
write_verilog $results_dir/7_eco.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/7_eco.spef
set timing_report $reports_dir/7_eco_timing.rpt
report_tns > $timing_report
report_wns >> $timing_report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded >> $timing_report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded >> $timing_report
source $flow_dir/../scripts/clock_report.tcl
source $flow_dir/../scripts/utilization.tcl
