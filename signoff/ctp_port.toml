# Port partition sign-off, 1.042 GHz grade
include = "signoff/ctp_port.limits.toml"
design = "designs/ctp_port.json"

[files]
synth = "build/ctp_port/synth/ctp_port.v"
def = "build/ctp_port/flow/6_final.def"
gds = "build/ctp_port/flow/6_final.gds"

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

# Port budgets at 960 ps, no tighter inside the partition than those at 853 ps. The data ports keep
# their functional budgets in shift mode, since the macros stay in use.
[[timing.port]]
name = "clk_core"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "mac_*"
input_ns = [-0.02, 0.50]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "tx_*"
output_ns = [0.0, 0.48]
load_ff = 10

[[timing.port]]
name = "req_*"
input_ns = [0.03, 0.72]
output_ns = [0.0, 0.70]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cancel_*"
input_ns = [0.03, 0.72]
output_ns = [0.0, 0.70]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "event_pulse*"
output_ns = [0.0, 0.70]
load_ff = 10

[[timing.port]]
name = "rsp_*"
input_ns = [0.03, 0.72]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "cfg_*"
input_ns = [0.03, 0.72]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_core_n"
input_ns = [0.03, 0.72]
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
