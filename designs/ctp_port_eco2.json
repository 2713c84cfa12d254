{
  "top": "ctp_port",
  "files": [
    "build/eco2/src/rtl/ctp_pkg.sv",
    "build/eco2/src/rtl/ctp_clock_gate.sv",
    "build/eco2/src/rtl/ctp_sram_128x64.sv",
    "build/eco2/src/rtl/ctp_sram_32x46.sv",
    "build/eco2/src/rtl/ctp_ingress.sv",
    "build/eco2/src/rtl/ctp_parser.sv",
    "build/eco2/src/rtl/ctp_extractor.sv",
    "build/eco2/src/rtl/ctp_keygen.sv",
    "build/eco2/src/rtl/ctp_crc32.sv",
    "build/eco2/src/rtl/ctp_ipv4_csum.sv",
    "build/eco2/src/rtl/ctp_length_check.sv",
    "build/eco2/src/rtl/ctp_tracker.sv",
    "build/eco2/src/rtl/ctp_holdbuf.sv",
    "build/eco2/src/rtl/ctp_egress.sv",
    "build/eco2/src/rtl/ctp_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.96,
      "target_ns": 0.96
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
      "build/eco2/src/rtl/ctp_ahb_bridge.sv",
      "build/eco2/src/rtl/ctp_cancel_merge.sv",
      "build/eco2/src/rtl/ctp_channel_out.sv",
      "build/eco2/src/rtl/ctp_counters.sv",
      "build/eco2/src/rtl/ctp_lookup_arbiter.sv",
      "build/eco2/src/rtl/ctp_regs.sv",
      "build/eco2/src/rtl/ctp_request_lanes.sv",
      "build/eco2/src/rtl/ctp_reset.sv",
      "build/eco2/src/rtl/ctp_response_router.sv",
      "build/eco2/src/rtl/ctp_sync.sv",
      "build/eco2/src/rtl/cymbal_ctp.sv",
      "build/eco2/src/model/ctp_ref_pkg.sv",
      "build/eco2/src/tb/ctp_tb_if.sv",
      "build/eco2/src/tb/ctp_tb_pkg.sv",
      "build/eco2/src/tb/ctp_tb.sv"
    ],
    "inc": [
      "build/eco2/src/tb",
      "build/eco2/src/model"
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
  "model": "build/eco2/src/model/ctp_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ctp_port/settings.tcl",
    "sdc": [
      "sdc/ctp_port_flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
