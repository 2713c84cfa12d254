# Floorplan and scan check

set design $::env(DESIGN_NAME)
set platform_dir $::env(PLATFORM_DIR)
set def_file $::env(CHECK_DEF)
set settings_file [file join [file dirname [file normalize [info script]]] .. flow $design settings.tcl]

# Targets from the plan, by level
set targets(ctp_port) {
  utilization 56.0
  utilization_tolerance 3.0
  top_layer M6
  supply_pin_layer M6
  chains {0 clk_core 1 clk_core}
  chain_balance 0.05
  scan_fanout 32
  pin_sides {clk_core top mac_* bottom scan_en top scan_* bottom * top}
  centred_pins {clk_core top}
  macro_count {fakeregfile_128x64 2 fakeregfile_32x46 1}
  placement_blockages 3
}
set targets(cymbal_ctp) {
  top_layer M7
  supply_pin_layer M9
  chains {0 clk_core 1 clk_core 2 clk_core 3 clk_core 4 clk_core 5 clk_core 6 clk_core 7 clk_core
    8 clk_core 9 clk_core 10 clk_core 11 clk_core 12 clk_core 13 clk_core 14 clk_core 15 clk_core
    16 clk_core 17 clk_core 18 clk_fabric}
  chain_balance 0.05
  scan_fanout 32
  pin_sides {clk_core top mac_* bottom tx_* top lkp_* right ahb_* left clk_fabric left rst_fabric_n left
    scan_en left scan_in?1[678]? left scan_out?1[678]? left scan_in* top scan_* bottom}
  centred_pins {clk_core top}
  macro_count {ctp_port 8}
  partition_gap 4.0
  partition_gap_limit 10.0
  band_height 40.0
  end_gap 4.0
}
if {![info exists targets($design)]} {
  puts "check_floorplan: FAIL no targets for $design"
  exit 1
}
array set target $targets($design)

set checks 0
set failures 0
proc verdict {name passed detail} {
  global checks failures
  incr checks
  if {$passed} {
    puts "check_floorplan: PASS $name: $detail"
  } else {
    incr failures
    puts "check_floorplan: FAIL $name: $detail"
  }
}

proc finish {} {
  global design checks failures
  if {$failures} {
    puts "check_floorplan: FAIL $design, $failures of $checks checks failed"
    exit 1
  }
  puts "check_floorplan: PASS $design, $checks checks"
  exit 0
}

# Read the settings and the placed design
if {![file exists $def_file]} {
  puts "check_floorplan: FAIL no placed design at $def_file"
  exit 1
}
source $settings_file
puts "check_floorplan: reading $def_file"
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform_dir/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
}
read_def $def_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]
proc um {value} {
  global units
  expr {double($value) / $units}
}
set die [$block getDieArea]
set core [$block getCoreArea]

# Sort the instances. Spares are judged on their own below, since their flops stay off the
# chains until an ECO takes them into use.
set macros {}
set flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock]} {
    lappend macros $inst
  }
  if {[string match ${spare_prefix}* [$inst getName]]} {
    continue
  }
  if {[string match SDF* $master_name]} {
    lappend flops $inst
  } elseif {[regexp {^DFF|^DHL|^DLL} $master_name]} {
    lappend plain_flops $inst
  }
}

# Follow a net to the scan inputs it drives, through buffers and inverters
proc scan_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    set master_name [[[$iterm getInst] getMaster] getName]
    if {$pin eq "SI" || ([[[$iterm getInst] getMaster] isBlock] && [string match scan_in* $pin])} {
      lappend found $iterm
    } elseif {[regexp {^(BUF|HB|INV)} $master_name] && [$iterm isInputSignal]} {
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] ne "NULL"} {
        set found [concat $found [scan_sinks [$output getNet]]]
      }
    }
  }
  return $found
}

# Tell whether a net reaches a port, directly or through buffers and inverters
proc reaches_port {net name} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] ne "NULL" && [reaches_port [$output getNet] $name]} {
        return 1
      }
    }
  }
  return 0
}

# Trace a clock pin back through buffers, inverters and clock gates to its port
proc clock_source {iterm} {
  for {set step 0} {$step < 64} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return none
    }
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return none
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return none
    }
  }
  return none
}

# Follow a partition's scan output to the port that it reaches
proc partition_scan_out {iterm} {
  set output [[$iterm getInst] findITerm [regsub {scan_in} [[$iterm getMTerm] getName] scan_out]]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return NULL
  }
  return [$output getNet]
}

