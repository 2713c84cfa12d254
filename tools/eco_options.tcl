# Router commands of the ECO stage

# Keep the new wire of some nets within a range of layers
proc limit_net_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

# Count opens and dead ends of the wiring
proc count_wiring_faults {} {
  check_wiring -verbose
}

# Check the whole layout against the rules, into a report
proc check_layout_rules {report} {
  drt::check_drc -output_file $report
}
