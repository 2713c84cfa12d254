# IPv4 version check ECO

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
set base_dir $::env(ECO_BASE_DIR)
load_stage $base_dir/6_final.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Time the released layout on its own parasitics, read into each corner
foreach lib_corner $corners {
  read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $lib_corner] : {}}] $base_dir/6_final.spef
}
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
puts [format "Timing: released layout, setup WNS %.1f ps, hold WNS %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# Index instances by their plain names, since the database keeps the escapes of the netlist
set instances {}
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}

proc find_instance {pattern} {
  global instances
  set found [dict keys [dict filter $instances key $pattern]]
  if {[llength $found] != 1} {
    error "ECO: [llength $found] instances match '$pattern', one was expected"
  }
  return [dict get $instances [lindex $found 0]]
}

proc is_register {inst} {
  regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]
}

proc is_buffer {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

# Registers that a cell reaches through logic, by their names without bit and suffix
set register_fanout {}
proc fanout_registers {inst} {
  global register_fanout
  set name [$inst getName]
  if {[dict exists $register_fanout $name]} {
    return [dict get $register_fanout $name]
  }
  dict set register_fanout $name {}
  set registers {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set load_inst [$load getInst]
      if {![$load isInputSignal] || $load_inst eq $inst} {
        continue
      }
      if {[is_register $load_inst] || [[$load_inst getMaster] isBlock]} {
        lappend registers [regsub {(\[[0-9]+\])?\$.*$} [plain_name $load_inst] {}]
      } else {
        lappend registers {*}[fanout_registers $load_inst]
      }
    }
  }
  set registers [lsort -unique $registers]
  dict set register_fanout $name $registers
  return $registers
}

# Follow a beat bit from its register through buffers and inverters to the logic that reads
# it. Each load comes back with the polarity of the net that it sees, 1 where it sees the bit.
proc bit_loads {net polarity} {
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[is_buffer $inst]} {
      set inverts [string match INV* [[$inst getMaster] getName]]
      set output [[$inst findITerm Y] getNet]
      lappend loads {*}[bit_loads $output [expr {$polarity ^ $inverts}]]
    } else {
      lappend loads [list $iterm $net $polarity]
    }
  }
  return $loads
}

proc beat_register {bit} {
  find_instance "u_ingress.beat_data\\\[$bit\\\]\$*"
}

# Find the parser's readers of each IHL bit. The parser reads the IHL of the first beat at
# byte 14, and on the second beat at byte 2 or 6 behind one or two tags. A reader of the
# same bits that feeds only the IP length is left alone. A reader that feeds both, or a
# reader outside the parser that reaches the parser's header registers, would need more
# than a mask, so it stops the stage.
set ihl_registers {u_parser.ihl_q u_parser.header_end_q u_parser.l4_present_q u_parser.l4_absent_q}
set l3_bytes {14 2 6}
set readers {}
set reader_count 0
foreach byte $l3_bytes {
  for {set bit 0} {$bit < 4} {incr bit} {
    set beat_bit [expr {8 * $byte + $bit}]
    set register [beat_register $beat_bit]
    foreach load [bit_loads [[$register findITerm QN] getNet] 0] {
      lassign $load iterm net polarity
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        continue
      }
      set fanout [fanout_registers $inst]
      set length_only [expr {[llength $fanout] > 0 && [llength [lsearch -all -inline -not $fanout u_parser.ip_length_q]] == 0}]
      set header 0
      foreach name $ihl_registers {
        if {$name in $fanout} {
          set header 1
        }
      }
      if {![string match u_parser.* [plain_name $inst]]} {
        if {$header} {
          error "ECO: [plain_name $inst] outside the parser reaches its header registers from beat bit $beat_bit"
        }
        continue
      }
      if {$length_only} {
        continue
      }
      if {"u_parser.ip_length_q" in $fanout} {
        error "ECO: [plain_name $inst] reads beat bit $beat_bit for both the IP length and the IHL"
      }
      dict lappend readers [list $byte $beat_bit [$net getName] $polarity] $iterm
      incr reader_count
      puts [format "ECO: byte %2d bit %3d %s pin %s of %s (%s), reaches %s" $byte $beat_bit \
        [expr {$polarity ? "true" : "inverted"}] [[$iterm getMTerm] getName] [plain_name $inst] \
        [[$inst getMaster] getName] [join $fanout " "]]
    }
  }
}
if {$reader_count == 0} {
  error "ECO: no reader of the IHL bits was found"
}

