#!/usr/bin/env tclsh
# Reset check from unknown state

set root [file dirname [file dirname [file normalize [info script]]]]
set failures {}

proc note {message} {
  puts "reset_xcheck: $message"
  flush stdout
}

proc fail {message} {
  global failures
  lappend failures $message
  note "FAIL $message"
}

proc verdict {} {
  global failures level netlist
  if {[llength $failures] == 0} {
    note "PASS $level [file tail $netlist], every control output is known from E+3 on"
    exit 0
  }
  note "FAIL $level [file tail $netlist], [llength $failures] problems, first: [lindex $failures 0]"
  exit 1
}

# Read the options
array set option {-port-netlist {} -cells {}}
array set option $argv
set level [expr {[info exists option(-level)] ? $option(-level) : "?"}]
set netlist [expr {[info exists option(-netlist)] ? $option(-netlist) : "?"}]
foreach name {-level -netlist -work} {
  if {![info exists option($name)]} {
    puts "usage: reset_xcheck.tcl -level LEVEL -netlist NETLIST -work DIR \[-port-netlist NETLIST\] -cells MODELS"
    fail "option $name missing"
    verdict
  }
}
set work $option(-work)

# Pick the testbench and the outputs that it must judge
switch -- $level {
  ctp_port {
    set bench reset_xcheck_port_tb
    set outputs {tx_valid tx_start tx_end tx_error req_valid cancel_valid event_pulse}
  }
  cymbal_ctp {
    set bench reset_xcheck_top_tb
    set outputs {tx_valid tx_start tx_end tx_error lkp_req_valid lkp_cancel_valid lkp_rsp_ready
      ahb_hreadyout ahb_hresp}
  }
  default {
    fail "unknown level $level"
    verdict
  }
}

# Check the inputs and the simulator
set sources [concat $option(-cells) [lsort [glob -nocomplain $root/macros/*.sv]]]
if {$level eq "cymbal_ctp"} {
  lappend sources $option(-port-netlist)
}
lappend sources $netlist $root/tests/$bench.sv
if {$option(-cells) eq ""} {
  fail "no cell models given"
}
foreach file $sources {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "missing or empty input $file"
  }
}
if {![info exists ::env(NETLIST_SIM)] || $::env(NETLIST_SIM) eq ""} {
  fail "NETLIST_SIM, the simulator command, is not set"
}
if {[llength $failures]} {
  verdict
}

# Write the file list
file mkdir $work
set list_file [file join $work sources.f]
set file [open $list_file w]
foreach source $sources {
  puts $file [file normalize $source]
}
close $file

# Simulate, passing on the testbench's progress
set log_file [file join $work sim.log]
note "simulating $level from unknown state, log in $log_file"
set log [open $log_file w]
set pipe [open "|$::env(NETLIST_SIM) $bench $list_file 2>@1" r]
set known {}
set summary 0
while {[gets $pipe line] >= 0} {
  puts $log $line
  if {[regexp {XCHECK (.*)$} $line -> text]} {
    note $text
  }
  if {[regexp {^XCHECK output (\S+) known at every edge} $line -> name]} {
    lappend known $name
  }
  if {$line eq "XCHECK PASS"} {
    set summary 1
  }
}
close $log
set status [catch {close $pipe} message]
foreach name $outputs {
  if {$name ni $known} {
    fail "$name was not seen known at every edge"
  }
}
if {!$summary} {
  fail "the testbench reported no pass"
}
if {$status} {
  fail "the simulator ended with an error: [lindex [split $message \n] 0]"
}
verdict
