# Top-level IR drop from the bumps

set root [file dirname [file dirname [file normalize [info script]]]]
set failures {}

proc note {message} {
  puts "ir_bumps: $message"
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

# Inputs
set platform_dir [setting PLATFORM_DIR]
set tree [setting IR_TREE $root/build]
set work_dir [setting IR_DIR $root/build/ir_top]
set config_file [setting IR_CONFIG $root/signoff/cymbal_ctp_fast.toml]
set record_file [setting IR_RECORD $root/runs/signoff.csv]
set sdc_file [setting IR_SDC $root/sdc/cymbal_ctp_fast_func.sdc]
set settings_file $root/flow/cymbal_ctp/settings.tcl
set final_stage [expr {[info exists ::env(IR_STAGE)] && $::env(IR_STAGE) ne "" ? $::env(IR_STAGE) : "7_eco"}]
set odb_file $tree/cymbal_ctp/flow/$final_stage.odb
set spef_file $tree/cymbal_ctp/flow/$final_stage.spef
set partition_lib $tree/ctp_port/flow/ctp_port_typical.lib
note "routed top [file normalize $odb_file], feed points from [file tail $config_file]"

foreach file [list $odb_file $spef_file $partition_lib $config_file $record_file $sdc_file $settings_file] {
  if {![file isfile $file]} {
    fail "missing input '$file'"
  }
}
if {![file isdirectory $platform_dir/lib/NLDM]} {
  fail "no Liberty folder under '$platform_dir'"
}
if {[llength $failures]} {
  finish "FAIL could not run"
}

# Read the bump feed points and the drop limit from the sign-off configuration
set config [open $config_file]
set config_lines [split [read $config] \n]
close $config
set table ""
set sources [dict create]
set limits_file ""
foreach line $config_lines {
  if {[regexp {^\s*\[([^\]]+)\]\s*$} $line -> name]} {
    set table $name
  } elseif {$table eq "" && [regexp {^\s*include\s*=\s*"([^"]+)"} $line -> name]} {
    set limits_file $root/$name
  } elseif {$table eq "power" && [regexp {^\s*sources\.(\w+)\s*=\s*\[(.*)\]\s*$} $line -> net list]} {
    set points {}
    foreach {-> layer x y} [regexp -all -inline {\[\s*"([^"]+)"\s*,\s*(-?[0-9.]+)\s*,\s*(-?[0-9.]+)\s*\]} $list] {
      lappend points [list $layer $x $y]
    }
    dict set sources $net $points
  }
}
foreach net {VDD VSS} {
  if {![dict exists $sources $net] || ![llength [dict get $sources $net]]} {
    fail "no feed points of $net under \[power\] in [file tail $config_file]"
  } else {
    note "$net: [llength [dict get $sources $net]] feed points"
  }
}

set limit_pct ""
if {$limits_file ne "" && [file isfile $limits_file]} {
  set limits [open $limits_file]
  set table ""
  foreach line [split [read $limits] \n] {
    if {[regexp {^\s*\[([^\]]+)\]\s*$} $line -> name]} {
      set table $name
    } elseif {$table eq "limits" && [regexp {^\s*ir_drop_pct\s*=\s*([0-9.]+)} $line -> value]} {
      set limit_pct $value
    }
  }
  close $limits
}
if {![string is double -strict $limit_pct]} {
  fail "no ir_drop_pct under \[limits\] in '$limits_file'"
} else {
  note "limit $limit_pct% of the supply per net, from [file tail $limits_file]"
}

# Take each partition's power from its sign-off record. It is the workload's power on the
# routed partition at the typical corner, macros included.
set partition_name [setting IR_PARTITION ctp_port_fast]
set partition_mw ""
set record [open $record_file]
foreach line [split [read $record] \n] {
  lassign [split $line ,] name figure value
  if {$name eq $partition_name && $figure eq "power_mw"} {
    set partition_mw $value
  }
}
close $record
if {![string is double -strict $partition_mw] || $partition_mw <= 0} {
  fail "no power_mw of $partition_name in [file tail $record_file]"
} else {
  note "partition power $partition_mw mW each, from the $partition_name row of [file tail $record_file]"
}