# Note each instance's status, and lock every one, so that only the new cells move
set statuses {}
foreach inst [$block getInsts] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
}
remove_fillers
global_route -start_incremental

# Add a cell with its connections, to be placed once its loads are known
set new_cells {}
set touched_nets {}
proc add_cell {master name connections} {
  global block db new_cells touched_nets
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
    dict set touched_nets [$net getName] $net
  }
  lappend new_cells $inst
  return $inst
}

# Place a new cell at the middle of its loads, for the legalizer to settle
proc place_at_loads {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [$load getPlacementStatus] ne "NONE"} {
      set box [$load getBBox]
      incr x [$box xCenter]
      incr y [$box yCenter]
      incr count
    }
  }
  if {!$count} {
    error "ECO: [$inst getName] has no placed load"
  }
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setPlacementStatus PLACED
}

proc add_net {name} {
  global block touched_nets
  set net [odb::dbNet_create $block $name]
  dict set touched_nets $name $net
  return $net
}

# Take a version bit from its register: as it is where the register's inverted output
# serves, and through an inverter of its own beside the register where the true bit is
# wanted, because the register's own inverter drives a long buffer tree
set version_taps {}
proc version_tap {beat_bit polarity} {
  global inverter_cell version_taps
  set source [[[beat_register $beat_bit] findITerm QN] getNet]
  if {$polarity == 0} {
    return $source
  }
  if {![dict exists $version_taps $beat_bit]} {
    set net [add_net eco_version_bit_${beat_bit}_true]
    set inverter [add_cell $inverter_cell eco_version_inverter_$beat_bit [list A $source Y $net]]
    place_at_drivers $inverter
    dict set version_taps $beat_bit $net
  }
  return [dict get $version_taps $beat_bit]
}

# Place a new cell at the middle of the drivers of its inputs
proc place_at_drivers {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal] && [[$other getInst] getPlacementStatus] ne "NONE"} {
        set box [[$other getInst] getBBox]
        incr x [$box xCenter]
        incr y [$box yCenter]
        incr count
      }
    }
  }
  if {!$count} {
    error "ECO: [$inst getName] has no placed driver"
  }
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setPlacementStatus PLACED
}

# Mask each net that carries an IHL bit to its readers with a decode of version 4: a
# three-input AND where the net is true, and an OR of the inverses where it is inverted.
# The decode comes in two halves, (not bit 7, not bit 5) and (bit 6, not bit 4), so that
# the version bits pass two gates and the IHL bits one. The halves sit at the version
# registers, whose weak outputs then see no long wire, and each group of masks gets its own,
# because the readers of one base lie up to 40 um apart.
set mask_cells {0 OR3x1_ASAP7_75t_R 1 AND3x1_ASAP7_75t_R}
set half_cells {0 NAND2x1_ASAP7_75t_R 1 AND2x2_ASAP7_75t_R}
set inverter_cell INVx2_ASAP7_75t_R
set group_reach 10.0
foreach byte $l3_bytes {
  set masks {}
  dict for {key iterms} $readers {
    lassign $key reader_byte beat_bit net_name polarity
    if {$reader_byte != $byte} {
      continue
    }
    set net [$block findNet $net_name]
    set index [llength [lsearch -all -glob [dict keys $touched_nets] eco_ihl_${beat_bit}_*]]
    set masked [add_net eco_ihl_${beat_bit}_$index]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $masked
    }
    dict set touched_nets $net_name $net
    set mask [add_cell [dict get $mask_cells $polarity] eco_ihl_mask_${beat_bit}_$index [list A $net Y $masked]]
    place_at_loads $mask
    lappend masks [list $mask $polarity]
  }

  # Group the masks that lie within reach of the first of a group
  set groups {}
  foreach entry $masks {
    set box [[lindex $entry 0] getBBox]
    set joined 0
    for {set group 0} {$group < [llength $groups]} {incr group} {
      set first [[lindex $groups $group 0 0] getBBox]
      if {abs([$box xMin] - [$first xMin]) + abs([$box yMin] - [$first yMin]) <= [dbu $group_reach]} {
        lset groups $group end+1 $entry
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend groups [list $entry]
    }
  }

  # Decode the version beside each group, one pair of halves for each polarity it needs
  for {set group 0} {$group < [llength $groups]} {incr group} {
    set x 0
    set y 0
    foreach entry [lindex $groups $group] {
      set box [[lindex $entry 0] getBBox]
      incr x [$box xCenter]
      incr y [$box yCenter]
    }
    set x [expr {$x / [llength [lindex $groups $group]]}]
    set y [expr {$y / [llength [lindex $groups $group]]}]
    foreach polarity {1 0} {
      set members [lsearch -all -inline -index 1 [lindex $groups $group] $polarity]
      if {![llength $members]} {
        continue
      }
      set suffix ${byte}_${group}_[expr {$polarity ? "true" : "inverted"}]
      set low [add_net eco_version_low_$suffix]
      set high [add_net eco_version_high_$suffix]
      foreach entry $members {
        [[lindex $entry 0] findITerm B] connect $low
        [[lindex $entry 0] findITerm C] connect $high
      }
      set bit [expr {8 * $byte}]
      place_at_drivers [add_cell [dict get $half_cells $polarity] eco_decode_low_$suffix \
        [list A [version_tap [expr {$bit + 7}] 0] B [version_tap [expr {$bit + 5}] 0] Y $low]]
      place_at_drivers [add_cell [dict get $half_cells $polarity] eco_decode_high_$suffix \
        [list A [version_tap [expr {$bit + 6}] 1] B [version_tap [expr {$bit + 4}] 0] Y $high]]
    }
  }
}
puts "ECO: [llength $new_cells] cells added for $reader_count reader pins"

