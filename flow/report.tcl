# Placed timing in the functional mode

source [file join [file dirname [info script]] common.tcl]
load_stage $results_dir/4_place.odb
estimate_parasitics -placement

# Report the slow corner
set timing_report $reports_dir/4_place_func.rpt
report_tns > $timing_report
report_wns >> $timing_report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
puts [format "Timing: WNS %.1f ps, TNS %.1f ps at the slow corner in the functional mode" \
  [sta::worst_slack -max] [sta::total_negative_slack -max]]
source $flow_dir/../scripts/utilization.tcl