# Trace every chain from scan_in to scan_out, through a partition's own chain where the top's
# segment ends on a partition pin. The flops reached go into the named dict with their chain,
# and each chain returns index, clock, length (-1 without ports), clocks and fault.
proc trace_chains {chain_targets chained_name} {
  global block
  upvar $chained_name chained

  # Read the partition's chains, as its scan stage wrote them
  set port_chains {}
  if {[info exists ::env(BLOCK_SCAN_CHAINS)] && $::env(BLOCK_SCAN_CHAINS) ne ""} {
    set chain_file [open $::env(BLOCK_SCAN_CHAINS)]
    foreach line [split [string trim [read $chain_file]] \n] {
      dict set port_chains [lindex $line 0] [lrange $line 1 2]
    }
    close $chain_file
  }

  # Follow each chain
  set chained {}
  set results {}
  foreach {index clock} $chain_targets {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      lappend results [list $index $clock -1 {} "no scan_in or scan_out port"]
      continue
    }
    set net [$scan_in getNet]
    set length 0
    set fault ""
    set domains {}
    while {$net ne "NULL" && $fault eq ""} {
      if {[reaches_port $net "scan_out\[$index\]"]} {
        break
      }
      set sinks [scan_sinks $net]
      if {[llength $sinks] != 1} {
        set fault "net [$net getName] feeds [llength $sinks] scan inputs"
        break
      }
      set inst [[lindex $sinks 0] getInst]
      if {[[$inst getMaster] isBlock]} {
        set pin [[[lindex $sinks 0] getMTerm] getName]
        if {![regexp {^scan_in\[([0-9]+)\]$} $pin -> port_chain] || ![dict exists $port_chains $port_chain]} {
          set fault "[$inst getName]/$pin has no chain length"
          break
        }
        lassign [dict get $port_chains $port_chain] port_clock port_length
        incr length $port_length
        dict set domains $port_clock 1
        set net [partition_scan_out [lindex $sinks 0]]
        continue
      }
      if {[dict exists $chained [$inst getName]]} {
        set fault "[$inst getName] is reached twice"
        break
      }
      dict set chained [$inst getName] $index
      dict set domains [clock_source [$inst findITerm CLK]] 1
      incr length
      set net [[$inst findITerm QN] getNet]
    }
    if {$net eq "NULL" && $fault eq ""} {
      set fault "the chain ends before scan_out\[$index\]"
    }
    lappend results [list $index $clock $length [dict keys $domains] $fault]
  }
  return $results
}

# Judge only the spares on a routed layout, where utilization and chains have moved on
if {[info exists ::env(CHECK_SCOPE)] && $::env(CHECK_SCOPE) eq "spares"} {
  source [file join [file dirname [file normalize [info script]]] check_spares.tcl]
  finish
}

# Utilization of the core by cells, taps and macros
source [file join [file dirname [file normalize [info script]]] utilization.tcl]
if {[info exists target(utilization)]} {
  set low [expr {$target(utilization) - $target(utilization_tolerance)}]
  set high [expr {$target(utilization) + $target(utilization_tolerance)}]
  verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.1f%% of %.0f um2 (cells %.0f um2, macros %.0f um2), target %.1f%% +- %.1f" \
      $utilization $core_area $cell_area $macro_area $target(utilization) $target(utilization_tolerance)]
}

