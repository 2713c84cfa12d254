# Partition views

source [file join [file dirname [info script]] common.tcl]
set stage $::env(ABSTRACT_STAGE)
if {$stage in {5_cts 6_final}} {
  set ::clock_tree_built 1
}
load_stage $results_dir/$stage.odb

# Time the routed partition on extracted wires, the placed one on estimates
if {$stage eq "6_final"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $results_dir/abstract_$corner.spef
  read_spef $results_dir/abstract_$corner.spef
} else {
  estimate_parasitics -placement
}
if {[info exists ::clock_tree_built]} {
  read_constraints $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

# Block every layer the partition uses, leaving its pins open
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $results_dir/$design.lef
}

# Write this corner's timing view
set views {SS {} TT _typical FF _fast}
set view $results_dir/$design[dict get $views $corner].lib
write_timing_model -library_name ${design}[dict get $views $corner] $view
puts [format "Views: %s from %s at %s, setup WNS %.1f ps, hold WNS %.1f ps" [file tail $view] $stage $corner \
  [sta::worst_slack -max] [sta::worst_slack -min]]
