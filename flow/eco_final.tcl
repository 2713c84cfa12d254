# ECO database and timing

source [file join [file dirname [info script]] common.tcl]
source $::env(ECO_OPTIONS)
set ::clock_tree_built 1
read_def $::env(ECO_ROUTED_DEF)
read_constraints $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# Check the spliced wiring
set wiring_faults [count_wiring_faults]
puts "Routing: $wiring_faults wiring faults"
set drc_report $reports_dir/7_eco_final_drc.rpt
check_layout_rules $drc_report
set violations 0
set report [open $drc_report]
foreach line [split [read $report] \n] {
  if {[string match "violation type*" $line]} {
    incr violations
  }
}
close $report
puts "Routing: $violations rule violations in the spliced layout"
set antenna_violations [check_antennas]
puts "Routing: $antenna_violations antenna violations"
check_macros
check_supplies

# Keep repairs off the spare gates and tie nets again, as the spare stage does
set spare_count 0
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}* [$inst getName]] && ![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
    incr spare_count
  }
}
foreach net [$block getNets] {
  if {[regexp "^${spare_prefix}\[0-9\]+_tie_(hi|lo)$" [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "Spares: $spare_count spare gates and tie cells kept from repair"

# Save the ECO's layout
write_db $results_dir/7_eco.odb
write_def $results_dir/7_eco.def
write_verilog $results_dir/7_eco.v

# Time it on extracted wires at every corner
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

# Report the paths through the taken spares
set taken {}
set list_file [open $results_dir/taken_spares.txt]
foreach line [split [string trim [read $list_file]] \n] {
  lappend taken [lindex $line 0]
}
close $list_file
set outputs [lmap name $taken {get_pins $name/Y}]
set eco_report $reports_dir/7_eco_new_logic.rpt
report_checks -path_delay max -through $outputs -group_path_count 5 -format full_clock_expanded > $eco_report
report_checks -path_delay min -through $outputs -group_path_count 5 -format full_clock_expanded >> $eco_report
set worst_setup 1e9
set worst_hold 1e9
foreach pin $outputs {
  set worst_setup [expr {min($worst_setup, [get_property $pin slack_max])}]
  set worst_hold [expr {min($worst_hold, [get_property $pin slack_min])}]
}
puts [format "Timing: through the taken spares, setup slack %.1f ps, hold slack %.1f ps" $worst_setup $worst_hold]
puts [format "Timing: after the ECO, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
source $flow_dir/../scripts/clock_report.tcl
source $flow_dir/../scripts/utilization.tcl
if {$wiring_faults > 0 || $violations > 0} {
  error "the ECO's layout has $wiring_faults wiring faults and $violations rule violations"
}
