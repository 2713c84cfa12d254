# Partition abstract

source [file join [file dirname [info script]] common.tcl]
load_stage $results_dir/4_place.odb
estimate_parasitics -placement

# Block every layer the partition uses, leaving its pins open
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $results_dir/$design.lef
}

# Time the partition at this corner, with ideal input drivers, because the model
# would otherwise count the clock port's driver into every arc
set_drive 0 [all_inputs]
set views {SS {} TT _typical FF _fast}
write_timing_model -library_name ${design}[dict get $views $corner] $results_dir/$design[dict get $views $corner].lib
