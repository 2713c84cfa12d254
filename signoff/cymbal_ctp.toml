# Cymbal-CTP top-level sign-off
include = "signoff/cymbal_ctp.limits.toml"
design = "designs/cymbal_ctp.json"
# The top's layout holds eight partitions, so every tool gets four times its time
patience = 4

[files]
synth = "build/cymbal_ctp/synth/cymbal_ctp.v"
def = "build/cymbal_ctp/flow/6_final.def"
gds = "build/cymbal_ctp/flow/6_final.gds"

# The hardened partition, with the views of its own flow
[[macro]]
name = "ctp_port"
lef = "build/ctp_port/flow/ctp_port.lef"
gds = "build/ctp_port/flow/6_final.gds"
lib = { slow = "build/ctp_port/flow/ctp_port.lib", typical = "build/ctp_port/flow/ctp_port_typical.lib", fast = "build/ctp_port/flow/ctp_port_fast.lib" }

# Macros inside the partition, with the project's models in place of the kit's
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["sdc/cymbal_ctp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/cymbal_ctp_shift.sdc"]

# The specification's budgets also hold in shift mode, since the macros stay in use
[[timing.port]]
name = "mac_*"
modes = ["shift"]
input_ns = [0.0, 0.42]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "tx_*"
modes = ["shift"]
output_ns = [0.0, 0.38]
load_ff = 5

[[timing.port]]
name = "lkp_*"
modes = ["shift"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 0.90]
output_ns = [0.0, 0.90]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Budgets of the ports that the specification leaves to the block
[[timing.port]]
name = "clk_*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_core_n"
modes = ["func"]
input_ns = [0.0, 0.48]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_fabric_n"
modes = ["func"]
input_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_in[18]"
modes = ["func"]
input_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out[18]"
modes = ["func"]
output_ns = [0.0, 1.0]
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Crossings of the AHB-Lite bridge's four-phase handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.access_request*"]
reason = "the bridge's request stays high until the acknowledge and enters clk_core through u_regs.u_request_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.access_write*", "u_ahb_bridge.access_address*", "u_ahb_bridge.access_wdata*"]
reason = "held still while the request is high; u_regs captures them only when the synchronized request starts an access"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.access_ack*"]
reason = "the acknowledge stays high until the request falls and enters clk_fabric through u_ahb_bridge.u_ack_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.access_rdata*", "u_regs.access_error*"]
reason = "held still while the acknowledge is high; the bridge reads them only once the synchronized acknowledge is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.ready_delay[2]*"]
reason = "the core reset state stays low for at least three core cycles and enters clk_fabric through u_reset.u_ready_sync"

# Scan flops are swapped in and stitched during layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement; the RTL ties scan_out low"
