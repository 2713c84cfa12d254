# Clock arrival report

# Arrivals are the rising edge at a clock pin, midway between early and late, in ps
proc clock_pin_arrival {pin scene clock} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return {}
}

# Print the spread of one clock's register arrivals at one corner, and where each macro or
# partition clock pin lands against their mean
proc report_clock_arrivals {clock scene block_masters} {
  set label "$clock at $scene"
  set registers {}
  set macros {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set master [get_name [get_lib_cells -of_objects [$pin instance]]]
    set arrival [clock_pin_arrival $pin $scene $clock]
    if {[string match ICG* $master] || $arrival eq ""} {
      continue
    }
    if {$master in $block_masters} {
      lappend macros [get_full_name $pin] $arrival
    } else {
      lappend registers $arrival
    }
  }
  if {![llength $registers]} {
    puts "Clock tree: $label, no register clock pin"
    return
  }

  set mean [expr {[tcl::mathop::+ {*}$registers] / double([llength $registers])}]
  set least [tcl::mathfunc::min {*}$registers]
  set most [tcl::mathfunc::max {*}$registers]
  puts [format "Clock tree: %s, %d registers, insertion %.1f ps mean, %.1f to %.1f ps, spread %.1f ps" \
    $label [llength $registers] $mean $least $most [expr {$most - $least}]]
  foreach {name arrival} $macros {
    puts [format "Clock tree: %s, %s at %.1f ps, %+.1f ps from the mean" $label $name $arrival [expr {$arrival - $mean}]]
  }
}

# Report every clock at every corner loaded
set block_masters [concat $macro_masters [expr {[info exists partition_master] ? $partition_master : {}}]]
foreach clock [all_clocks] {
  foreach scene [sta::scenes] {
    report_clock_arrivals [get_name $clock] [$scene name] $block_masters
  }
}

# Latency with the partitions' own trees, as their timing views give them
report_clock_latency -include_internal_latency -digits 1
