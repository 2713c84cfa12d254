#!/usr/bin/env tclsh
# Scan shift check

set root [file dirname [file dirname [file normalize [info script]]]]
set failures {}

proc note {message} {
  puts "scan_shift: $message"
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
    note "PASS $level [file tail $netlist], every chain shifts its pattern"
    exit 0
  }
  note "FAIL $level [file tail $netlist], [llength $failures] problems, first: [lindex $failures 0]"
  exit 1
}

# Read the options
array set option {-port-netlist {} -port-log {} -cells {}}
array set option $argv
foreach name {-level -netlist -log -work} {
  if {![info exists option($name)]} {
    puts "usage: scan_shift.tcl -level LEVEL -netlist NETLIST -log SCAN_LOG -work DIR\
      \[-port-netlist NETLIST -port-log SCAN_LOG\] -cells MODELS"
    set level ? ; set netlist ?
    fail "option $name missing"
    verdict
  }
}
set level $option(-level)
set netlist $option(-netlist)
set work $option(-work)

# Check the inputs and the simulator
set sources [concat $option(-cells) [lsort [glob -nocomplain $root/macros/*.sv]]]
if {$level eq "cymbal_ctp"} {
  lappend sources $option(-port-netlist)
}
lappend sources $netlist
if {$option(-cells) eq ""} {
  fail "no cell models given"
}
foreach file [concat $sources $option(-log) $option(-port-log)] {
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

# Read the chain lengths that the scan stage logged
proc chain_lengths {log} {
  set lengths {}
  set file [open $log]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^Scan: chain ([0-9]+) on (\S+) stitched through ([0-9]+) flops} $line -> chain clock count]} {
      dict set lengths $chain $count
    }
  }
  close $file
  return $lengths
}

# Count the scan flops of a netlist. Spare flops are scan flops that stay off the chains
# until an ECO takes them into use, so they are left out by the prefix in the level's settings.
proc scan_flops {netlist level} {
  global root
  set settings [interp create]
  $settings eval [list source $root/flow/$level/settings.tcl]
  set prefix [$settings eval {set spare_prefix}]
  interp delete $settings
  set file [open $netlist]
  set count 0
  foreach {-> name} [regexp -all -inline -line {^\s*SDF[HL]x[0-9]+_ASAP7_75t_[A-Z]+\s+(\S+)} [read $file]] {
    if {![string match ${prefix}* $name]} {
      incr count
    }
  }
  close $file
  return $count
}

# Map each chain of the level to its length
proc expect_chains {lengths chains what} {
  foreach chain $chains {
    if {![dict exists $lengths $chain]} {
      fail "$what logs no length for chain $chain"
    }
  }
}

set level_lengths [chain_lengths $option(-log)]
set expected {}
set segments {}
if {$level eq "ctp_port"} {
  expect_chains $level_lengths {0 1} "the partition's scan log"
  set chain_count 2
  set own_chains {0 1}
  set expected $level_lengths
} elseif {$level eq "cymbal_ctp"} {
  set port_lengths [chain_lengths $option(-port-log)]
  expect_chains $port_lengths {0 1} "the partition's scan log"
  expect_chains $level_lengths {16 17 18} "the top's scan log"
  set chain_count 19
  set own_chains {16 17 18}
  # A partition chain may follow a segment of the top's flops, which the top's log gives
  for {set port 0} {$port < 8} {incr port} {
    foreach chain {0 1} {
      set index [expr {2 * $port + $chain}]
      if {[dict exists $level_lengths $index]} {
        lappend own_chains $index
      }
      if {[dict exists $port_lengths $chain]} {
        set segment [expr {[dict exists $level_lengths $index] ? [dict get $level_lengths $index] : 0}]
        dict set expected $index [expr {[dict get $port_lengths $chain] + $segment}]
        dict set segments $index $segment
      }
    }
  }
  foreach chain {16 17 18} {
    if {[dict exists $level_lengths $chain]} {
      dict set expected $chain [dict get $level_lengths $chain]
    }
  }
} else {
  fail "unknown level $level"
}
if {[llength $failures]} {
  verdict
}

# Hold the stitched chains to the netlist, so that no scan flop is left out
set own_flops 0
foreach chain $own_chains {
  incr own_flops [expr {[dict exists $segments $chain] ? [dict get $segments $chain] : [dict get $expected $chain]}]
}
set netlist_flops [scan_flops $netlist $level]
note "$level: $netlist_flops scan flops in [file tail $netlist], $own_flops in its logged chains"
if {$netlist_flops != $own_flops} {
  fail "$level has $netlist_flops scan flops but its chains hold $own_flops"
}
if {$level eq "cymbal_ctp"} {
  set port_flops [scan_flops $option(-port-netlist) ctp_port]
  set port_chained [expr {[dict get $port_lengths 0] + [dict get $port_lengths 1]}]
  note "ctp_port: $port_flops scan flops in [file tail $option(-port-netlist)], $port_chained in its logged chains"
  if {$port_flops != $port_chained} {
    fail "ctp_port has $port_flops scan flops but its chains hold $port_chained"
  }
}

# Write the file list and the run's arguments
file mkdir $work
set dut [expr {$level eq "ctp_port" ? "port" : "top"}]
lappend sources $root/tests/scan_shift_dut_$dut.sv $root/tests/scan_shift_tb.sv
set list_file [file join $work sources.f]
set file [open $list_file w]
foreach source $sources {
  puts $file [file normalize $source]
}
puts $file "+chains=$chain_count"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  note "chain $chain expects [dict get $expected $chain] flops"
  puts $file "+length$chain=[dict get $expected $chain]"
}
close $file

# Simulate, passing on the testbench's progress
set log_file [file join $work sim.log]
note "simulating, log in $log_file"
set log [open $log_file w]
set pipe [open "|$::env(NETLIST_SIM) scan_shift_tb $list_file 2>@1" r]
set passed_chains 0
set summary 0
while {[gets $pipe line] >= 0} {
  puts $log $line
  if {[string match "SCAN*" $line]} {
    note [string range $line 5 end]
  }
  if {[regexp {^SCAN chain [0-9]+ pass} $line]} {
    incr passed_chains
  }
  if {$line eq "SCAN PASS"} {
    set summary 1
  }
}
close $log
set status [catch {close $pipe} message]
if {$passed_chains != $chain_count} {
  fail "$passed_chains of $chain_count chains passed"
}
if {!$summary} {
  fail "the testbench reported no pass"
}
if {$status} {
  fail "the simulator ended with an error: [lindex [split $message \n] 0]"
}
verdict
