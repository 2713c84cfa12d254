# Stage set-up

set flow_dir [file dirname [file normalize [info script]]]
set design $::env(DESIGN_NAME)
set platform_dir $::env(PLATFORM_DIR)
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
file mkdir $results_dir $reports_dir
source $flow_dir/$design/settings.tcl

# Read the tool's own options for the steps, where the tool set names a file for them
set clock_tree_options {}
if {[info exists ::env(PNR_OPTIONS)] && $::env(PNR_OPTIONS) ne ""} {
  source $::env(PNR_OPTIONS)
}

# Read technology and cells
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor $cell_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
}

# Read the corners, the slow one alone unless named. A partition's timing views are
# named by corner as its abstract writes them.
if {[info exists ::env(LIB_CORNERS)]} {
  set corners $::env(LIB_CORNERS)
} elseif {[info exists ::env(LIB_CORNER)]} {
  set corners $::env(LIB_CORNER)
} else {
  set corners SS
}
set corner [lindex $corners 0]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
set lib_dir $platform_dir/lib/NLDM
set block_views {SS .lib TT _typical.lib FF _fast.lib}
foreach lib_corner $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $lib_corner] : {}}]
  foreach flavor $cell_flavors {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty {*}$corner_option \
        [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavor}VT_${lib_corner}_nldm_*.lib*]] 0]
    }
  }
  foreach macro $macro_masters {
    read_liberty {*}$corner_option $lib_dir/$macro.lib
  }
  if {[info exists ::env(BLOCK_LIBS)]} {
    foreach lib $::env(BLOCK_LIBS) {
      read_liberty {*}$corner_option [regsub {\.lib$} $lib [dict get $block_views $lib_corner]]
    }
  }
}

# Read constraints, failing on a query that matches nothing
proc read_constraints {sdc_file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
  foreach query $queries {
    rename ::$query ::loose_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set objects [::loose_QUERY {*}$args]
      if {[llength $objects] == 0 && "-quiet" ni $args} {
        error "constraint query 'QUERY $args' matches nothing"
      }
      return $objects
    }]
  }
  set failed [catch {read_sdc $sdc_file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::loose_$query ::$query
  }
  if {$failed} {
    error $message
  }
}

# Keep repairs to the approved cells, and off flops and clock gates
proc restrict_cells {} {
  global dont_use_cells cell_flavors
  set names $dont_use_cells
  set list_file [open $::env(DONT_USE_LIST)]
  foreach line [split [read $list_file] "\n"] {
    if {[regexp {^([A-Za-z0-9_]+_ASAP7_75t_([A-Z]+))\s} $line -> name flavor] && $flavor in $cell_flavors} {
      lappend names $name
    }
  }
  close $list_file
  set_dont_use $names
}

# Load the previous stage
proc load_stage {odb_file} {
  global platform_dir
  read_db $odb_file
  read_constraints $::env(SDC_FILE)
  source $platform_dir/setRC.tcl
  restrict_cells
}

# List instances by master name
proc instances_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  string compare [$a getName] [$b getName]
}

# Convert microns to database units
proc dbu {microns} {
  expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

# Fail on a macro that is loose, outside the core, off the grid or on another one
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  foreach fault $faults {
    puts "Illegal macro: $fault"
  }
  if {[llength $faults]} {
    error "[llength $faults] illegal macro placements"
  }
  puts "Macros: [llength $macros] placed legally"
}

# Fail on a supply pin that is joined to no net
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        if {$open < 10} {
          puts "Unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins are unconnected"
  }
  puts "Supplies: every supply pin is connected"
}

# Fail on an endpoint without a constraint or a register without a clock
proc check_constraints {} {
  if {![check_setup -verbose -unconstrained_endpoints -no_clock]} {
    error "the constraints leave endpoints or registers untimed"
  }
  puts "Constraints: every endpoint is timed"
}

