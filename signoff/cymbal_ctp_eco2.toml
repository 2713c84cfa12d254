# Cymbal-CTP top-level sign-off, release 1.2.1
include = "signoff/cymbal_ctp.limits.toml"
name = "cymbal_ctp_eco2"
design = "designs/cymbal_ctp_eco2.json"
# The top's layout holds eight partitions, so every tool gets four times its time
patience = 4

[files]
synth = "build/eco2/cymbal_ctp/synth/cymbal_ctp.v"
def = "build/eco2/cymbal_ctp/flow/7_eco.def"
gds = "build/eco2/cymbal_ctp/flow/7_eco.gds"

# The top of release 1.2.1 is the released top's layout, timed and signed off again with the
# ECO'd partition's views and GDS. It has no ECO of its own, so it has no frozen table, and
# make check-top-unchanged holds its DEF and netlist to release 1.2 byte for byte.

# The hardened partition, with the views of its ECO
[[macro]]
name = "ctp_port"
lef = "build/eco2/ctp_port/flow/ctp_port.lef"
gds = "build/eco2/ctp_port/flow/7_eco.gds"
lib = { slow = "build/eco2/ctp_port/flow/ctp_port.lib", typical = "build/eco2/ctp_port/flow/ctp_port_typical.lib", fast = "build/eco2/ctp_port/flow/ctp_port_fast.lib" }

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
hold = { scan_en = 0, "u_port*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement; the RTL ties scan_out low, and the scan stage puts a segment of the top's flops ahead of each partition's scan_in, which the partition reads only with scan_en high"

# AHB-Lite inputs that the register map never reads
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "a transfer is taken on HTRANS[1] alone, as NONSEQ and SEQ are handled alike; bit 0 only tells them apart"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the widest register field is MAX_LENGTH[13:0], and unused bits ignore writes, so write data above bit 13 is never read"

# Bump feed points, generated by scripts/bump_sources.py from the routed DEF
[power]
sources.VDD = [["M9", 14.432, 20.130], ["M9", 14.432, 24.130], ["M9", 14.432, 28.130], ["M9", 14.432, 32.130], ["M9", 94.432, 20.130], ["M9", 94.432, 24.130], ["M9", 94.432, 28.130], ["M9", 94.432, 32.130], ["M9", 174.432, 20.130], ["M9", 174.432, 24.130], ["M9", 174.432, 28.130], ["M9", 174.432, 32.130], ["M9", 254.432, 20.130], ["M9", 254.432, 24.130], ["M9", 254.432, 28.130], ["M9", 254.432, 32.130], ["M9", 334.432, 20.130], ["M9", 334.432, 24.130], ["M9", 334.432, 28.130], ["M9", 334.432, 32.130], ["M9", 414.432, 20.130], ["M9", 414.432, 24.130], ["M9", 414.432, 28.130], ["M9", 414.432, 32.130], ["M9", 54.432, 60.130], ["M9", 54.432, 64.130], ["M9", 54.432, 68.130], ["M9", 54.432, 72.130], ["M9", 134.432, 60.130], ["M9", 134.432, 64.130], ["M9", 134.432, 68.130], ["M9", 134.432, 72.130], ["M9", 214.432, 60.130], ["M9", 214.432, 64.130], ["M9", 214.432, 68.130], ["M9", 214.432, 72.130], ["M9", 294.432, 60.130], ["M9", 294.432, 64.130], ["M9", 294.432, 68.130], ["M9", 294.432, 72.130], ["M9", 374.432, 60.130], ["M9", 374.432, 64.130], ["M9", 374.432, 68.130], ["M9", 374.432, 72.130], ["M9", 454.432, 60.130], ["M9", 454.432, 64.130], ["M9", 454.432, 68.130], ["M9", 454.432, 72.130], ["M9", 14.432, 100.130], ["M9", 14.432, 104.130], ["M9", 14.432, 108.130], ["M9", 14.432, 112.130], ["M9", 94.432, 100.130], ["M9", 94.432, 104.130], ["M9", 94.432, 108.130], ["M9", 94.432, 112.130], ["M9", 174.432, 100.130], ["M9", 174.432, 104.130], ["M9", 174.432, 108.130], ["M9", 174.432, 112.130], ["M9", 254.432, 100.130], ["M9", 254.432, 104.130], ["M9", 254.432, 108.130], ["M9", 254.432, 112.130], ["M9", 334.432, 100.130], ["M9", 334.432, 104.130], ["M9", 334.432, 108.130], ["M9", 334.432, 112.130], ["M9", 414.432, 100.130], ["M9", 414.432, 104.130], ["M9", 414.432, 108.130], ["M9", 414.432, 112.130], ["M9", 54.432, 140.130], ["M9", 54.432, 144.130], ["M9", 54.432, 148.130], ["M9", 54.432, 152.130], ["M9", 134.432, 140.130], ["M9", 134.432, 144.130], ["M9", 134.432, 148.130], ["M9", 134.432, 152.130], ["M9", 214.432, 140.130], ["M9", 214.432, 144.130], ["M9", 214.432, 148.130], ["M9", 214.432, 152.130], ["M9", 294.432, 140.130], ["M9", 294.432, 144.130], ["M9", 294.432, 148.130], ["M9", 294.432, 152.130], ["M9", 374.432, 140.130], ["M9", 374.432, 144.130], ["M9", 374.432, 148.130], ["M9", 374.432, 152.130], ["M9", 454.432, 140.130], ["M9", 454.432, 144.130], ["M9", 454.432, 148.130], ["M9", 454.432, 152.130]]
sources.VSS = [["M9", 64.432, 20.130], ["M9", 64.432, 24.130], ["M9", 64.432, 28.130], ["M9", 64.432, 32.130], ["M9", 144.432, 20.130], ["M9", 144.432, 24.130], ["M9", 144.432, 28.130], ["M9", 144.432, 32.130], ["M9", 224.432, 20.130], ["M9", 224.432, 24.130], ["M9", 224.432, 28.130], ["M9", 224.432, 32.130], ["M9", 304.432, 20.130], ["M9", 304.432, 24.130], ["M9", 304.432, 28.130], ["M9", 304.432, 32.130], ["M9", 384.432, 20.130], ["M9", 384.432, 24.130], ["M9", 384.432, 28.130], ["M9", 384.432, 32.130], ["M9", 464.432, 20.130], ["M9", 464.432, 24.130], ["M9", 464.432, 28.130], ["M9", 464.432, 32.130], ["M9", 24.432, 60.130], ["M9", 24.432, 64.130], ["M9", 24.432, 68.130], ["M9", 24.432, 72.130], ["M9", 104.432, 60.130], ["M9", 104.432, 64.130], ["M9", 104.432, 68.130], ["M9", 104.432, 72.130], ["M9", 184.432, 60.130], ["M9", 184.432, 64.130], ["M9", 184.432, 68.130], ["M9", 184.432, 72.130], ["M9", 264.432, 60.130], ["M9", 264.432, 64.130], ["M9", 264.432, 68.130], ["M9", 264.432, 72.130], ["M9", 344.432, 60.130], ["M9", 344.432, 64.130], ["M9", 344.432, 68.130], ["M9", 344.432, 72.130], ["M9", 424.432, 60.130], ["M9", 424.432, 64.130], ["M9", 424.432, 68.130], ["M9", 424.432, 72.130], ["M9", 64.432, 100.130], ["M9", 64.432, 104.130], ["M9", 64.432, 108.130], ["M9", 64.432, 112.130], ["M9", 144.432, 100.130], ["M9", 144.432, 104.130], ["M9", 144.432, 108.130], ["M9", 144.432, 112.130], ["M9", 224.432, 100.130], ["M9", 224.432, 104.130], ["M9", 224.432, 108.130], ["M9", 224.432, 112.130], ["M9", 304.432, 100.130], ["M9", 304.432, 104.130], ["M9", 304.432, 108.130], ["M9", 304.432, 112.130], ["M9", 384.432, 100.130], ["M9", 384.432, 104.130], ["M9", 384.432, 108.130], ["M9", 384.432, 112.130], ["M9", 464.432, 100.130], ["M9", 464.432, 104.130], ["M9", 464.432, 108.130], ["M9", 464.432, 112.130], ["M9", 24.432, 140.130], ["M9", 24.432, 144.130], ["M9", 24.432, 148.130], ["M9", 24.432, 152.130], ["M9", 104.432, 140.130], ["M9", 104.432, 144.130], ["M9", 104.432, 148.130], ["M9", 104.432, 152.130], ["M9", 184.432, 140.130], ["M9", 184.432, 144.130], ["M9", 184.432, 148.130], ["M9", 184.432, 152.130], ["M9", 264.432, 140.130], ["M9", 264.432, 144.130], ["M9", 264.432, 148.130], ["M9", 264.432, 152.130], ["M9", 344.432, 140.130], ["M9", 344.432, 144.130], ["M9", 344.432, 148.130], ["M9", 344.432, 152.130], ["M9", 424.432, 140.130], ["M9", 424.432, 144.130], ["M9", 424.432, 148.130], ["M9", 424.432, 152.130]]
# End of bump feed points
