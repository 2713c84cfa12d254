# Port partition sign-off, release 1.2.1
include = "signoff/ctp_port.limits.toml"
name = "ctp_port_eco2"
design = "designs/ctp_port_eco2.json"

[files]
synth = "build/eco2/ctp_port/synth/ctp_port.v"
def = "build/eco2/ctp_port/flow/7_eco.def"
gds = "build/eco2/ctp_port/flow/7_eco.gds"

# The total-length check goes in as a metal-only ECO on the routed partition of release 1.2:
# spare cells are rewired in place, and the new connections are routed below M5
[frozen]
start = "build/ctp_port/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "release 1.2.1 changes the length check's logic on the spare cells of release 1.2, whose every cell keeps its master and place; only M1 to M4 and the vias between them carry the change, and the ports, pins, outline, clock tree and every mask from V4 up to the pad layer stay those of release 1.2"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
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
