# Spare cell check

# Read where the spare stage put each spare
set spare_list [file join [file dirname $def_file] spares.txt]
if {[info exists ::env(SPARE_LIST)]} {
  set spare_list $::env(SPARE_LIST)
}
set planned {}
if {[file exists $spare_list]} {
  set list_file [open $spare_list]
  foreach line [split [string trim [read $list_file]] \n] {
    dict set planned [lindex $line 0] [lrange $line 1 end]
  }
  close $list_file
}
verdict "spare list" [expr {[dict size $planned] > 0}] "[dict size $planned] spares in $spare_list"

# Read the spares that an ECO took
set taken_spares {}
set eco_layout [info exists ::env(SPARE_TAKEN)]
if {$eco_layout} {
  set taken_list $::env(SPARE_TAKEN)
  set taken_faults {}
  if {![file isfile $taken_list]} {
    lappend taken_faults "no list at '$taken_list'"
  } else {
    set list_file [open $taken_list]
    set line_number 0
    foreach line [split [read $list_file] \n] {
      incr line_number
      if {[string trim $line] eq ""} {
        continue
      }
      if {![regexp {^\s*(\S+)\s+(\S+)\s*$} $line -> taken_name taken_master]} {
        lappend taken_faults "line $line_number unparsed: $line"
      } elseif {![dict exists $planned $taken_name]} {
        lappend taken_faults "$taken_name is not in the spare list"
      } elseif {[lindex [dict get $planned $taken_name] 0] ne $taken_master} {
        lappend taken_faults "$taken_name is a [lindex [dict get $planned $taken_name] 0], listed as $taken_master"
      } elseif {[dict exists $taken_spares $taken_name]} {
        lappend taken_faults "$taken_name is listed twice"
      } else {
        dict set taken_spares $taken_name $taken_master
      }
    }
    close $list_file
    if {![dict size $taken_spares] && ![llength $taken_faults]} {
      lappend taken_faults "the list names no spare"
    }
  }
  set taken_clusters {}
  foreach taken_name [dict keys $taken_spares] {
    regexp "^${spare_prefix}(\[0-9\]+)_" $taken_name -> cluster
    dict set taken_clusters $cluster 1
  }
  set cluster_names none
  if {[dict size $taken_clusters]} {
    set cluster_names [join [lsort [dict keys $taken_clusters]] { }]
  }
  set detail "[dict size $taken_spares] taken, clusters $cluster_names, listed in $taken_list"
  if {[llength $taken_faults]} {
    append detail ", first fault [lindex $taken_faults 0] ([llength $taken_faults] in all)"
  }
  verdict "taken spares" [expr {![llength $taken_faults]}] $detail
}

# Group the spares by cluster, and count them against the cells that are not taps or fill
set clusters {}
set spare_area 0.0
set all_area 0.0
set all_cells 0
set physical {^(TAPCELL|FILLER|DECAP)}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || [regexp $physical [$master getName]]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  incr all_cells
  set all_area [expr {$all_area + $area}]
  if {[regexp "^${spare_prefix}(\[0-9\]+)_" [$inst getName] -> cluster]} {
    dict lappend clusters $cluster $inst
    set spare_area [expr {$spare_area + $area}]
  }
}
set spare_count [tcl::mathop::+ 0 {*}[lmap {cluster members} $clusters {llength $members}]]
puts [format "check_floorplan: spares are %d of %d cells (%.2f%%) and %.1f of %.1f um2 (%.2f%%) in %d clusters" \
  $spare_count $all_cells [expr {100.0 * $spare_count / max(1, $all_cells)}] \
  $spare_area $all_area [expr {100.0 * $spare_area / max(1e-9, $all_area)}] [dict size $clusters]]

# Every cluster holds the planned kinds and counts
set wanted [lsort $spare_cells]
set wrong {}
dict for {cluster members} $clusters {
  set kinds [lsort [lmap inst $members {[$inst getMaster] getName}]]
  if {$kinds ne $wanted} {
    lappend wrong $cluster
  }
}
set planned_clusters [expr {$spare_grid_rows * $spare_grid_columns}]
verdict "spare clusters" [expr {[dict size $clusters] == $planned_clusters && ![llength $wrong]}] \
  "[dict size $clusters] clusters of [llength $spare_cells] cells, $planned_clusters planned[expr {[llength $wrong] ? ", kinds differ in [lrange $wrong 0 4]" : ""}]"

# Every spare stands where the spare stage put it, fixed, and no other spare was added
set moved {}
set found {}
dict for {cluster members} $clusters {
  foreach inst $members {
    set name [$inst getName]
    dict set found $name 1
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $planned $name] || [dict get $planned $name] ne $now
        || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend moved $name
    }
  }
}
dict for {name entry} $planned {
  if {![dict exists $found $name]} {
    lappend moved $name
  }
}
verdict "spares in place" [expr {![llength $moved]}] \
  "[llength $moved] spares missing, added, moved, resized or loose[expr {[llength $moved] ? ", first [lindex $moved 0]" : ""}]"

