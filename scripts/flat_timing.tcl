# Flat timing across the hierarchy

set root [file dirname [file dirname [file normalize [info script]]]]
set failures {}

proc note {message} {
  puts "flat_timing: $message"
  flush stdout
}

proc fail {message} {
  global failures
  lappend failures $message
  note "FAIL $message"
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc finish {verdict} {
  note $verdict
  exit [expr {[llength $::failures] ? 1 : 0}]
}

# Rising clock arrival at a register's clock pin, midway between early and late, in ps
proc clock_pin_arrival {pin clock} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return {}
}

# Print the mean and spread of one clock's arrivals at the registers of the top, of each
# partition and at the macros, and the mean over every register
proc report_register_arrivals {clock report_file} {
  set groups {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set master [get_name [get_lib_cells -of_objects [$pin instance]]]
    if {[string match ICG* $master]} {
      continue
    }
    set arrival [clock_pin_arrival $pin $clock]
    if {$arrival eq ""} {
      continue
    }
    if {[string match fakeregfile* $master]} {
      set group macros
    } elseif {[regexp {^(u_port[0-9]+)/} $name -> partition]} {
      set group "$partition registers"
    } else {
      set group "top registers"
    }
    dict lappend groups $group $arrival
    if {$group ne "macros"} {
      dict lappend groups "all registers" $arrival
    }
  }
  set lines {}
  foreach group [lsort [dict keys $groups]] {
    set arrivals [dict get $groups $group]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    set least [tcl::mathfunc::min {*}$arrivals]
    set most [tcl::mathfunc::max {*}$arrivals]
    lappend lines [format "clock arrival %s, %s: %d pins, mean %.1f ps, %.1f to %.1f ps, spread %.1f ps" \
      $clock $group [llength $arrivals] $mean $least $most [expr {$most - $least}]]
  }
  foreach line $lines {
    note $line
  }
  if {$report_file ne ""} {
    set report [open $report_file a]
    puts $report [join $lines \n]
    close $report
  }
}

# Session settings: one corner and one mode
set platform_dir [setting PLATFORM_DIR]
set corner [setting FLAT_CORNER SS]
set mode [setting FLAT_MODE func]
set grade [setting FLAT_GRADE 853]
set top_netlist [setting FLAT_TOP_NETLIST]
set port_netlist [setting FLAT_PORT_NETLIST]
set top_spef [setting FLAT_TOP_SPEF]
set port_spef [setting FLAT_PORT_SPEF]
set report_file [setting FLAT_REPORT]
set corner_names {SS slow TT typical FF fast}
set session "[expr {[dict exists $corner_names $corner] ? [dict get $corner_names $corner] : $corner}] corner, $mode mode, $grade ps"
note "$session: top [file tail $top_netlist], partitions [file tail $port_netlist]"

# Check the inputs before reading any of them
set grade_files {853 fast_ 960 {}}
set sdc_file ""
if {[dict exists $grade_files $grade]} {
  set sdc_file $root/sdc/cymbal_ctp_[dict get $grade_files $grade]$mode.sdc
} else {
  fail "unknown grade '$grade'"
}
foreach file [list $top_netlist $port_netlist $sdc_file] {
  if {$file eq "" || ![file isfile $file]} {
    fail "missing input '$file'"
  }
}
foreach spef [list $top_spef $port_spef] {
  if {$spef ne "" && ![file isfile $spef]} {
    fail "missing parasitics $spef"
  }
}
if {($top_spef eq "") != ($port_spef eq "")} {
  fail "parasitics given for one level only"
}
if {![dict exists $corner_names $corner]} {
  fail "unknown corner $corner"
}
if {![file isdirectory $platform_dir/lib/NLDM]} {
  fail "no Liberty folder under '$platform_dir'"
}
if {[llength $failures]} {
  finish "FAIL $session, could not run"
}

