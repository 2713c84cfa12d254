# ECO routing in a scratch database

source [file join [file dirname [info script]] common.tcl]
source $::env(ECO_OPTIONS)
read_def $::env(ECO_TRIM_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Read the nets to route: every net with a new pin
set eco_nets {}
set net_file [open $::env(ECO_NETS)]
foreach line [split [string trim [read $net_file]] \n] {
  lassign $line name kind instance pin state x_low y_low x_high y_high
  dict set eco_nets $name kind $kind
  set pins [expr {[dict exists $eco_nets $name $state] ? [dict get $eco_nets $name $state] : {}}]
  lappend pins [list $instance $pin [expr {($x_low + $x_high) / 2}] [expr {($y_low + $y_high) / 2}]]
  dict set eco_nets $name $state $pins
}
close $net_file

# Hold a net's wiring as special wiring of that net, which the router keeps as it is
proc hold_wiring {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set count 0
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr count
  }
  odb::dbWire_destroy $wire
  return $count
}

# Make every other net special with its wiring held, clocks included
set held_nets 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $eco_nets [$net getName]]} {
    continue
  }
  incr held_shapes [hold_wiring $net]
  $net setSpecial
  incr held_nets
}
puts "Routing: $held_nets nets held as special wiring, $held_shapes shapes"

# Leave the changed nets as they are, with their pins and wiring: the router loads sound
# wires and routes only what their new pins need
set routed_nets [lmap name [dict keys $eco_nets] {$block findNet $name}]
puts "Routing: [llength $routed_nets] nets to route"

# Route the new connections below M5, to leave the upper masks as they are. A net with
# wire above the router's top layer would be routed anew, so the limit is set on the
# changed nets alone.
set_routing_layers -signal $signal_layers
limit_net_layers $routed_nets M2-M4
global_route -congestion_report_file $::env(REPORTS_DIR)/7_eco_congestion.rpt
set drc_report $::env(REPORTS_DIR)/7_eco_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set violations 0
set report [open $drc_report]
foreach line [split [read $report] \n] {
  if {[string match "violation type*" $line]} {
    incr violations
  }
}
close $report
puts "Routing: $violations router violations in the scratch database"
write_def $::env(ECO_ROUTED_DEF)
if {$violations > 0} {
  error "$violations router violations are left after the ECO's routing"
}