# Map tie nets to their clusters
set tie_clusters {}
if {$eco_layout} {
  dict for {cluster members} $clusters {
    foreach inst $members {
      if {[string match TIE* [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            dict set tie_clusters [[$iterm getNet] getName] $cluster
          }
        }
      }
    }
  }
}

# Count a net's drivers
proc net_drivers {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr count
    }
  }
  return $count
}

# Inputs sit on the cluster's own tie cells, the flop's clock on the tree, and outputs are open.
# A taken spare's inputs may be on driven nets or its own ties and its outputs may drive, but a
# taken flop keeps SE and SI on its own low tie.
set untied {}
set driven {}
set unclocked {}
set taken_loose {}
set taken_clashes {}
set taken_scan {}
set taken_inputs 0
set taken_tied 0
set taken_outputs 0
dict for {cluster members} $clusters {
  set ties {}
  foreach inst $members {
    if {[string match TIE* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          dict set ties [[$iterm getNet] getName] [expr {[string match TIEHI* [[$inst getMaster] getName]] ? "HI" : "LO"}]
        }
      }
    }
  }
  foreach inst $members {
    set taken [dict exists $taken_spares [$inst getName]]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set pin "[$inst getName]/[$mterm getName]"
      if {[$mterm getIoType] eq "INPUT" && [$mterm getName] eq "CLK"} {
        set source ""
        if {$net ne "NULL" && [llength [$net getBTerms]]} {
          set source port
        }
        if {$net ne "NULL"} {
          foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [string match BUF* [[[$other getInst] getMaster] getName]]} {
              set source tree
            }
          }
        }
        if {$source eq ""} {
          lappend unclocked $pin
        }
      } elseif {[$mterm getIoType] eq "INPUT" && $taken && [$mterm getName] in {SE SI}} {
        if {$net eq "NULL" || ![dict exists $ties [$net getName]] || [dict get $ties [$net getName]] ne "LO"} {
          lappend taken_scan "$pin off its cluster's low tie"
        }
      } elseif {[$mterm getIoType] eq "INPUT" && $taken} {
        incr taken_inputs
        if {$net eq "NULL"} {
          lappend taken_loose "$pin open"
        } elseif {[dict exists $ties [$net getName]]} {
          incr taken_tied
        } elseif {[dict exists $tie_clusters [$net getName]]} {
          lappend taken_loose "$pin on the ties of cluster [dict get $tie_clusters [$net getName]]"
        } elseif {[net_drivers $net] != 1} {
          lappend taken_loose "$pin on [$net getName] with [net_drivers $net] drivers"
        }
      } elseif {[$mterm getIoType] eq "INPUT"} {
        if {$net eq "NULL" || ![dict exists $ties [$net getName]]} {
          lappend untied $pin
        }
      } elseif {$taken} {
        if {$net ne "NULL"} {
          incr taken_outputs
          if {[net_drivers $net] != 1} {
            lappend taken_clashes "$pin on [$net getName] with [net_drivers $net] drivers"
          }
        }
      } elseif {$net ne "NULL" && ![string match TIE* [[$inst getMaster] getName]]} {
        lappend driven $pin
      } elseif {$net ne "NULL"} {
        foreach load [$net getITerms] {
          if {$load ne $iterm && ![string match "${spare_prefix}${cluster}_*" [[$load getInst] getName]]} {
            lappend driven "$pin to [[$load getInst] getName]"
          }
        }
        if {[llength [$net getBTerms]]} {
          lappend driven "$pin to a port"
        }
      }
    }
  }
}
set untaken [expr {$eco_layout ? " of untaken spares" : ""}]
verdict "spare inputs tied" [expr {![llength $untied]}] \
  "[llength $untied] inputs${untaken} off their cluster's tie cells[expr {[llength $untied] ? ", first [lindex $untied 0]" : ""}]"
verdict "spare outputs open" [expr {![llength $driven]}] \
  "[llength $driven] outputs or tie cells${untaken} drive other logic[expr {[llength $driven] ? ", first [lindex $driven 0]" : ""}]"
if {$eco_layout} {
  verdict "taken spare inputs" [expr {![llength $taken_loose]}] \
    "$taken_inputs inputs, $taken_tied on their cluster's ties, [llength $taken_loose] open, undriven or on another cluster's ties[expr {[llength $taken_loose] ? ", first [lindex $taken_loose 0]" : ""}]"
  verdict "taken spare outputs" [expr {![llength $taken_clashes]}] \
    "$taken_outputs drive nets, [llength $taken_clashes] of them with another driver[expr {[llength $taken_clashes] ? ", first [lindex $taken_clashes 0]" : ""}]"
}
verdict "spare flops clocked" [expr {![llength $unclocked]}] \
  "[llength $unclocked] spare clock pins off the clock port and tree[expr {[llength $unclocked] ? ", first [lindex $unclocked 0]" : ""}]"

