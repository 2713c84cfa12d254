#!/usr/bin/env tclsh
# Scan chain with a reconnected scan input

lassign $argv source target
set file [open $source]
set text [read $file]
close $file

# Feed the first scan flop in the file from scan_in[1], which cuts its own chain short
if {![regexp -indices {\.SI\(\s*([^()]*?)\s*\)} $text whole net]} {
  puts "scan_shift_broken: no scan input pin in $source"
  exit 1
}
set old_net [string range $text {*}$net]
if {$old_net eq "scan_in\[1\]"} {
  puts "scan_shift_broken: the first scan flop already takes scan_in\[1\]"
  exit 1
}
set text [string replace $text {*}$whole ".SI(scan_in\[1\])"]
set file [open $target w]
puts -nonewline $file $text
close $file
puts "scan_shift_broken: a scan flop fed from $old_net now takes scan_in\[1\], in $target"
