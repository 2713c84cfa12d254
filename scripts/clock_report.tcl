# Clock arrival report

# Print, for each corner, the spread of the registers' clock arrivals and where each
# macro or partition clock pin lands against their mean. Arrivals are the rising edge,
# midway between early and late, in ps.
proc clock_pin_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return {}
}

set block_masters [concat $macro_masters [expr {[info exists partition_master] ? $partition_master : {}}]]
foreach scene [sta::scenes] {
  set corner [$scene name]
  set registers {}
  set macros {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set master [get_name [get_lib_cells -of_objects [$pin instance]]]
    set arrival [clock_pin_arrival $pin $corner]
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
    error "clock report: no register clock pin has an arrival at $corner"
  }

  # Registers
  set mean [expr {[tcl::mathop::+ {*}$registers] / double([llength $registers])}]
  set least [tcl::mathfunc::min {*}$registers]
  set most [tcl::mathfunc::max {*}$registers]
  puts [format "Clock tree: %s, %d registers, insertion %.1f ps mean, %.1f to %.1f ps, spread %.1f ps" \
    $corner [llength $registers] $mean $least $most [expr {$most - $least}]]

  # Macros and partitions against the registers' mean
  foreach {name arrival} $macros {
    puts [format "Clock tree: %s, %s at %.1f ps, %+.1f ps from the mean" $corner $name $arrival [expr {$arrival - $mean}]]
  }
}

# Latency with the partitions' own trees, as their timing views give them
report_clock_latency -include_internal_latency -digits 1
