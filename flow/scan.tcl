# Scan stage

source [file join [file dirname [info script]] common.tcl]
load_stage $results_dir/2_spares.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Swap every flop for the scan flop of the same drive and threshold
set scan_en_net [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match DFF* $master_name]} {
    continue
  }
  if {![regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive suffix]} {
    error "flop [$inst getName] is a $master_name, which has no scan twin"
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_$suffix]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  incr swapped
}
puts "Scan: $swapped flops swapped"
global_connect
check_supplies

# Place once to find where the flops sit
global_placement -density $place_density
source $flow_dir/scan_chains.tcl

# Check and save
check_constraints
check_macros
check_supplies
source $flow_dir/../scripts/utilization.tcl
write_db $results_dir/3_gpl.odb
write_def $results_dir/3_gpl.def
write_verilog $results_dir/3_gpl.v