# Rising clock arrival at a pin at one corner, midway between early and late, in ps
proc clock_arrival {pin clock scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no arrival of $clock at $pin"
  }
  expr {($early + $late) / 2.0}
}

# Read the mean clock insertion of the partition's registers, by clock, from its views at
# one corner
proc read_insertion {{corner SS}} {
  set insertion {}
  set suffix [dict get {SS {} TT _typical FF _fast} $corner]
  set channel [open [file rootname [lindex $::env(BLOCK_LIBS) 0]]${suffix}_insertion.txt]
  foreach line [split [string trim [read $channel]] \n] {
    dict set insertion [lindex $line 0] [lindex $line 1]
  }
  close $channel
  return $insertion
}

# Gap of each partition's registers behind the top's mean, on the placement's wire estimate
# unless the parasitics are already read
proc partition_gaps {partitions clock_name internal scene {parasitics placement}} {
  global partition_master
  if {$parasitics eq "placement"} {
    estimate_parasitics -placement
  }
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $clock_name] -edge_triggered -clock_pins] {
    set master [get_name [get_lib_cells -of_objects [$pin instance]]]
    if {![string match ICG* $master] && $master ne $partition_master} {
      lappend arrivals [clock_arrival $pin $clock_name $scene]
    }
  }
  set top_mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  set gaps {}
  foreach inst $partitions {
    set arrival [clock_arrival [get_pins [$inst getName]/$clock_name] $clock_name $scene]
    dict set gaps [$inst getName] [expr {$top_mean - $arrival - $internal}]
  }
  dict set gaps top_mean $top_mean
  return $gaps
}