# Macros and blocks: count, orientation, keep-outs, and pins that face the core
set counted {}
foreach inst $macros {
  dict incr counted [[$inst getMaster] getName]
}
foreach {master count} $target(macro_count) {
  set found [expr {[dict exists $counted $master] ? [dict get $counted $master] : 0}]
  verdict "macro count $master" [expr {$found == $count}] "$found placed, $count planned"
}
set core_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set core_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
foreach inst $macros {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  set planned [expr {[dict exists $macro_orientations $master_name] ? [dict get $macro_orientations $master_name] : "none"}]
  verdict "orientation $name" [expr {$orientation eq $planned}] "$orientation, planned $planned"

  # Every side away from the die edge keeps its distance
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    verdict "keep-out $name" 0 "none"
  } else {
    set widths [list [um [$halo xMin]] [um [$halo yMin]] [um [$halo xMax]] [um [$halo yMax]]]
    set edges [list [expr {[$box xMin] == [$die xMin]}] [expr {[$box yMin] == [$die yMin]}] \
      [expr {[$box xMax] == [$die xMax]}] [expr {[$box yMax] == [$die yMax]}]]
    set planned_widths [list $macro_halo [expr {[info exists macro_halo_south] ? $macro_halo_south : $macro_halo}] \
      $macro_halo $macro_halo]
    set short 0
    foreach width $widths on_edge $edges planned_width $planned_widths {
      if {!$on_edge && abs($width - $planned_width) > 0.001} {
        incr short
      }
    }
    verdict "keep-out $name" [expr {$short == 0}] "[join $widths { }] um (left bottom right top), setting [join $planned_widths { }] um"
  }

  # Signal pins sit on the side of the macro that faces the middle of the core
  set sum_x 0.0
  set sum_y 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      set pin_box [$iterm getBBox]
      set sum_x [expr {$sum_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
      incr pins
    }
  }
  if {$design eq "ctp_port"} {
    set macro_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set pin_x [expr {$sum_x / $pins}]
    verdict "pins face the logic $name" [expr {($pin_x - $macro_x) * ($core_x - $macro_x) > 0}] \
      [format "pins at x %.2f um, macro centre %.2f um" [um $pin_x] [um $macro_x]]
  }
}

# Rows and cells stay out of the keep-outs
set intruders 0
foreach inst $macros {
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    continue
  }
  set x1 [expr {[$box xMin] - [$halo xMin]}]
  set y1 [expr {[$box yMin] - [$halo yMin]}]
  set x2 [expr {[$box xMax] + [$halo xMax]}]
  set y2 [expr {[$box yMax] + [$halo yMax]}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x2 && $x1 < [$row_box xMax] && [$row_box yMin] < $y2 && $y1 < [$row_box yMax]} {
      incr intruders
    }
  }
}
verdict "rows outside keep-outs" [expr {$intruders == 0}] "$intruders rows reach into a keep-out"

# Placement blockages where channels would jam
if {[info exists target(placement_blockages)]} {
  set blockages [llength [$block getBlockages]]
  verdict "placement blockages" [expr {$blockages >= $target(placement_blockages)}] \
    "$blockages blockages, $target(placement_blockages) planned"
}

# Partition: macros against the west edge, the beat buffers centred in height, the verdict store in the north third
if {$design eq "ctp_port"} {
  set buffers {}
  foreach inst $macros {
    set box [$inst getBBox]
    verdict "west edge [$inst getName]" [expr {[$box xMin] == [$core xMin]}] \
      [format "x %.3f um, core edge %.3f um" [um [$box xMin]] [um [$core xMin]]]
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
      lappend buffers $box
    } else {
      set third [expr {[$core yMin] + 2.0 * [$core dy] / 3.0}]
      verdict "north third [$inst getName]" [expr {[$box yMin] >= $third}] \
        [format "bottom at %.2f um, north third from %.2f um" [um [$box yMin]] [um $third]]
    }
  }
  if {[llength $buffers] == 2} {
    set bottom [tcl::mathfunc::min [[lindex $buffers 0] yMin] [[lindex $buffers 1] yMin]]
    set top [tcl::mathfunc::max [[lindex $buffers 0] yMax] [[lindex $buffers 1] yMax]]
    set stacked [expr {[[lindex $buffers 0] xMin] == [[lindex $buffers 1] xMin]}]
    set offset [expr {($bottom + $top) / 2.0 - ([$die yMin] + [$die yMax]) / 2.0}]
    verdict "beat buffers stacked and centred" [expr {$stacked && abs([um $offset]) < 0.5}] \
      [format "stack from %.2f to %.2f um, %.2f um off centre" [um $bottom] [um $top] [um $offset]]
  }
}

