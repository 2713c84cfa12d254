# Floorplan stage

source [file join [file dirname [info script]] common.tcl]

# Read the netlist
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $design
read_constraints $::env(SDC_FILE)
check_constraints
source $platform_dir/setRC.tcl
restrict_cells

# Make the die and rows, keeping the rails off the die edge
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place macros, pins and blockages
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
