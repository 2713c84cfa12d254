# Port partition sign-off, spare cluster trial
include = "signoff/ctp_port.limits.toml"
name = "ctp_port_spare_trial"
design = "designs/ctp_port.json"

[files]
synth = "build/ctp_port/synth/ctp_port.v"
def = "build/spare_trial/ctp_port/flow/7_spare_trial.def"
gds = "build/spare_trial/ctp_port/flow/7_spare_trial.gds"

# One spare cluster goes into free sites of the routed partition of release 1.0, which keeps
# every released cell in place
[frozen]
start = "build/ctp_port/flow/6_final.def"
keep = ["ports", "pins", "outline", "placement", "clock_tree"]
except = ["spare_*"]
reason = "the trial only adds a spare cluster, and the partition's ports, pins, outline, placement and clock tree stay those of release 1.0; the spare flop is a new sink of one leaf of the tree, clocked so that an ECO can take it into use in metal alone"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# Macros, with the project's models in place of the kit's
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["sdc/ctp_port_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/ctp_port_shift.sdc"]

# Port budgets, derived from the top's budgets and wiring. The data ports keep
# their functional budgets in shift mode, since the macros stay in use.
[[timing.port]]
name = "clk_core"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "mac_*"
input_ns = [-0.04, 0.50]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "tx_*"
output_ns = [0.0, 0.48]
load_ff = 10

[[timing.port]]
name = "req_*"
input_ns = [0.0, 0.72]
output_ns = [0.0, 0.70]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cancel_*"
input_ns = [0.0, 0.72]
output_ns = [0.0, 0.70]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "event_pulse*"
output_ns = [0.0, 0.70]
load_ff = 10

[[timing.port]]
name = "rsp_*"
input_ns = [0.0, 0.72]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.72]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_core_n"
input_ns = [0.0, 0.72]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.08]
output_ns = [0.0, 5.08]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan flops are swapped in and stitched during layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement; the RTL ties scan_out low"
