# Liberty views against their layouts

set failures {}

proc note {message} {
  puts "view_timing: $message"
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

# Session settings: one level, one corner, and the layout, the view or the comparison
set level [setting VIEW_LEVEL]
set corner [setting VIEW_CORNER SS]
set source [setting VIEW_SOURCE layout]
set table_file [setting VIEW_TABLE]
set corner_checks {SS {setup max} FF {hold min}}
if {![dict exists $corner_checks $corner]} {
  fail "corner '$corner' has no check, only [join [dict keys $corner_checks] { and }] do"
  finish "FAIL $level, could not run"
}
lassign [dict get $corner_checks $corner] check side
set session "$level $source at $corner, $check"

# Compare the two tables of one level and corner
if {$source eq "compare"} {
  set tolerance [setting VIEW_TOLERANCE 3.0]
  set layout_file [setting VIEW_LAYOUT_TABLE]
  set view_file [setting VIEW_VIEW_TABLE]
  set listed [setting VIEW_WORST 5]
  set label [setting VIEW_LABEL "view against layout"]
  note "$level at $corner, $check, $label: [file tail $view_file] against [file tail $layout_file]"
  foreach file [list $layout_file $view_file] {
    if {$file eq "" || ![file isfile $file]} {
      fail "missing table '$file'"
    }
  }
  if {[llength $failures]} {
    finish "FAIL $level at $corner, could not compare"
  }

  # Read each table: port, direction, slack in ps or none
  foreach name {layout view} file [list $layout_file $view_file] {
    set slacks($name) {}
    set handle [open $file]
    foreach line [split [read $handle] \n] {
      if {[llength $line] == 3} {
        dict set slacks($name) [lindex $line 0] [lindex $line 2]
      }
    }
    close $handle
    note "$name: [dict size $slacks($name)] ports"
  }
  if {![dict size $slacks(layout)]} {
    fail "the layout's table lists no port"
    finish "FAIL $level at $corner, could not compare"
  }

  # Pair the ports and group them by their leading word
  set rows {}
  set groups {}
  dict for {port layout_slack} $slacks(layout) {
    regexp {^([a-z]+)} $port -> group
    dict update groups $group facts {
      dict incr facts count
    }
    if {![dict exists $slacks(view) $port]} {
      fail "$port is missing from the view's table"
      continue
    }
    set view_slack [dict get $slacks(view) $port]
    if {$layout_slack eq "none" && $view_slack eq "none"} {
      dict update groups $group facts {
        dict incr facts untimed
      }
      continue
    }
    if {$layout_slack eq "none" || $view_slack eq "none"} {
      fail "$port is timed on one side only: layout $layout_slack, view $view_slack"
      continue
    }
    set difference [expr {$view_slack - $layout_slack}]
    lappend rows [list $port $group $layout_slack $view_slack $difference]
    if {![dict exists $groups $group worst] || abs($difference) > abs([dict get $groups $group worst])} {
      dict set groups $group worst $difference
      dict set groups $group port $port
    }
  }
  dict for {port view_slack} $slacks(view) {
    if {![dict exists $slacks(layout) $port]} {
      fail "$port is in the view's table only"
    }
  }
  if {![llength $rows]} {
    fail "no port is timed on both sides"
  }

  # Report the largest difference of each group and the worst ports
  set ranked [lsort -real -decreasing -index end [lmap row $rows {list {*}$row [expr {abs([lindex $row 4])}]}]]
  set table [open [setting VIEW_REPORT /dev/null] w]
  puts $table [format "%-24s %-8s %10s %10s %10s" port group reference compared difference]
  foreach row $ranked {
    puts $table [format "%-24s %-8s %10.1f %10.1f %+10.1f" {*}[lrange $row 0 4]]
  }
  close $table
  dict for {group facts} $groups {
    set untimed [expr {[dict exists $facts untimed] ? [dict get $facts untimed] : 0}]
    if {[dict exists $facts worst]} {
      note [format "%s at %s, %s, %s, %s_*: %d ports, %d untimed on both sides, largest difference %+.1f ps at %s" \
        $level $corner $check $label $group [dict get $facts count] $untimed [dict get $facts worst] [dict get $facts port]]
    } else {
      note [format "%s at %s, %s, %s, %s_*: %d ports, none timed" $level $corner $check $label $group [dict get $facts count]]
    }
  }
  set reference_name [string trimleft [file extension $layout_file] .]
  set compared_name [string trimleft [file extension $view_file] .]
  foreach row [lrange $ranked 0 [expr {$listed - 1}]] {
    note [format "worst port %s: %s %.1f ps, %s %.1f ps, difference %+.1f ps" [lindex $row 0] \
      $reference_name [lindex $row 2] $compared_name [lindex $row 3] [lindex $row 4]]
  }

  # Judge against the tolerance
  set over 0
  foreach row $ranked {
    if {[lindex $row end] > $tolerance} {
      incr over
    }
  }
  set largest [expr {[llength $ranked] ? [lindex $ranked 0 end] : 0.0}]
  if {$over} {
    fail [format "%d ports differ by more than %.1f ps" $over $tolerance]
  }
  if {[llength $failures]} {
    finish [format "FAIL %s at %s, %s, %s, largest difference %.1f ps against %.1f ps" \
      $level $corner $check $label $largest $tolerance]
  }
  finish [format "PASS %s at %s, %s, %s, %d ports within %.1f ps, largest difference %.1f ps" \
    $level $corner $check $label [llength $rows] $tolerance $largest]
}

# Check the inputs before reading any of them
set platform_dir [setting PLATFORM_DIR]
set netlist [setting VIEW_NETLIST]
set spef [setting VIEW_SPEF]
set port_netlist [setting VIEW_PORT_NETLIST]
set port_spef [setting VIEW_PORT_SPEF]
set port_lib [setting VIEW_PORT_LIB]
set port_lef [setting VIEW_PORT_LEF]
set view_lib [setting VIEW_LIB]
set view_lef [setting VIEW_LEF]
set work_dir [setting VIEW_WORK /tmp]
note "$session"
if {$level ni {ctp_port cymbal_ctp}} {
  fail "unknown level '$level'"
}
set sources {layout {spef port_netlist port_spef} blocks {spef port_lib port_lef} view {view_lib view_lef}}
if {![dict exists $sources $source]} {
  fail "unknown source '$source'"
} elseif {$source eq "blocks" && $level ne "cymbal_ctp"} {
  fail "only the top has partitions to read as blocks"
} else {
  foreach name [concat netlist [dict get $sources $source]] {
    if {[string match port_* $name] && $level ne "cymbal_ctp"} {
      continue
    }
    set file [set $name]
    if {$file eq "" || ![file isfile $file]} {
      fail "missing input '$file'"
    }
  }
}
if {![file isdirectory $platform_dir/lib/NLDM]} {
  fail "no Liberty folder under '$platform_dir'"
}
if {$table_file eq ""} {
  fail "no table named for the slacks"
}
if {[llength $failures]} {
  finish "FAIL $session, could not run"
}

# Stop on any error of the tool, which must never pass for a result
if {[catch {

  # Read the technology and the cells of the corner at every threshold
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavor {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  set lib_dir $platform_dir/lib/NLDM
  foreach flavor {R L SL} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set libs [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_*.lib*]]
      if {![llength $libs]} {
        error "no $group ${flavor}VT library at $corner"
      }
      read_liberty [lindex $libs 0]
    }
  }
  foreach macro {fakeregfile_128x64 fakeregfile_32x46} {
    read_lef $platform_dir/lef/$macro.lef
    read_liberty $lib_dir/$macro.lib
  }

  if {$source ne "view"} {

    # Link the routed level. The top takes each partition as its own netlist, or as the
    # partition's views when the partitions' share of a difference is wanted.
    if {$source eq "blocks"} {
      read_lef $port_lef
      read_liberty $port_lib
    } elseif {$level eq "cymbal_ctp"} {
      read_verilog $port_netlist
    }
    read_verilog $netlist
    link_design -hier $level

    # Read the parasitics, each partition's under its instance
    read_spef $spef
    if {$source eq "layout" && $level eq "cymbal_ctp"} {
      for {set port 0} {$port < 8} {incr port} {
        read_spef -path u_port$port $port_spef
      }
      note "linked [llength [get_cells *]] instances, [file tail $spef] at the top, [file tail $port_spef] in each partition"
    } elseif {$source eq "blocks"} {
      note "linked [llength [get_cells *]] instances, [file tail $spef], partitions as [file tail $port_lib]"
    } else {
      note "linked [llength [get_cells *]] instances, [file tail $spef]"
    }
    with_output_to_variable annotation {report_parasitic_annotation}
    if {[regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
      note "$unannotated drivers without parasitics"
    }

  } else {

    # Wrap the view in a bench module with the level's own ports, taken from its netlist
    set handle [open $netlist]
    set text [read $handle]
    close $handle
    if {![regexp "module $level \\((\[^;\]*)\\);" $text -> names]} {
      error "no module $level in [file tail $netlist]"
    }
    set declarations [lsearch -all -inline -regexp [split $text \n] {^\s*(input|output|inout)\s}]
    set bench_name ${level}_view_bench
    set bench_file $work_dir/$bench_name.v
    set bench [open $bench_file w]
    set names [regsub -all {\s+} $names ""]
    puts $bench "module $bench_name ($names);"
    puts $bench [join $declarations \n]
    set connections [lmap name [split $names ,] {string cat ".$name" "($name)"}]
    puts $bench "  $level u_view ([join $connections {, }]);"
    puts $bench "endmodule"
    close $bench

    # Link the bench on the view and its abstract
    read_lef $view_lef
    read_liberty $view_lib
    read_verilog $bench_file
    link_design $bench_name
    note "linked [file tail $view_lib] and [file tail $view_lef] under $bench_name, [llength [split $names ,]] ports"
  }

  # Apply the comparison constraints, the same in every session
  create_clock -name clk_core -period 960 [get_ports clk_core]
  set_propagated_clock [get_clocks clk_core]
  set_case_analysis 0 [get_ports scan_en]
  if {$level eq "cymbal_ctp"} {
    set compared [get_ports {lkp_* tx_* mac_*}]
  } else {
    set compared [get_ports -filter "name != clk_core && name != scan_en" *]
  }
  set compared_in [get_ports -quiet -filter "direction == input" $compared]
  set compared_out [get_ports -quiet -filter "direction == output" $compared]
  set_input_delay 0 -clock clk_core $compared_in
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $compared_in
  set_output_delay 0 -clock clk_core $compared_out
  set_load 10 $compared_out
  note "[llength $compared_in] inputs and [llength $compared_out] outputs compared"

  # Derate as the functional constraints do. A view holds the derate in its setup and hold
  # arcs but not in its output arcs, so it takes the same derate, as the top's constraints give
  # it, which leaves the checks alone. VIEW_DERATE_VIEW=0 leaves it out.
  if {$source ne "view" || [setting VIEW_DERATE_VIEW 1]} {
    set_timing_derate -early -cell_delay 0.95
    set_timing_derate -late -cell_delay 1.05
    set_timing_derate -early -net_delay 0.95
    set_timing_derate -late -net_delay 1.05
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]
  }

  # Write the worst slack at each compared port
  file mkdir [file dirname $table_file]
  set table [open $table_file w]
  set timed 0
  foreach port [concat $compared_in $compared_out] {
    set slack [get_property $port slack_$side]
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
      set slack [format %.2f $slack]
      incr timed
    } else {
      set slack none
    }
    puts $table "[get_full_name $port] [get_property $port direction] $slack"
  }
  close $table
  note "$timed of [llength $compared] ports timed, slacks in $table_file"

  # Report the paths through the ports named for a closer look
  set traced [setting VIEW_PATHS]
  if {$traced ne ""} {
    set paths_file $table_file.paths
    set paths [open $paths_file w]
    close $paths
    set traced [get_ports -quiet $traced]
    foreach port $traced {
      report_checks -path_delay $side -through $port -format full_clock_expanded -digits 2 >> $paths_file
    }
    note "paths through [llength $traced] ports in $paths_file"
  }

} message]} {
  fail "the session stopped: [lindex [split $message \n] 0]"
  finish "FAIL $session, could not run"
}

if {!$timed} {
  fail "no compared port is timed"
  finish "FAIL $session"
}
finish "PASS $session, $timed ports"
