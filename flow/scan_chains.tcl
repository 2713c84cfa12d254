# Scan chains and scan enable tree

set block [ord::get_db_block]
set db [ord::get_db]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_centre {pin} {
  set box [$pin getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Cut a list of {x y object} items into near equal groups of at most size items, across the longer side
proc split_by_location {items size} {
  set count [llength $items]
  set groups [expr {($count + $size - 1) / $size}]
  if {$groups <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set cut [expr {($groups / 2) * $count / $groups}]
  concat [split_by_location [lrange $sorted 0 [expr {$cut - 1}]] $size] \
    [split_by_location [lrange $sorted $cut end] $size]
}

# Order a column (or row) of flops as a serpentine through bands across it
proc serpentine {items along band descending} {
  set across [expr {1 - $along}]
  set keyed {}
  foreach item $items {
    set band_index [expr {[lindex $item $along] / $band}]
    lappend keyed [list $band_index [lindex $item $across] $item]
  }
  set ordered {}
  set bands [lsort -integer -unique [lmap entry $keyed {lindex $entry 0}]]
  if {$descending} {
    set bands [lreverse $bands]
  }
  set flip 0
  foreach band_index $bands {
    set members [lsearch -all -inline -index 0 $keyed $band_index]
    set members [lsort -integer -index 1 $members]
    if {$flip} {
      set members [lreverse $members]
    }
    foreach entry $members {
      lappend ordered [lindex $entry 2]
    }
    set flip [expr {!$flip}]
  }
  return $ordered
}

# Order one chain as a U: out along one half of its area and back along the other, from its scan input
proc order_chain {items start band} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set along [expr {$height >= $width ? 1 : 0}]
  set across [expr {1 - $along}]
  set sorted [lsort -integer -index $across $items]
  set half [expr {[llength $sorted] / 2}]
  set ordered [concat \
    [serpentine [lrange $sorted 0 [expr {$half - 1}]] $along $band 0] \
    [serpentine [lrange $sorted $half end] $along $band 1]]
  set first [lindex $ordered 0]
  set last [lindex $ordered end]
  set to_first [expr {abs([lindex $first 0] - [lindex $start 0]) + abs([lindex $first 1] - [lindex $start 1])}]
  set to_last [expr {abs([lindex $last 0] - [lindex $start 0]) + abs([lindex $last 1] - [lindex $start 1])}]
  if {$to_last < $to_first} {
    set ordered [lreverse $ordered]
  }
  return $ordered
}

# Remove a tie or buffer whose output drives nothing, and then its own driver if that is left idle
proc remove_idle_driver {inst} {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(TIE|BUF)} $master_name]} {
    return
  }
  set upstream {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
        return
      }
    } else {
      lappend upstream $net
    }
  }
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $outputs {
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  foreach net $upstream {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        remove_idle_driver [$iterm getInst]
      }
    }
  }
}

# Stitch one chain from its scan input through the flops to its scan output
proc stitch_chain {index flops} {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set previous_net [$scan_in getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $previous_net
  }
  set position 0
  foreach inst $flops {
    [$inst findITerm SI] connect $previous_net
    set output [$inst findITerm QN]
    set previous_net [$output getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "scan_chain${index}_$position"]
      $output connect $previous_net
    }
    incr position
  }

  # Move the scan output off its tie onto the last flop
  set old_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous_net
  if {$old_net ne "NULL"} {
    set drivers [$old_net getITerms]
    if {[llength $drivers] == 0} {
      odb::dbNet_destroy $old_net
    }
    foreach iterm $drivers {
      remove_idle_driver [$iterm getInst]
    }
  }
}

# Take a chain's top-level segment from the input port to the partition pin that it fed. The
# partition's scan inputs are on its south edge, across the partition from the band, so a
# strong buffer after the segment's last flop drives the wire over the partition to a buffer
# in the south strip beside the pin, and repairs are kept off the pair.
proc stitch_segment {index flops iterm} {
  global scan_segment_driver edge_buffer core_margin_bottom
  set block [ord::get_db_block]
  set db [ord::get_db]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  $iterm disconnect
  set previous_net $net
  set position 0
  foreach inst $flops {
    [$inst findITerm SI] connect $previous_net
    set output [$inst findITerm QN]
    set previous_net [$output getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "scan_chain${index}_$position"]
      $output connect $previous_net
    }
    incr position
  }

  # Drive the wire over the partition and buffer it at the pin
  set driver [odb::dbInst_create $block [$db findMaster $scan_segment_driver] "scan_segment_driver_$index"]
  set edge [odb::dbInst_create $block [$db findMaster $edge_buffer] "edge_buffer_scan_$index"]
  set long_net [odb::dbNet_create $block "scan_segment_$index"]
  set pin_net [odb::dbNet_create $block "scan_segment_pin_$index"]
  [$driver findITerm A] connect $previous_net
  [$driver findITerm Y] connect $long_net
  [$edge findITerm A] connect $long_net
  [$edge findITerm Y] connect $pin_net
  $iterm connect $pin_net
  set pin_box [$iterm getBBox]
  $edge setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [dbu $core_margin_bottom]
  $edge setPlacementStatus PLACED

  # Fix the driver on a site of the row under the last flop, because the placer would pull
  # it over the partition toward the buffer that it drives
  lassign [centre [lindex $flops end]] x y
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      set site [[$row getSite] getWidth]
      $driver setOrient [$row getOrient]
      $driver setLocation [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}] [$box yMin]
      break
    }
  }
  $driver setPlacementStatus FIRM
  foreach inst [list $driver $edge] {
    $inst setDoNotTouch 1
  }
  $long_net setDoNotTouch 1
  $pin_net setDoNotTouch 1
}

