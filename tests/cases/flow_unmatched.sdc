# Layout-mode constraints with an exception on a pin that does not exist
source sdc/ctp_port_fast_flow.sdc
set_false_path -to [get_pins no_such_register/D]