# Legalize the new cells alone
foreach inst [$block getInsts] {
  if {$inst ni $new_cells && [dict exists $statuses [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $statuses [$inst getName]]} {
    $inst setPlacementStatus [dict get $statuses [$inst getName]]
  }
}
foreach inst $new_cells {
  set box [$inst getBBox]
  puts [format "Placement: %s %s at (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] \
    [microns [$box xMin]] [microns [$box yMin]]]
}
global_connect

# Route the touched nets again from scratch
foreach net [dict values $touched_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Routing: ECO touched [dict size $touched_nets] nets"
global_route -end_incremental -congestion_report_file $reports_dir/7_eco_congestion.rpt
estimate_parasitics -global_routing
puts [format "Timing: ECO at global route, setup WNS %.1f ps, hold WNS %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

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

# Fill the rows again before detailed routing, as the routing stage does
set fillers {}
foreach flavor $cell_flavors {
  foreach filler $filler_cells {
    lappend fillers ${filler}_ASAP7_75t_$flavor
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

set drc_report $reports_dir/7_eco_drc.rpt
detailed_route -output_drc $drc_report -top_routing_layer $route_top_layer -verbose 1
lassign [count_violations $drc_report] violations nets
for {set round 1} {$violations > 0 && $round <= $reroute_rounds} {incr round} {
  puts "Routing: round $round, $violations violations on [llength $nets] nets routed again"
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $drc_report -top_routing_layer $route_top_layer -verbose 1
  lassign [count_violations $drc_report] violations nets
}
puts "Routing: $violations router violations left after the ECO"
set antenna_violations [check_antennas]
puts "Routing: $antenna_violations antenna violations"
check_macros
check_supplies

# Save before extraction, which drops the router's patches
write_db $results_dir/7_eco.odb
write_def $results_dir/7_eco.def
write_verilog $results_dir/7_eco.v

# Report timing on extracted wires at every corner, and the paths through the new cells
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/7_eco.spef
foreach lib_corner $corners {
  read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $lib_corner] : {}}] $results_dir/7_eco.spef
}
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set timing_report $reports_dir/7_eco_timing.rpt
report_tns > $timing_report
report_wns >> $timing_report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded >> $timing_report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
set eco_report $reports_dir/7_eco_new_cells.rpt
set outputs [lmap inst $new_cells {get_pins [$inst getName]/Y}]
report_checks -path_delay max -through $outputs -group_path_count 5 -format full_clock_expanded > $eco_report
report_checks -path_delay min -through $outputs -group_path_count 5 -format full_clock_expanded >> $eco_report
set worst_setup 1e9
set worst_hold 1e9
foreach pin $outputs {
  set worst_setup [expr {min($worst_setup, [get_property $pin slack_max])}]
  set worst_hold [expr {min($worst_hold, [get_property $pin slack_min])}]
}
puts [format "Timing: through the new cells, setup slack %.1f ps, hold slack %.1f ps" $worst_setup $worst_hold]
puts [format "Timing: after the ECO, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
source $flow_dir/../scripts/clock_report.tcl
source $flow_dir/../scripts/utilization.tcl
if {$violations > 0} {
  error "$violations router violations are left after the ECO"
}