# Top: partitions in one row from the south edge, port 0 at the west, the band above them
if {$design eq "cymbal_ctp"} {
  set row {}
  foreach inst $macros {
    lappend row [list [[$inst getBBox] xMin] $inst]
  }
  set row [lsort -integer -index 0 $row]
  set order [lmap entry $row {[lindex $entry 1] getName}]
  set expected [lmap index {0 1 2 3 4 5 6 7} {string cat u_port $index}]
  verdict "partition order" [expr {$order eq $expected}] "west to east: [join $order { }]"
  set gaps {}
  set heights {}
  for {set i 0} {$i < [llength $row]} {incr i} {
    set box [[lindex $row $i 1] getBBox]
    if {$i > 0} {
      set previous [[lindex $row [expr {$i - 1}] 1] getBBox]
      lappend gaps [um [expr {[$box xMin] - [$previous xMax]}]]
    }
    lappend heights [list [um [$box yMin]] [um [$box yMax]]]
  }
  set gap_ok 1
  foreach gap $gaps {
    if {$gap < $target(partition_gap) - 0.001 || $gap > $target(partition_gap) + 0.25 || $gap > $target(partition_gap_limit)} {
      set gap_ok 0
    }
  }
  verdict "partition gaps" $gap_ok "[join $gaps { }] um, planned $target(partition_gap) um, limit $target(partition_gap_limit) um"
  set south_ok 1
  set band_bottom 0.0
  set strip [expr {$south_strip_rows * 0.27}]
  foreach span $heights entry $row {
    if {abs([lindex $span 0] - [um [$core yMin]] - $strip - $macro_halo_south) > 0.001} {
      set south_ok 0
    }
    set top_halo [um [[[lindex $entry 1] getHalo] yMax]]
    set band_bottom [tcl::mathfunc::max $band_bottom [expr {[lindex $span 1] + $top_halo}]]
  }
  verdict "partitions on the south strip" $south_ok "bottoms at [lsort -unique [lmap span $heights {lindex $span 0}]] um, strip $strip um"
  set band [expr {[um [$core yMax]] - $band_bottom}]
  verdict "band height" [expr {$band >= $target(band_height) - 0.001}] [format "%.2f um, planned %.1f um" $band $target(band_height)]
  set first [lindex $row 0 1]
  set last [lindex $row end 1]
  set west [um [expr {[[$first getBBox] xMin] - [$core xMin]}]]
  set east [um [expr {[$core xMax] - [[$last getBBox] xMax]}]]
  foreach {side gap} [list west $west east $east] {
    verdict "$side end" [expr {$gap >= $target(end_gap) - 0.001 && $gap <= $target(partition_gap_limit)}] \
      [format "%.2f um from the core edge, planned %.1f um, limit %.1f um" $gap $target(end_gap) $target(partition_gap_limit)]
  }

  # Every top-level cell sits above the partition row, or in the south strip if it buffers a
  # south pin. Global placement may still leave cells across the keep-out above the row, so
  # only a cell wholly below the row's top counts.
  set row_top [expr {$band_bottom - $macro_halo}]
  set outside 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set in_strip [expr {[um [$box yMax]] <= [um [$core yMin]] + $strip + 0.001}]
    set strip_cell [expr {[string match edge_buffer_* [$inst getName]] || [[$inst getMaster] getType] ne "CORE"}]
    if {[um [$box yMax]] <= $row_top && !($in_strip && $strip_cell)} {
      incr outside
    }
  }
  verdict "cells in the band" [expr {$outside == 0}] "$outside cells below the band but for the south pins' buffers"
}

