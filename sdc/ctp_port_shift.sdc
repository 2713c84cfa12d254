# Port partition, 1.042 GHz grade, scan shift mode

source /opt/signoff/sdc.tcl

# Core clock at the tester's shift rate
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Derate cells and nets for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macros have a typical view only, so they take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets from the mean clock arrival
set core [at_mean_arrival clk_core]

# Scan chains, south edge
set_input_delay {*}$core -max 5080 [get_ports scan_in*]
set_input_delay {*}$core -min -20 [get_ports scan_in*]
set_output_delay {*}$core -max 5080 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Scan enable. It reaches the partition through the top's buffer tree, so its hold counts
# from the mean.
set_input_delay {*}$core -max 5080 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# MAC ingress, south edge
set_input_delay {*}$core -max 500 [get_ports mac_*]
# The MAC pins and chain inputs meet the die's pins with no top-level logic between, so the
# top's tree cannot absorb the skew. Their hold counts from 20 ps before the mean, because the
# partitions' registers are clocked up to 16 ps after the top's mean at FF in flat timing.
set_input_delay {*}$core -min -20 [get_ports mac_*]

# Frame stream to the fabric, north edge
set_output_delay {*}$core -max 480 [get_ports tx_*]
set_output_delay {*}$core -min 0 [get_ports tx_*]

# Top-level registers one wire away, north edge
set from_top [get_ports {rst_core_n req_grant cancel_done rsp_* cfg_*}]
set to_top [get_ports {req_valid req_slot* req_key* cancel_valid cancel_slot* event_pulse*}]
set_input_delay {*}$core -max 720 $from_top
# Hold at these inputs counts from 30 ps after the mean, because the top launches them from
# its own registers through its port wiring, which takes at least that at FF. The top's hold
# checks against this view and flat timing hold it to that.
set_input_delay {*}$core -min 30 $from_top
set_output_delay {*}$core -max 700 $to_top
set_output_delay {*}$core -min 0 $to_top
