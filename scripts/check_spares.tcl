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

# Inputs sit on the cluster's own tie cells, the flop's clock on the tree, and outputs are open
set untied {}
set driven {}
set unclocked {}
dict for {cluster members} $clusters {
  set ties {}
  foreach inst $members {
    if {[string match TIE* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          dict set ties [[$iterm getNet] getName] 1
        }
      }
    }
  }
  foreach inst $members {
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
      } elseif {[$mterm getIoType] eq "INPUT"} {
        if {$net eq "NULL" || ![dict exists $ties [$net getName]]} {
          lappend untied $pin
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
verdict "spare inputs tied" [expr {![llength $untied]}] \
  "[llength $untied] inputs off their cluster's tie cells[expr {[llength $untied] ? ", first [lindex $untied 0]" : ""}]"
verdict "spare outputs open" [expr {![llength $driven]}] \
  "[llength $driven] outputs or tie cells drive other logic[expr {[llength $driven] ? ", first [lindex $driven 0]" : ""}]"
verdict "spare flops clocked" [expr {![llength $unclocked]}] \
  "[llength $unclocked] spare clock pins off the clock port and tree[expr {[llength $unclocked] ? ", first [lindex $unclocked 0]" : ""}]"

# No spare flop is on a scan chain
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
verdict "spare flops off the chains" [expr {![llength $chained_spares]}] \
  "[llength $chained_spares] spare scan pins joined[expr {[llength $chained_spares] ? ", first [lindex $chained_spares 0]" : ""}]"

# Every cell of the standard-cell area has a complete cluster within reach, x plus y. At the
# top that area is the band, so the south strip's edge buffers are left out.
set centres {}
dict for {cluster members} $clusters {
  if {[lsearch -exact $wrong $cluster] >= 0} {
    continue
  }
  set xs {}
  set ys {}
  foreach inst $members {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  lappend centres [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
}
set area_bottom [$core yMin]
if {[info exists partition_master]} {
  foreach inst $macros {
    set area_bottom [expr {max($area_bottom, [[$inst getBBox] yMax] + [[$inst getHalo] yMax])}]
  }
}
set farthest 0.0
set farthest_cell ""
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
  incr reached
}
set farthest [um $farthest]
verdict "spare reach" [expr {[llength $centres] > 0 && $farthest <= $spare_reach}] \
  [format "%d cells, the farthest %.1f um from a complete cluster (%s), limit %.1f um" \
    $reached $farthest $farthest_cell $spare_reach]