# Pins by edge, the clock at the middle of its edge
proc edge_of {bterm} {
  global die
  set box [$bterm getBBox]
  set distances [list \
    left [expr {[$box xMin] - [$die xMin]}] right [expr {[$die xMax] - [$box xMax]}] \
    bottom [expr {[$box yMin] - [$die yMin]}] top [expr {[$die yMax] - [$box yMax]}]]
  set nearest [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
  return $nearest
}
set misplaced {}
set unplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced $name
    continue
  }
  set wanted ""
  foreach {pattern side} $target(pin_sides) {
    if {[string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  if {$wanted ne "" && [edge_of $bterm] ne $wanted} {
    lappend misplaced "$name on [edge_of $bterm], planned $wanted"
  }
}
verdict "pins placed" [expr {[llength $unplaced] == 0}] "[llength $unplaced] without a shape [lrange $unplaced 0 4]"
verdict "pin sides" [expr {[llength $misplaced] == 0}] \
  "[llength $misplaced] on the wrong edge[expr {[llength $misplaced] ? ", first [lindex $misplaced 0]" : ""}]"
foreach {name side} $target(centred_pins) {
  set bterm [$block findBTerm $name]
  set box [$bterm getBBox]
  set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
  set offset [um [expr {([$box xMin] + [$box xMax]) / 2.0 - $middle}]]
  verdict "$name at the middle of the $side edge" [expr {[edge_of $bterm] eq $side && abs($offset) < 1.0}] \
    [format "%.2f um off the middle" $offset]
}

# Top: each partition's MAC and frame-stream pins have their top-level pins straight across
# the die edge from them
if {$design eq "cymbal_ctp"} {
  set unaligned 0
  set pairs 0
  foreach entry $row {
    set inst [lindex $entry 1]
    regexp {u_port([0-9]+)} [$inst getName] -> port
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin_name [[$iterm getMTerm] getName]
      if {$net eq "NULL" || !([string match mac_* $pin_name] || [string match tx_* $pin_name])} {
        continue
      }
      set bterms [$net getBTerms]
      foreach load [$net getITerms] {
        if {[string match edge_buffer_* [[$load getInst] getName]]} {
          foreach other [[$load getInst] getITerms] {
            if {[[$other getMTerm] getSigType] eq "SIGNAL" && [$other getNet] ne "NULL" && [$other getNet] ne $net} {
              lappend bterms {*}[[$other getNet] getBTerms]
            }
          }
        }
      }
      foreach bterm $bterms {
        set pin_box [$iterm getBBox]
        set port_box [$bterm getBBox]
        incr pairs
        if {abs(([$pin_box xMin] + [$pin_box xMax]) - ([$port_box xMin] + [$port_box xMax])) > 0.1 * $units} {
          incr unaligned
        }
      }
    }
  }
  verdict "mac_ and tx_ pins aligned with the partitions" [expr {$pairs > 0 && $unaligned == 0}] "$unaligned of $pairs out of line"
}

# Routing layers: the setting, the pins, and the supply pins
set layer_number [[$tech findLayer $target(top_layer)] getRoutingLevel]
set setting_top [lindex [split $signal_layers -] 1]
verdict "signal layer setting" [expr {[[$tech findLayer $setting_top] getRoutingLevel] <= $layer_number}] \
  "$signal_layers, limit $target(top_layer)"
set high_pins 0
set supply_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_layers [$layer getName]
      } elseif {[$layer getRoutingLevel] > $layer_number} {
        incr high_pins
      }
    }
  }
}
verdict "signal pins up to $target(top_layer)" [expr {$high_pins == 0}] "$high_pins pin shapes above it"
set supply_layers [lsort -unique $supply_layers]
verdict "supply pins on $target(supply_pin_layer)" [expr {$supply_layers eq $target(supply_pin_layer)}] \
  "supply pins on [expr {[llength $supply_layers] ? $supply_layers : {no layer}}]"

# Scan: every flop swapped
verdict "scan flops" [expr {[llength $plain_flops] == 0 && [llength $flops] > 0}] \
  "[llength $flops] scan flops, [llength $plain_flops] flops without scan"

# Scan: trace each chain from its input to its output
set lengths {}
set traced 0
foreach chain [trace_chains $target(chains) chained] {
  lassign $chain index clock length domains fault
  if {$length < 0} {
    verdict "chain $index" 0 $fault
    continue
  }
  verdict "chain $index" [expr {$fault eq "" && $domains eq $clock}] \
    "$length flops on [expr {[llength $domains] ? [join $domains { and }] : {no clock}}], planned $clock[expr {$fault ne "" ? ", $fault" : ""}]"
  dict lappend lengths $clock $length
  if {$fault eq ""} {
    incr traced
  }
}
verdict "chain count" [expr {$traced == [llength $target(chains)] / 2}] \
  "$traced chains from scan_in to scan_out, [expr {[llength $target(chains)] / 2}] planned"
verdict "every scan flop on a chain" [expr {[dict size $chained] == [llength $flops]}] \
  "[dict size $chained] of [llength $flops]"
dict for {clock list} $lengths {
  set longest [tcl::mathfunc::max {*}$list]
  set shortest [tcl::mathfunc::min {*}$list]
  verdict "chain balance on $clock" [expr {$longest - $shortest <= max(1, $target(chain_balance) * $longest)}] \
    "lengths [join $list { }]"
}

# Scan: scan_en reaches its pins through a buffer tree
set scan_en [$block findBTerm scan_en]
set root_loads [llength [[$scan_en getNet] getITerms]]
set enables 0
foreach inst $flops {
  if {[[$inst findITerm SE] getNet] ne "NULL"} {
    incr enables
  }
}
verdict "scan_en tree" [expr {$root_loads <= $target(scan_fanout) && $enables == [llength $flops]}] \
  "port drives $root_loads pins, $enables of [llength $flops] scan enables joined, fanout limit $target(scan_fanout)"

# Spare cells
source [file join [file dirname [file normalize [info script]]] check_spares.tcl]
finish
