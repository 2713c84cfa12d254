# Power grid stage

source [file join [file dirname [info script]] common.tcl]
load_stage $results_dir/1_floorplan.odb

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the level's grid
source $flow_dir/$design/grid.tcl
pdngen

# Check and save
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
check_supplies
write_db $results_dir/2_pdn.odb
write_def $results_dir/2_pdn.def