# Take the supply layers' resistances from the top's flow settings
set flow_settings [interp create]
$flow_settings eval [list source $settings_file]
set layer_resistance [$flow_settings eval {set supply_layer_resistance}]
interp delete $flow_settings
if {![llength $layer_resistance]} {
  fail "no supply_layer_resistance in [file tail $settings_file]"
}
if {[llength $failures]} {
  finish "FAIL could not run"
}

# Supply at the typical corner
set supply_voltage 0.7
set levels [dict create VDD $supply_voltage VSS 0.0]
file mkdir $work_dir

# Stop on any error of the tool, which must never pass for a result
if {[catch {

  # Read the typical corner of the kit's cells and the partition's typical view
  set lib_dir $platform_dir/lib/NLDM
  foreach flavor {R L SL} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set libs [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavor}VT_TT_nldm_*.lib*]]
      if {![llength $libs]} {
        error "no $group ${flavor}VT library at TT"
      }
      read_liberty [lindex $libs 0]
    }
  }
  read_liberty $partition_lib

  # Load the routed top with its constraints and parasitics
  read_db $odb_file
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  read_spef $spef_file
  set block [ord::get_db_block]
  note "loaded [llength [$block getInsts]] instances"

  # Set the wire resistances as the flow does
  source $platform_dir/setRC.tcl
  foreach {layer resistance} $layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
  }
  note "supply layers: $layer_resistance"

  # Toggle every input and every partition output 0.2 times a core cycle, twice the tool's
  # default input activity. A bit of random beat data toggles about 0.29 times a cycle at
  # line rate (one chance in two at each of four beats in seven cycles), a key bit about
  # 0.07 (once a frame), and the controls and AHB-Lite far less. The partition outputs
  # are set as well, because the tool leaves a black box's outputs without an activity.
  # Each clock toggles twice in its own period, as the constraints define it.
  set partition_cells [get_cells -filter "ref_name == ctp_port" *]
  set partitions [lsort [lmap cell $partition_cells {get_full_name $cell}]]
  if {[llength $partitions] != 8} {
    error "found [llength $partitions] partitions, expected 8"
  }
  set_power_activity -input -activity 0.2 -clock clk_core
  set_power_activity -pins [get_pins -of_objects $partition_cells -filter "direction == output"] \
    -activity 0.2 -clock clk_core

  # Sum the top's own cells, leaving out the macro group, which holds the partitions
  set power [sta::design_power [sta::cmd_scene]]
  set top_power [expr {[lindex $power 3] - [lindex $power 19]}]
  note [format "top cells %.3f mW at TT from the libraries" [expr {1000 * $top_power}]]

  # Give each partition its sign-off power
  foreach partition $partitions {
    set_pdnsim_inst_power -inst $partition -power [expr {$partition_mw / 1000.0}]
  }
  set total_mw [expr {1000 * $top_power + 8 * $partition_mw}]
  note [format "partitions %s at %s mW each, %.3f mW in all" [join $partitions ,] $partition_mw $total_mw]

  # Write each net's sources and analyze it
  set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
  set_pdnsim_net_voltage -net VSS -voltage 0
  foreach net {VDD VSS} {
    set level [dict get $levels $net]
    set points [dict get $sources $net]

    # Find the net's wires on each layer
    set db_net [$block findNet $net]
    if {$db_net eq "NULL"} {
      error "no net $net in the routed top"
    }
    set wires [dict create]
    set top_layer ""
    set top_level 0
    foreach swire [$db_net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [$box getTechLayer]
        dict lappend wires [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$layer getRoutingLevel] > $top_level} {
          set top_level [$layer getRoutingLevel]
          set top_layer [$layer getName]
        }
      }
    }

    # Check that every feed point lies on a wire of the net on its top layer, which is the
    # only layer that the tool feeds
    set units [$block getDbUnitsPerMicron]
    set misses 0
    set strap_width ""
    foreach point $points {
      lassign $point layer x y
      if {$layer ne $top_layer} {
        error "$net feed point $layer $x $y is not on the net's top layer $top_layer"
      }
      set found 0
      set px [expr {round($x * $units)}]
      set py [expr {round($y * $units)}]
      foreach box [dict get $wires $layer] {
        lassign $box x0 y0 x1 y1
        if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
          set width [expr {double(min($x1 - $x0, $y1 - $y0)) / $units}]
          if {$strap_width eq "" || $width < $strap_width} {
            set strap_width $width
          }
          set found 1
          break
        }
      }
      if {!$found} {
        incr misses
        if {$misses <= 3} {
          note "$net feed point $layer $x $y is not on a $net wire"
        }
      }
    }
    if {$misses} {
      error "$misses of the $net feed points are not on $net wires"
    }

    # Size each source square as the spacing of the feed points along one strap, so that
    # the points of a bump cover its pad without overlap, or as the strap's width where
    # a strap has one point
    set size ""
    foreach point [lsort -index 1 -real [lsort -index 2 -real $points]] {
      lassign $point layer x y
      if {[info exists previous] && [lindex $previous 1] == $x} {
        set step [expr {$y - [lindex $previous 2]}]
        if {$step > 0 && ($size eq "" || $step < $size)} {
          set size [format %.3f $step]
        }
      }
      set previous $point
    }
    unset -nocomplain previous
    if {$size eq ""} {
      set size [format %.3f $strap_width]
    }

    set vsrc_file $work_dir/$net.vsrc
    set vsrc [open $vsrc_file w]
    foreach point $points {
      lassign $point layer x y
      puts $vsrc [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $level]
    }
    close $vsrc
    note "$net: [llength $points] sources of $size um at $level V in [file tail $vsrc_file]"

    set voltage_file $work_dir/$net.voltage.csv
    set error_file $work_dir/$net.errors.txt
    file delete -force $voltage_file $error_file
    analyze_power_grid -net $net -vsrc $vsrc_file -voltage_file $voltage_file -error_file $error_file
    if {[file exists $error_file] && [file size $error_file] > 0} {
      error "the $net grid is not connected, see $error_file"
    }
    if {![file isfile $voltage_file]} {
      error "no voltages written for $net"
    }

    # Find the worst pin, at the top's cells and at the partitions
    set worst [dict create cells {} partitions {}]
    set csv [open $voltage_file]
    gets $csv
    while {[gets $csv line] >= 0} {
      lassign [split $line ,] inst pin layer x y voltage
      set drop [expr {abs($voltage - $level)}]
      set group [expr {$inst in $partitions ? "partitions" : "cells"}]
      if {[dict get $worst $group] eq "" || $drop > [lindex [dict get $worst $group] 0]} {
        dict set worst $group [list $drop $inst $x $y]
      }
    }
    close $csv
    if {[dict get $worst cells] eq "" || [dict get $worst partitions] eq ""} {
      error "no pin voltages for $net in [file tail $voltage_file]"
    }
    lassign [dict get $worst cells] drop inst x y
    note [format "%s: worst at the top's cells %.2f mV (%.3f%%), %s at %.1f, %.1f um" \
      $net [expr {1000.0 * $drop}] [expr {100.0 * $drop / $supply_voltage}] $inst $x $y]
    set net_drop $drop
    lassign [dict get $worst partitions] drop inst x y
    note [format "%s: worst at the partitions' pins %.2f mV (%.3f%%), %s, centred at %.1f, %.1f um" \
      $net [expr {1000.0 * $drop}] [expr {100.0 * $drop / $supply_voltage}] $inst $x $y]
    set net_drop [expr {max($net_drop, $drop)}]
    dict set results $net [list [expr {1000.0 * $net_drop}] [expr {100.0 * $net_drop / $supply_voltage}]]
  }

} message]} {
  fail "the analysis stopped: [lindex [split $message \n] 0]"
  finish "FAIL could not run"
}

# Judge each net against the limit
set figures {}
foreach net {VDD VSS} {
  lassign [dict get $results $net] drop_mv drop_pct
  lappend figures [format "%s %.2f mV (%.3f%%)" $net $drop_mv $drop_pct]
  if {$drop_pct > $limit_pct} {
    fail [format "%s drop %.3f%% is over the limit of %s%%" $net $drop_pct $limit_pct]
  }
}
set summary [format "%s, %.1f mW, limit %s%%" [join $figures ", "] $total_mw $limit_pct]
if {[llength $failures]} {
  finish "FAIL $summary"
}
finish "PASS $summary"