# Stop on any error of the tool, which must never pass for a result
if {[catch {

  # Read the cell and macro abstracts, which the linker wants for the technology
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavor {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach macro {fakeregfile_128x64 fakeregfile_32x46} {
    read_lef $platform_dir/lef/$macro.lef
  }

  # Read the cells of the corner at every threshold, and the macros' only view
  set lib_dir $platform_dir/lib/NLDM
  foreach flavor {R L SL} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set libs [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_*.lib*]]
      if {![llength $libs]} {
        fail "no $group ${flavor}VT library at $corner"
        finish "FAIL $session, could not run"
      }
      read_liberty [lindex $libs 0]
    }
  }
  foreach macro {fakeregfile_128x64 fakeregfile_32x46} {
    read_liberty $lib_dir/$macro.lib
  }

  # Link the top with every partition as its own netlist. Keep the hierarchy, because
  # a partition's parasitics are read under its instance path.
  read_verilog $port_netlist
  read_verilog $top_netlist
  link_design -hier cymbal_ctp
  set port_cells {}
  for {set port 0} {$port < 8} {incr port} {
    lappend port_cells [llength [get_cells -quiet u_port$port/*]]
  }
  note "linked [llength [get_cells *]] instances, partitions u_port0 to u_port7 with [join $port_cells {, }]"
  if {0 in $port_cells} {
    fail "a partition has no cells"
    finish "FAIL $session, could not run"
  }

  # Read each level's parasitics, or say that there are none
  if {$top_spef ne ""} {
    read_spef $top_spef
    for {set port 0} {$port < 8} {incr port} {
      read_spef -path u_port$port $port_spef
    }
    note "parasitics read: [file tail $top_spef] at the top, [file tail $port_spef] in each partition"
    set clock_tree_built 1
    set parasitics "with parasitics"
  } else {
    note "no parasitics given: wires count as zero and clocks are ideal, so these are placed-netlist figures"
    set clock_tree_built 0
    set parasitics "without parasitics"
  }

  # Read the mode's constraints
  read_sdc $sdc_file
  if {$clock_tree_built} {
    set_propagated_clock [all_clocks]
  }

  # Derate the macros as the partition's constraints do, because the top's constraints do not
  # reach inside a partition and the macros have a typical view only.
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

  # Report setup and hold
  set setup_wns [sta::worst_slack -max]
  set setup_tns [sta::total_negative_slack -max]
  set hold_wns [sta::worst_slack -min]
  set hold_tns [sta::total_negative_slack -min]
  note [format "%s: setup WNS %.1f ps, TNS %.1f ps" $session $setup_wns $setup_tns]
  note [format "%s: hold WNS %.1f ps, TNS %.1f ps" $session $hold_wns $hold_tns]
  if {$report_file ne ""} {
    file mkdir [file dirname $report_file]
    set report [open $report_file w]
    puts $report "Flat timing, $session, $parasitics"
    puts $report [format "setup WNS %.1f ps TNS %.1f ps" $setup_wns $setup_tns]
    puts $report [format "hold WNS %.1f ps TNS %.1f ps" $hold_wns $hold_tns]
    close $report
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $report_file
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report_file
    note "worst paths in $report_file"
  }

  # Report clock insertion delay and skew across both levels once the trees exist
  if {$clock_tree_built} {
    report_register_arrivals clk_core $report_file
    report_clock_latency
    report_clock_skew -setup
    report_clock_skew -hold
  }

} message]} {
  fail "the session stopped: [lindex [split $message \n] 0]"
  finish "FAIL $session, could not run"
}

# Judge
if {![string is double -strict $setup_wns] || $setup_wns > 1e20} {
  fail "no constrained setup path"
} elseif {$setup_wns < 0} {
  fail [format "setup misses by %.1f ps" [expr {-$setup_wns}]]
}
if {![string is double -strict $hold_wns] || $hold_wns > 1e20} {
  fail "no constrained hold path"
} elseif {$hold_wns < 0} {
  fail [format "hold misses by %.1f ps" [expr {-$hold_wns}]]
}
if {[llength $failures]} {
  finish [format "FAIL %s %s, setup %.1f ps, hold %.1f ps" $session $parasitics $setup_wns $hold_wns]
}
finish [format "PASS %s %s, setup %.1f ps, hold %.1f ps" $session $parasitics $setup_wns $hold_wns]
