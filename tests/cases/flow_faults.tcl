# Faults for the stage checks

source [file join [file dirname [file normalize [info script]]] .. .. flow common.tcl]
set block ""

switch $::env(FLOW_FAULT) {
  unmatched -
  untimed {
    read_verilog $::env(SYNTH_NETLIST_FILES)
    link_design $design
    read_constraints $::env(SDC_FILE)
    check_constraints
  }
  macro {
    # Push a beat buffer half off the west edge of the core
    read_db $results_dir/1_floorplan.odb
    set inst [lindex [instances_of fakeregfile_128x64] 0]
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[lindex $location 0] - [dbu 4.0]}] [lindex $location 1]
    $inst setPlacementStatus FIRM
    check_macros
  }
  supply {
    # Cut one flop off the ground net
    read_db $results_dir/2_pdn.odb
    set flop [lindex [instances_of DFFHQN*] 0]
    [$flop findITerm VSS] disconnect
    check_supplies
  }
}
puts "flow_faults: $::env(FLOW_FAULT) passed every check"
