{
  "top": "ctp_port",
  "files": [
    "rtl/ctp_pkg.sv",
    "rtl/ctp_clock_gate.sv",
    "rtl/ctp_sram_128x64.sv",
    "rtl/ctp_sram_32x46.sv",
    "rtl/ctp_ingress.sv",
    "rtl/ctp_parser.sv",
    "rtl/ctp_extractor.sv",
    "rtl/ctp_keygen.sv",
    "rtl/ctp_crc32.sv",
    "rtl/ctp_ipv4_csum.sv",
    "rtl/ctp_length_check.sv",
    "rtl/ctp_tracker.sv",
    "rtl/ctp_holdbuf.sv",
    "rtl/ctp_egress.sv",
    "rtl/ctp_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.853,
      "target_ns": 0.853
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ctp_tb",
    "files": [
      "rtl/ctp_ahb_bridge.sv",
      "rtl/ctp_cancel_merge.sv",
      "rtl/ctp_channel_out.sv",
      "rtl/ctp_counters.sv",
      "rtl/ctp_lookup_arbiter.sv",
      "rtl/ctp_regs.sv",
      "rtl/ctp_request_lanes.sv",
      "rtl/ctp_reset.sv",
      "rtl/ctp_response_router.sv",
      "rtl/ctp_sync.sv",
      "rtl/cymbal_ctp.sv",
      "model/ctp_ref_pkg.sv",
      "tb/ctp_tb_if.sv",
      "tb/ctp_tb_pkg.sv",
      "tb/ctp_tb.sv"
    ],
    "inc": [
      "tb",
      "model"
    ],
    "instance": "dut.u_port0",
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=mixed +seed=1",
      "+test=verdicts",
      "+test=stall",
      "+test=errors",
      "+test=overflow",
      "+test=commit",
      "+test=layers",
      "+test=single",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=registers"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ctp_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ctp_port/settings.tcl",
    "sdc": [
      "sdc/ctp_port_fast_flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
