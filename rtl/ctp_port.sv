// Port partition
module ctp_port
  import ctp_pkg::*;
(
  input  logic                             clk_core,
  input  logic                             rst_core_n,
  input  logic                             scan_en,
  input  logic [PORT_CHAINS-1:0]           scan_in,
  output logic [PORT_CHAINS-1:0]           scan_out,

  // MAC ingress
  input  logic                             mac_valid,
  input  logic                             mac_start,
  input  logic                             mac_end,
  input  logic                             mac_error,
  input  logic [3:0]                       mac_bytes,
  input  logic [BEAT_BITS-1:0]             mac_data,

  // frame stream to the fabric
  output logic                             tx_valid,
  output logic                             tx_start,
  output logic                             tx_end,
  output logic                             tx_error,
  output logic [3:0]                       tx_bytes,
  output logic [BEAT_BITS-1:0]             tx_data,
  output logic [DESC_BITS-1:0]             tx_desc,

  // lookup request to the arbiter
  output logic                             req_valid,
  output logic [SLOT_BITS-1:0]             req_slot,
  output logic [KEY_BITS-1:0]              req_key,
  input  logic                             req_grant,

  // cancel to the cancel merge
  output logic                             cancel_valid,
  output logic [SLOT_BITS-1:0]             cancel_slot,
  input  logic                             cancel_done,

  // responses on the two broadcast buses
  input  logic [NUM_CHANNELS-1:0]          rsp_valid,
  input  logic [NUM_CHANNELS*SLOT_BITS-1:0] rsp_slot,
  input  logic [NUM_CHANNELS*VERDICT_BITS-1:0] rsp_verdict,

  // active configuration
  input  logic                             cfg_enable,
  input  logic [LEN_BITS-1:0]              cfg_max_len,
  input  logic [NUM_SLOTS*SLOT_CFG_BITS-1:0] cfg_slots,

  // counter events
  output logic [NUM_EVENTS-1:0]            event_pulse
);

endmodule