# Read the partition's chains, as its scan stage wrote them
set port_chains {}
set partition_master_pattern {}
if {[info exists partition_master]} {
  set partition_master_pattern $partition_master
  set chain_file [open $::env(BLOCK_SCAN_CHAINS)]
  foreach line [split [string trim [read $chain_file]] \n] {
    dict set port_chains [lindex $line 0] [lrange $line 1 2]
  }
  close $chain_file
}

# Gather the scan flops of each clock, falling-edge flops first
set chain_length {}
foreach clock [lsort -unique [lmap chain $scan_chains {lindex $chain 1}]] {
  set indexes {}
  foreach chain $scan_chains {
    if {[lindex $chain 1] eq $clock} {
      lappend indexes [lindex $chain 0]
    }
  }
  # Leave the spare flops out, since an ECO that takes one into use would else break a chain
  set items {}
  foreach register [all_registers -clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    if {[string match SDF* [[$inst getMaster] getName]] && ![string match ${spare_prefix}* [$inst getName]]} {
      lappend items [concat [centre $inst] $inst]
    }
  }

  # Set aside a segment of the top's flops ahead of each partition chain on this clock, taken
  # from above the chain's half of its partition, so that all the clock's chains come out
  # near one length
  set segments {}
  set total [llength $items]
  foreach partition [instances_of $partition_master_pattern] {
    set box [$partition getBBox]
    set pins {}
    foreach iterm [$partition getITerms] {
      if {[regexp {^scan_in\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> port_chain]
          && [dict exists $port_chains $port_chain] && [lindex [dict get $port_chains $port_chain] 0] eq $clock} {
        lappend pins $port_chain $iterm
      }
    }
    set pin_count [expr {[llength $pins] / 2}]
    foreach {port_chain iterm} $pins {
      set bterms [[$iterm getNet] getBTerms]
      if {[llength $bterms] != 1 || ![regexp {^scan_in\[([0-9]+)\]$} [[lindex $bterms 0] getName] -> index]} {
        error "[$partition getName]/scan_in\[$port_chain\] does not meet a scan_in port"
      }
      set length [lindex [dict get $port_chains $port_chain] 1]
      set x_centre [expr {[$box xMin] + ($port_chain + 0.5) * [$box dx] / $pin_count}]
      lappend segments [list $index $iterm $length $x_centre]
      incr total $length
    }
  }
  set target [expr {double($total) / ([llength $segments] + [llength $indexes])}]

  foreach segment [lsort -integer -index 0 $segments] {
    lassign $segment index iterm length x_centre
    set size [expr {max(0, round($target - $length))}]
    set nearest [lsort -real -index 0 [lmap item $items {list [expr {abs([lindex $item 0] - $x_centre)}] $item}]]
    set members [lmap entry [lrange $nearest 0 [expr {$size - 1}]] {lindex $entry 1}]
    set items [lmap entry [lrange $nearest $size end] {lindex $entry 1}]
    set start [pin_centre [$block findBTerm "scan_in\[$index\]"]]
    set ordered [lmap item [order_chain $members $start [dbu $scan_band]] {lindex $item 2}]
    stitch_segment $index $ordered $iterm
    lappend chain_length $index [expr {$length + $size}]
    puts "Scan: chain $index on $clock stitched through $size flops ahead of [[$iterm getInst] getName]/[[$iterm getMTerm] getName], [expr {$length + $size}] with the partition's"
  }

  # Share the flops out among the clock's chains by location, in near equal parts
  set count [llength $items]
  set chains [llength $indexes]
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  for {set part 0} {$part < $chains} {incr part} {
    set index [lindex $indexes $part]
    set first [expr {$part * $count / $chains}]
    set last [expr {($part + 1) * $count / $chains - 1}]
    set members [lrange $sorted $first $last]
    set start [pin_centre [$block findBTerm "scan_in\[$index\]"]]
    set ordered [order_chain $members $start [dbu $scan_band]]
    set falling {}
    set rising {}
    foreach item $ordered {
      set inst [lindex $item 2]
      if {[string match SDFL* [[$inst getMaster] getName]]} {
        lappend falling $inst
      } else {
        lappend rising $inst
      }
    }
    stitch_chain $index [concat $falling $rising]
    lappend chain_length $index [llength $ordered]
    puts "Scan: chain $index on $clock stitched through [llength $ordered] flops"
  }
}

# Write the chains for the level above
set chain_file [open $results_dir/scan_chains.txt w]
foreach chain $scan_chains {
  set index [lindex $chain 0]
  puts $chain_file "$index [lindex $chain 1] [dict get $chain_length $index]"
}
close $chain_file

# Buffer scan_en as a tree, each buffer at the middle of the pins it drives
set scan_en_net [[$block findBTerm scan_en] getNet]
set sinks {}
foreach iterm [$scan_en_net getITerms] {
  lappend sinks [concat [pin_centre $iterm] $iterm]
}
set level 0
while {[llength $sinks] > $scan_fanout} {
  set next {}
  set number 0
  foreach group [split_by_location $sinks $scan_fanout] {
    set buffer [odb::dbInst_create $block [$db findMaster $scan_buffer] "scan_en_tree_${level}_$number"]
    set net [odb::dbNet_create $block "scan_en_net_${level}_$number"]
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $net
      set sum_x [expr {$sum_x + [lindex $sink 0]}]
      set sum_y [expr {$sum_y + [lindex $sink 1]}]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $scan_en_net
    lappend next [list $x $y [$buffer findITerm A]]
    incr number
  }
  puts "Scan: scan_en tree level $level has $number buffers"
  set sinks $next
  incr level
}
global_connect
