# Routing stage

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage $results_dir/5_cts.odb
set_propagated_clock [all_clocks]
set_dont_touch [get_cells scan_en_tree_*]

# Route globally, stopping on any overflow
set_routing_layers -signal [lindex [split $signal_layers -] 0]-$route_top_layer \
  -clock [lindex [split $clock_layers -] 0]-$route_top_layer
set_global_routing_layer_adjustment [lindex [split $signal_layers -] 0]-$route_top_layer $route_adjustment
global_route -congestion_report_file $reports_dir/6_congestion.rpt
puts "Routing: global route without overflow"

# Judge timing on the global routes, and repair there
estimate_parasitics -global_routing
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
puts [format "Timing: global route before repair, setup WNS %.1f ps, hold WNS %.1f ps" \
  [sta::worst_slack -max] [sta::worst_slack -min]]
global_route -start_incremental

# Buffer each input port that earlier repairs left driving logic directly, because sign-off
# wants a buffer between every switching port and the logic. Buffer it too where a load lies
# farther from the pin than the reach of the settings, since the level's timing view would
# give that wire to the driver outside as one lumped load, slower than it is. Setup repair
# then keeps every buffer, so that it cannot take these out again.
set port_buffers 0
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"
      || [$bterm getName] in $clock_ports} {
    continue
  }
  set pin_box [$bterm getBBox]
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    set load_box [[$iterm getInst] getBBox]
    set distance [expr {abs([$load_box xCenter] - [$pin_box xCenter]) + abs([$load_box yCenter] - [$pin_box yCenter])}]
    if {![$master isBlock] && (![string match BUF* [$master getName]] || $distance > [dbu $port_buffer_reach])} {
      set bare 1
    }
  }
  if {$bare} {
    set box [$bterm getBBox]
    insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name port_buffer -net_name port_net \
      -location [list [microns [$box xCenter]] [microns [$box yCenter]]]
    incr port_buffers
  }
}
puts "Routing: $port_buffers input ports buffered"

# Repair
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin 0 -skip_buffer_removal
repair_timing -hold -hold_margin $route_hold_margin -setup_margin $hold_setup_margin

# Legalize and route the changes
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/6_congestion_repair.rpt
estimate_parasitics -global_routing
set setup_wns [sta::worst_slack -max]
puts [format "Timing: global route after repair, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  $setup_wns [sta::total_negative_slack -max] [sta::worst_slack -min]]

# Stop here if setup is far from met, because detailed routing would not close it
if {$setup_wns < $route_wns_limit} {
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports_dir/6_global_route_timing.rpt
  error [format "setup misses by %.1f ps at global route, beyond the %.1f ps that routing may take" \
    $setup_wns $route_wns_limit]
}

# Fill the rows before detailed routing, so that the router sees the decaps' metal
set fillers {}
foreach flavor $cell_flavors {
  foreach filler $filler_cells {
    lappend fillers ${filler}_ASAP7_75t_$flavor
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# Route in detail and count what the router left
proc count_violations {drc_report} {
  set violations 0
  set nets {}
  set report [open $drc_report]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type*" $line]} {
      incr violations
    }
    foreach {-> net} [regexp -all -inline {net:(\S+)} $line] {
      lappend nets $net
    }
  }
  close $report
  return [list $violations [lsort -unique $nets]]
}
set drc_report $reports_dir/6_route_drc.rpt
detailed_route -output_drc $drc_report -top_routing_layer $route_top_layer -verbose 1
lassign [count_violations $drc_report] violations nets

# Route the nets of any violation again from their guides, since the router's last passes
# can leave a few markers that a fresh start on those nets clears
for {set round 1} {$violations > 0 && $round <= $reroute_rounds} {incr round} {
  puts "Routing: round $round, $violations violations on [llength $nets] nets routed again"
  foreach name $nets {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $drc_report -top_routing_layer $route_top_layer -verbose 1
  lassign [count_violations $drc_report] violations nets
}
puts "Routing: $violations router violations left"

# Check antennas
set antenna_violations [check_antennas]
puts "Routing: $antenna_violations antenna violations"
check_macros
check_supplies

# Save before extraction, which drops the router's patches
write_db $results_dir/6_final.odb
write_def $results_dir/6_final.def
write_verilog $results_dir/6_final.v

# Report timing on extracted wires at every corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/6_final.spef

# Read the parasitics into each corner, since a single read left the fast corner off sign-off's figures
if {[llength $corners] > 1} {
  foreach lib_corner $corners {
    read_spef -corner $lib_corner $results_dir/6_final.spef
  }
} else {
  read_spef $results_dir/6_final.spef
}
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set timing_report $reports_dir/6_final_timing.rpt
report_tns > $timing_report
report_wns >> $timing_report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded >> $timing_report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
puts [format "Timing: routed, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
source $flow_dir/../scripts/clock_report.tcl
source $flow_dir/../scripts/utilization.tcl
if {$violations > 0} {
  error "$violations router violations are left"
}
