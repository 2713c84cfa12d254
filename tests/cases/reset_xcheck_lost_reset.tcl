#!/usr/bin/env tclsh
# Output register without its reset

lassign $argv source target port
set file [open $source]
set text [read $file]
close $file

# Index every cell by the nets on its output pins
set statements [split $text ";"]
set driver {}
set index 0
foreach statement $statements {
  if {[regexp {^\s*([A-Za-z0-9_]+)\s+(\\\S+|\S+)\s*\(} $statement -> cell name]} {
    foreach {-> pin net} [regexp -all -inline {\.([A-Za-z]+)\(\s*([^()]*?)\s*\)} $statement] {
      if {$pin in {Y QN Q}} {
        dict set driver $net [list $index $cell $pin]
      }
    }
  }
  incr index
}

# Walk back from the port through inverters and buffers to its register
set net $port
while 1 {
  if {![dict exists $driver $net]} {
    puts "reset_xcheck_lost_reset: no cell drives $net"
    exit 1
  }
  lassign [dict get $driver $net] index cell pin
  set statement [lindex $statements $index]
  if {[regexp {^(DFF|SDF)} $cell]} {
    break
  }
  if {![regexp {^(INV|BUF)} $cell] || ![regexp {\.A\(\s*([^()]*?)\s*\)} $statement -> net]} {
    puts "reset_xcheck_lost_reset: $port comes from a $cell, not from a register"
    exit 1
  }
}

# Feed the register its own output, so that it toggles and never leaves the unknown state
regexp {^\s*\S+\s+(\\\S+|\S+)} $statement -> register
set changed [regsub {\.D\(\s*[^()]*?\s*\)} $statement ".D($net )" statement]
if {$changed != 1} {
  puts "reset_xcheck_lost_reset: register $register has no D pin"
  exit 1
}
lset statements $index $statement
set file [open $target w]
puts -nonewline $file [join $statements ";"]
close $file
puts "reset_xcheck_lost_reset: register $register behind $port loses its reset, in $target"
