# Cymbal-CTP top level, 1.172 GHz grade, scan shift mode

source /opt/signoff/sdc.tcl

# Core clock at the tester's shift rate
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Fabric clock at the tester's shift rate
create_clock -name clk_fabric -period 10000 [get_ports clk_fabric]
set_clock_uncertainty -setup 60 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks clk_fabric]

# Derate cells and nets for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports {tx_* ahb_* scan_out*}]
set_load 10 [get_ports lkp_*]

# Budgets from the mean clock arrival
set core [at_mean_arrival clk_core]
set fabric [at_mean_arrival clk_fabric]

# MAC ingress, south edge
set_input_delay {*}$core -max 420 [get_ports mac_*]
set_input_delay {*}$core -min 0 [get_ports mac_*]

# Frame stream and descriptors to the fabric, north edge
set_output_delay {*}$core -max 380 [get_ports tx_*]
set_output_delay {*}$core -min 0 [get_ports tx_*]

# Lookup channels, east edge
set lookup_in [get_ports -filter "direction == input" lkp_*]
set lookup_out [get_ports -filter "direction == output" lkp_*]
set_input_delay {*}$core -max 500 $lookup_in
set_input_delay {*}$core -min 0 $lookup_in
set_output_delay {*}$core -max 500 $lookup_out
set_output_delay {*}$core -min 0 $lookup_out

# Core reset and core scan chains, which are all but the last
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 18} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 5000 [get_ports [concat rst_core_n $core_scan_in]]
set_input_delay {*}$core -min 0 [get_ports [concat rst_core_n $core_scan_in]]
set_output_delay {*}$core -max 5000 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]

# AHB-Lite, west edge
set ahb_in [get_ports -filter "direction == input" ahb_*]
set ahb_out [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fabric -max 900 $ahb_in
set_input_delay {*}$fabric -min 0 $ahb_in
set_output_delay {*}$fabric -max 900 $ahb_out
set_output_delay {*}$fabric -min 0 $ahb_out

# Fabric reset and the fabric scan chain
set_input_delay {*}$fabric -max 5000 [get_ports {rst_fabric_n scan_in[18]}]
set_input_delay {*}$fabric -min 0 [get_ports {rst_fabric_n scan_in[18]}]
set_output_delay {*}$fabric -max 5000 [get_ports {scan_out[18]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[18]}]

# Scan enable, against each clock
set_input_delay {*}$core -max 5000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$fabric -max 5000 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]

# The bridge's request toggle, acknowledge and core reset state cross in ctp_sync, and its
# held data is read only after the toggle passes the synchronizer. Bound these paths to one
# core period and drop their hold checks, which have no meaning between unrelated clocks.
# The core period here is the shift period, and the functional mode holds the same paths to
# the grade's period. The bound also takes the launch of scan_en on one clock toward the
# other clock's registers.
set_max_delay -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core] 10000
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric] 10000
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
