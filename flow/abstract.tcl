# Partition abstract

source [file join [file dirname [info script]] common.tcl]
load_stage $results_dir/4_place.odb
estimate_parasitics -placement

# Block every layer the partition uses, leaving its pins open
write_abstract_lef -bloat_occupied_layers $results_dir/$design.lef

# Time the partition at the slow corner
write_timing_model -library_name ${design}_ss $results_dir/$design.lib
