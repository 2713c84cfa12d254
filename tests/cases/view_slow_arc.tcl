#!/usr/bin/env tclsh
# Liberty view with one slow output arc

lassign $argv source target pin added
set file [open $source]
set lines [split [read $file] \n]
close $file

# Add the delay to every value of the pin's cell_rise and cell_fall tables
set in_pin 0
set in_table 0
set depth 0
set changed 0
set result {}
foreach line $lines {
  if {!$in_pin && [string match "*pin(\"$pin\")*" $line]} {
    set in_pin 1
    set depth 0
  }
  if {$in_pin} {
    if {[regexp {^\s*cell_(rise|fall)\(} $line]} {
      set in_table 1
    }
    if {$in_table && [regexp {"[-0-9.,]+"} $line]} {
      set line [regsub -all {[-0-9.]+} $line "\[expr {& + $added}\]"]
      set line [subst -nobackslashes -novariables $line]
      incr changed
    }
    if {$in_table && [regexp {^\s*\}\s*$} $line]} {
      set in_table 0
    }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth <= 0 && [string match "*\}*" $line]} {
      set in_pin 0
    }
  }
  lappend result $line
}
if {!$changed} {
  puts "view_slow_arc: no cell_rise or cell_fall table of pin $pin in $source"
  exit 1
}
set file [open $target w]
puts -nonewline $file [join $result \n]
close $file
puts "view_slow_arc: $changed table rows of $pin slowed by $added ps, in $target"
