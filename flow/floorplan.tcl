# Floorplan stage

source [file join [file dirname [info script]] common.tcl]

# Read the netlist
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $design
read_constraints $::env(SDC_FILE)
check_constraints
source $platform_dir/setRC.tcl
restrict_cells

# Lay out the level: die, rows, macros, pins and blockages
source $flow_dir/$design/floorplan.tcl

# Cut rows round the macros and insert taps
set tap_master TAPCELL_ASAP7_75t_[lindex $cell_flavors 0]
tapcell -distance $tap_distance \
  -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Check and save
check_macros
report_design_area
write_db $results_dir/1_floorplan.odb
write_def $results_dir/1_floorplan.def
