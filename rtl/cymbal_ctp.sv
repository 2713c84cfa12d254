// Cymbal-CTP top level
module cymbal_ctp
  import ctp_pkg::*;
(
  input  logic                                   clk_core,
  input  logic                                   rst_core_n,
  input  logic                                   clk_fabric,
  input  logic                                   rst_fabric_n,
  input  logic                                   scan_en,
  input  logic [TOP_CHAINS-1:0]                  scan_in,
  output logic [TOP_CHAINS-1:0]                  scan_out,

  // MAC ingress, south
  input  logic [NUM_PORTS-1:0]                   mac_valid,
  input  logic [NUM_PORTS-1:0]                   mac_start,
  input  logic [NUM_PORTS-1:0]                   mac_end,
  input  logic [NUM_PORTS-1:0]                   mac_error,
  input  logic [NUM_PORTS*4-1:0]                 mac_bytes,
  input  logic [NUM_PORTS*BEAT_BITS-1:0]         mac_data,

  // frame stream and descriptors to the fabric, north
  output logic [NUM_PORTS-1:0]                   tx_valid,
  output logic [NUM_PORTS-1:0]                   tx_start,
  output logic [NUM_PORTS-1:0]                   tx_end,
  output logic [NUM_PORTS-1:0]                   tx_error,
  output logic [NUM_PORTS*4-1:0]                 tx_bytes,
  output logic [NUM_PORTS*BEAT_BITS-1:0]         tx_data,
  output logic [NUM_PORTS*DESC_BITS-1:0]         tx_desc,

  // lookup channels, east
  output logic [NUM_CHANNELS-1:0]                lkp_req_valid,
  input  logic [NUM_CHANNELS-1:0]                lkp_req_ready,
  output logic [NUM_CHANNELS*TAG_BITS-1:0]       lkp_req_tag,
  output logic [NUM_CHANNELS*KEY_BITS-1:0]       lkp_req_key,
  output logic [NUM_CHANNELS-1:0]                lkp_cancel_valid,
  output logic [NUM_CHANNELS*TAG_BITS-1:0]       lkp_cancel_tag,
  input  logic [NUM_CHANNELS-1:0]                lkp_rsp_valid,
  output logic [NUM_CHANNELS-1:0]                lkp_rsp_ready,
  input  logic [NUM_CHANNELS*TAG_BITS-1:0]       lkp_rsp_tag,
  input  logic [NUM_CHANNELS*VERDICT_BITS-1:0]   lkp_rsp_verdict,

  // AHB-Lite slave, west, on clk_fabric
  input  logic                                   ahb_hsel,
  input  logic [11:0]                            ahb_haddr,
  input  logic [1:0]                             ahb_htrans,
  input  logic                                   ahb_hwrite,
  input  logic [2:0]                             ahb_hsize,
  input  logic [31:0]                            ahb_hwdata,
  input  logic                                   ahb_hready,
  output logic                                   ahb_hreadyout,
  output logic                                   ahb_hresp,
  output logic [31:0]                            ahb_hrdata
);

endmodule