# Put a buffer between a partition's clock pin and its net, beside the pin
proc add_delay_buffer {inst clock_name index {master ""}} {
  global partition_clock_buffers macro_halo
  if {$master eq ""} {
    set master [lindex $partition_clock_buffers 0]
  }
  set block [ord::get_db_block]
  set iterm [$inst findITerm $clock_name]
  set pin_box [$iterm getBBox]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] \
    partition_clock_delay_$index]
  set net [odb::dbNet_create $block partition_clock_delay_net_$index]
  $net setSigType CLOCK
  set old_net [$iterm getNet]
  $iterm disconnect
  [$buffer findITerm A] connect $old_net
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [$pin_box xCenter] [expr {[$pin_box yMax] + [dbu [expr {$macro_halo + 1.0}]]}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Take a buffer out again and join the pin to the buffer's input net
proc remove_delay_buffer {buffer} {
  set in_net [[$buffer findITerm A] getNet]
  set out_net [[$buffer findITerm Y] getNet]
  odb::dbInst_destroy $buffer
  set loads [$out_net getITerms]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbNet_destroy $out_net
  return $in_net
}

# Place one spare cluster in the two rows nearest a point, each cell in the first free sites
# from the point's x on, with its inputs on the cluster's own tie cells. Returns the cells.
proc place_spare_cluster {index x y clock_net} {
  global spare_prefix spare_cells spare_tie_high
  set block [ord::get_db_block]
  set db [ord::get_db]
  set name_base [format "%s%02d_" $spare_prefix $index]

  # Find the pair of adjacent rows nearest the point, both reaching it
  set target_x [dbu $x]
  set target_y [dbu $y]
  set candidates {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $target_x && $target_x < [$box xMax]} {
      lappend candidates [list [$box yMin] $row]
    }
  }
  set candidates [lsort -integer -index 0 $candidates]
  set pair {}
  set best_distance inf
  for {set i 0} {$i < [llength $candidates] - 1} {incr i} {
    lassign [lindex $candidates $i] low_y low_row
    lassign [lindex $candidates [expr {$i + 1}]] high_y high_row
    if {$high_y != [[$low_row getBBox] yMax]} {
      continue
    }
    set distance [expr {abs($high_y - $target_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set pair [list $low_row $high_row]
    }
  }
  if {![llength $pair]} {
    error "no pair of rows reaches the spare cluster at $x $y"
  }

  # Mark the sites that placed cells and blockages already take in each row
  set taken {}
  foreach row $pair {
    set row_box [$row getBBox]
    set spans {}
    foreach inst [$block getInsts] {
      if {![$inst isPlaced]} {
        continue
      }
      set box [$inst getBBox]
      if {[$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax]} {
        lappend spans [list [$box xMin] [$box xMax]]
      }
    }
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax]} {
        lappend spans [list [$box xMin] [$box xMax]]
      }
    }
    dict set taken $row [lsort -integer -index 0 $spans]
  }

  # Make the tie cells and their nets first, the low one in the lower row
  set cells {}
  set widths {}
  foreach master_name $spare_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare cell $master_name is not in the library"
    }
    lappend cells $master
  }
  set site_width [[[lindex $pair 0] getSite] getWidth]
  set cursor {}
  set half_width [expr {[tcl::mathop::+ {*}[lmap master $cells {$master getWidth}]] / 4}]
  foreach row $pair {
    set origin [[$row getBBox] xMin]
    set start [expr {max($origin, $target_x - $half_width)}]
    dict set cursor $row [expr {$origin + (($start - $origin) / $site_width) * $site_width}]
  }

  # Put each cell in the emptier row, at the first free span from that row's cursor
  set placed {}
  set counts {}
  set filled [dict create [lindex $pair 0] 0 [lindex $pair 1] 0]
  foreach master $cells {
    set row [expr {[dict get $filled [lindex $pair 0]] <= [dict get $filled [lindex $pair 1]] ? [lindex $pair 0] : [lindex $pair 1]}]
    set row_box [$row getBBox]
    set width [$master getWidth]
    set position [dict get $cursor $row]
    foreach span [dict get $taken $row] {
      lassign $span left right
      if {$right <= $position} {
        continue
      }
      if {$left >= $position + $width} {
        break
      }
      set position [expr {[$row_box xMin] + (($right - [$row_box xMin] + $site_width - 1) / $site_width) * $site_width}]
    }
    if {$position + $width > [$row_box xMax]} {
      error "spare cluster $index runs off its row at $x $y"
    }
    set kind [lindex [split [$master getName] _] 0]
    dict incr counts $kind
    set inst [odb::dbInst_create $block $master ${name_base}${kind}_[expr {[dict get $counts $kind] - 1}]]
    $inst setOrient [$row getOrient]
    $inst setLocation $position [$row_box yMin]
    $inst setPlacementStatus FIRM
    dict set cursor $row [expr {$position + $width}]
    dict set taken $row [lsort -integer -index 0 [concat [dict get $taken $row] [list [list $position [expr {$position + $width}]]]]]
    dict incr filled $row $width
    lappend placed $inst
  }

  # Tie every input, the clock aside, to the cluster's tie cells, leaving outputs open
  set ties {}
  foreach inst $placed {
    set kind [lindex [split [[$inst getMaster] getName] _] 0]
    if {[regexp {^TIE(HI|LO)} $kind -> level]} {
      set net [odb::dbNet_create $block ${name_base}tie_[string tolower $level]]
      [$inst findITerm [expr {$level eq "HI" ? "H" : "L"}]] connect $net
      dict set ties $level $net
    }
  }
  foreach inst $placed {
    set kind [lindex [split [[$inst getMaster] getName] _] 0]
    set level [expr {[lsearch -exact $spare_tie_high $kind] >= 0 ? "HI" : "LO"}]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      if {[$mterm getName] eq "CLK"} {
        $iterm connect $clock_net
      } else {
        $iterm connect [dict get $ties $level]
      }
    }
  }

  # Keep repairs off the gates, ties and tie nets. The flop stays free, because the tree
  # builder stops on a register that it may not touch.
  foreach inst $placed {
    if {[[$inst getMaster] isSequential]} {
      continue
    }
    $inst setDoNotTouch 1
  }
  dict for {level net} $ties {
    $net setDoNotTouch 1
  }
  return $placed
}
