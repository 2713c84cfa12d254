#!/usr/bin/env tclsh
# Sign-off configuration fed at one bump a net

lassign $argv source target
set file [open $source]
set lines [split [read $file] \n]
close $file

# Keep the leading feed points of each net that share the first point's strap, which are
# the points of its first bump
set kept {}
set output {}
foreach line $lines {
  if {[regexp {^(\s*sources\.(\w+)\s*=\s*)\[(.*)\]\s*$} $line -> head net list]} {
    set points [regexp -all -inline {\[\s*"[^"]+"\s*,\s*-?[0-9.]+\s*,\s*-?[0-9.]+\s*\]} $list]
    set bump {}
    foreach point $points {
      regexp {,\s*(-?[0-9.]+)\s*,} $point -> x
      if {[llength $bump] && $x != $first_x} {
        break
      }
      set first_x $x
      lappend bump $point
    }
    unset -nocomplain first_x
    lappend kept "$net [llength $bump] of [llength $points] points"
    set line "$head\[[join $bump {, }]\]"
  }
  lappend output $line
}
if {![llength $kept]} {
  puts "ir_single_bump: no feed points in $source"
  exit 1
}

set file [open $target w]
puts -nonewline $file [join $output \n]
close $file
puts "ir_single_bump: kept [join $kept {, }], in $target"