# Trace the chains of an ECO layout
if {$eco_layout && ![info exists chained]} {
  set broken {}
  set chain_count 0
  foreach chain [trace_chains $target(chains) chained] {
    lassign $chain index clock length domains fault
    incr chain_count
    if {$fault ne ""} {
      lappend broken "chain $index: $fault"
    }
  }
  verdict "scan chains traced" [expr {![llength $broken]}] \
    "[expr {$chain_count - [llength $broken]}] of $chain_count chains from scan_in to scan_out, [dict size $chained] flops[expr {[llength $broken] ? ", first [lindex $broken 0]" : ""}]"
}

# No spare flop is on a scan chain. A taken flop's QN may drive logic, so it counts only by
# the chains traced and its SE and SI pins.
set chained_spares {}
if {[info exists chained]} {
  dict for {name index} $chained {
    if {[string match ${spare_prefix}* $name]} {
      lappend chained_spares "$name on chain $index"
    }
  }
}
foreach pin [concat $untied $driven] {
  if {[regexp {/(SI|SE|QN)} $pin]} {
    lappend chained_spares $pin
  }
}
lappend chained_spares {*}$taken_scan
verdict "spare flops off the chains" [expr {![llength $chained_spares]}] \
  "[llength $chained_spares] spare scan pins joined[expr {[llength $chained_spares] ? ", first [lindex $chained_spares 0]" : ""}]"

# Every cell of the standard-cell area has a complete cluster within reach, x plus y. At the
# top that area is the band, so the south strip's edge buffers are left out. After an ECO only
# the untouched clusters count for the reach that remains.
set centres {}
set untouched_centres {}
dict for {cluster members} $clusters {
  if {[lsearch -exact $wrong $cluster] >= 0} {
    continue
  }
  set xs {}
  set ys {}
  set touched 0
  foreach inst $members {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
    if {[dict exists $taken_spares [$inst getName]]} {
      set touched 1
    }
  }
  set centre [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
  lappend centres {*}$centre
  if {!$touched} {
    lappend untouched_centres {*}$centre
  }
}
set area_bottom [$core yMin]
if {[info exists partition_master]} {
  foreach inst $macros {
    set area_bottom [expr {max($area_bottom, [[$inst getBBox] yMax] + [[$inst getHalo] yMax])}]
  }
}
set farthest 0.0
set farthest_cell ""
set farthest_left 0.0
set farthest_left_cell ""
set reached 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || [regexp $physical [$master getName]]
      || [string match ${spare_prefix}* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] < $area_bottom} {
    continue
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest inf
  foreach {cx cy} $centres {
    set nearest [expr {min($nearest, abs($x - $cx) + abs($y - $cy))}]
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_cell [$inst getName]
  }
  if {$eco_layout} {
    set nearest inf
    foreach {cx cy} $untouched_centres {
      set nearest [expr {min($nearest, abs($x - $cx) + abs($y - $cy))}]
    }
    if {$nearest > $farthest_left} {
      set farthest_left $nearest
      set farthest_left_cell [$inst getName]
    }
  }
  incr reached
}
set farthest [um $farthest]

# Judge the reach, or report what an ECO leaves
if {!$eco_layout} {
  verdict "spare reach" [expr {[llength $centres] > 0 && $farthest <= $spare_reach}] \
    [format "%d cells, the farthest %.1f um from a complete cluster (%s), limit %.1f um" \
      $reached $farthest $farthest_cell $spare_reach]
} else {
  set untouched [expr {[llength $untouched_centres] / 2}]
  if {$untouched} {
    puts [format "check_floorplan: NOTE spare reach left: %d cells, the farthest %.1f um from a complete, untouched cluster (%s), %d of %d clusters untouched, %.1f um before the ECO, limit %.1f um on the release" \
      $reached [um $farthest_left] $farthest_left_cell $untouched [dict size $clusters] $farthest $spare_reach]
  } else {
    puts "check_floorplan: NOTE spare reach left: no complete, untouched cluster"
  }

  # Count untaken spares by kind
  set kinds {}
  set left_count 0
  foreach master_name $spare_cells {
    dict set kinds [lindex [split $master_name _] 0] {0 0}
  }
  dict for {cluster members} $clusters {
    foreach inst $members {
      set kind [lindex [split [[$inst getMaster] getName] _] 0]
      if {![dict exists $kinds $kind]} {
        dict set kinds $kind {0 0}
      }
      lassign [dict get $kinds $kind] left total
      incr total
      if {![dict exists $taken_spares [$inst getName]]} {
        incr left
        incr left_count
      }
      dict set kinds $kind [list $left $total]
    }
  }
  puts "check_floorplan: NOTE spares left: $left_count of $spare_count, [join [lmap {kind count} $kinds {string cat $kind { } [join $count { of }]}] {, }]"
}
