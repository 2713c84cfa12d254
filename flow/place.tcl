# Placement stage

source [file join [file dirname [info script]] common.tcl]
load_stage $results_dir/3_gpl.odb

# Keep the scan enable tree as built
set_dont_touch [get_cells scan_en_tree_*]

# Place again for timing, then repair
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_supplies

# Report timing at the slow corner
estimate_parasitics -placement
puts [format "Timing: WNS %.1f ps, TNS %.1f ps at the slow corner in the layout mode" \
  [sta::worst_slack -max] [sta::total_negative_slack -max]]

# Save
write_db $results_dir/4_place.odb
write_def $results_dir/4_place.def
write_verilog $results_dir/4_place.v
