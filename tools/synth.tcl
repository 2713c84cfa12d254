# Synthesis of one level

lassign $argv level out_dir
if {$level ni {ctp_port cymbal_ctp} || $out_dir eq ""} {
  puts "synth: usage: gatesyn tools/synth.tcl ctp_port|cymbal_ctp OUT_DIR"
  exit 2
}
file mkdir $out_dir
set threads [expr {[info exists env(SYNTH_THREADS)] ? $env(SYNTH_THREADS) : 4}]
set_thread_count $threads

# Read the slow corner, RVT first for its units, macros last
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach flavor {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    lappend libraries [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavor}_SS_nldm_*.lib*]] 0]
  }
}
if {$level eq "ctp_port"} {
  lappend libraries $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeregfile_32x46.lib
}
puts "synth: reading [llength $libraries] libraries"
read_liberty $libraries

# Bar the cells that the yield list removes
set removed {}
set list_file [open cells/dont_use.txt]
foreach line [split [read $list_file] "\n"] {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  lappend removed [lindex $line 0]
}
close $list_file
puts "synth: [llength $removed] cells barred by the yield list"

# Bar flops without a scan twin, latches, scan flops and clock gates.
# Scan flops come in after the floorplan, and only instantiated clock gates are wanted.
set project_bars {DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DFFHQN*V*X* DHL* DLL* SDF* ICG*}
set_dont_use -quiet [concat $removed $project_bars]

# Read the RTL
set sources [lsort [glob rtl/*.sv]]
set sources [concat rtl/ctp_pkg.sv [lsearch -all -inline -not -exact $sources rtl/ctp_pkg.sv]]
if {$level eq "cymbal_ctp"} {
  read_rtl -top cymbal_ctp -blackbox ctp_port $sources
} else {
  read_rtl -top ctp_port $sources
}

# Keep registers by name and value, as the RTL writes them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Keep every unit as a module, so cells keep their unit's path in the flat netlist.
# Units register their outputs, so little is lost at the borders.
set_keep_hierarchy -all

# Constraints of the functional mode at the 1.172 GHz grade, which the layout is built for
read_sdc -read_dir /opt/signoff sdc/${level}_fast_func.sdc

# Port budgets count from the mean clock arrival at the registers, while synthesis would
# count them from the clock port and charge outputs with the tree's depth. Let the clocks
# arrive at the registers at zero, as they do on average after the tree.
set_clock_latency 0 [all_clocks]

# Keep every instantiated clock gate, also one whose enable is tied high
set gates [get_cells -quiet -hierarchical *u_icg]
if {[llength $gates]} {
  set_dont_touch $gates
}
puts "synth: [llength $gates] clock gates kept"

synthesize -effort high -stages $out_dir/stages

# Write the netlist and the reports
write_netlist -flat -paths $out_dir/$level.v
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_cell_usage -flat > $out_dir/cell_usage_flat.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record -flat $out_dir/registers.tsv
report_self_check
