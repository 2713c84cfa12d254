# Partition views

source [file join [file dirname [info script]] common.tcl]
set stage $::env(ABSTRACT_STAGE)
set routed [expr {$stage in {6_final 7_eco}}]
if {$routed || $stage eq "5_cts"} {
  set ::clock_tree_built 1
}
load_stage $results_dir/$stage.odb

# Time a routed level on extracted wires, a placed one on estimates
if {$routed} {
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

# Write the mean clock arrival at the registers behind each clock port, which the view
# gives only as its earliest and latest sink. The top balances its tree to the mean. Give
# the clock ports the slew of the buffer that drives them from beside the pin at the level
# above, because an ideal edge reaches the registers about 8 ps sooner, and a driving cell
# would add its own delay.
set_input_transition $clock_port_transition [get_ports [lmap clock [all_clocks] {get_name $clock}]]
set insertion_file $results_dir/$design[dict get $views $corner]_insertion.txt
set insertion [open $insertion_file w]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set arrivals {}
  set port_arrival 0.0
  if {[info exists ::clock_tree_built]} {
    with_output_to_variable text {report_arrival -digits 3 [get_ports $clock_name]}
    if {![regexp "\\($clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "no arrival of $clock_name at its port"
    }
    set port_arrival [expr {($early + $late) / 2.0}]
  }
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set master [get_name [get_lib_cells -of_objects [$pin instance]]]
    if {[string match ICG* $master] || $master in $macro_masters
        || ([info exists partition_master] && $master eq $partition_master)} {
      continue
    }
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {[regexp "\\($clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      lappend arrivals [expr {($early + $late) / 2.0 - $port_arrival}]
    }
  }
  if {![llength $arrivals]} {
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  puts $insertion [format "%s %.1f %.1f %.1f %d" $clock_name $mean \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
  puts [format "Views: %s at %s, %d registers at %.1f ps mean from the clock port" $clock_name $corner \
    [llength $arrivals] $mean]
}
close $insertion
puts [format "Views: %s from %s at %s, setup WNS %.1f ps, hold WNS %.1f ps" [file tail $view] $stage $corner \
  [sta::worst_slack -max] [sta::worst_slack -min]]
