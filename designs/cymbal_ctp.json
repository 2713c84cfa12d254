{
  "top": "cymbal_ctp",
  "files": [
    "rtl/ctp_pkg.sv",
    "rtl/ctp_clock_gate.sv",
    "rtl/ctp_sync.sv",
    "rtl/ctp_sram_128x64.sv",
    "rtl/ctp_sram_32x46.sv",
    "rtl/ctp_port.sv",
    "rtl/cymbal_ctp.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.96, "target_ns": 0.96},
    {"port": "clk_fabric", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "rst_fabric_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "ctp_tb",
    "files": [],
    "inc": [],
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/plan.rst",
  "model": null,
  "macros": ["fakeregfile_128x64", "fakeregfile_32x46", "ctp_port"],
  "platform": "asap7",
  "flow": {"config": "flow/cymbal_ctp/settings.tcl", "sdc": ["sdc/cymbal_ctp_flow.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
