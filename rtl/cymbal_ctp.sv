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

  // Give each channel four entries, one per cycle of the loop from a grant to
  // its returned credit, so that a channel can take a request every cycle
  localparam int CHANNEL_ENTRIES = 4;

  logic                                   port_rst_n;
  logic                                   core_rst_n;
  logic                                   core_ready_fabric;

  logic [NUM_PORTS-1:0]                   req_valid;
  logic [NUM_PORTS*SLOT_BITS-1:0]         req_slot;
  logic [NUM_PORTS*KEY_BITS-1:0]          req_key;
  logic [NUM_PORTS-1:0]                   req_grant;
  logic [NUM_CHANNELS*NUM_PORTS-1:0]      lane_grant;
  logic [NUM_CHANNELS-1:0]                lane_valid;
  logic [NUM_CHANNELS*TAG_BITS-1:0]       lane_tag;
  logic [NUM_CHANNELS*KEY_BITS-1:0]       lane_key;
  logic [NUM_CHANNELS-1:0]                sent_valid;
  logic [NUM_CHANNELS*PORT_BITS-1:0]      sent_port;
  logic [NUM_PORTS-1:0]                   in_flight;
  logic [NUM_PORTS*SLOT_BITS-1:0]         in_flight_slot;

  logic [NUM_PORTS-1:0]                   cancel_valid;
  logic [NUM_PORTS*SLOT_BITS-1:0]         cancel_slot;
  logic [NUM_PORTS-1:0]                   cancel_done;

  logic [NUM_PORTS*NUM_CHANNELS-1:0]      rsp_valid;
  logic [NUM_CHANNELS*SLOT_BITS-1:0]      rsp_slot;
  logic [NUM_CHANNELS*VERDICT_BITS-1:0]   rsp_verdict;

  logic [NUM_PORTS-1:0]                   regs_enable;
  logic [LEN_BITS-1:0]                    regs_max_len;
  logic [NUM_SLOTS*SLOT_CFG_BITS-1:0]     regs_slots;
  logic [NUM_PORTS-1:0]                   cfg_enable;
  logic [LEN_BITS-1:0]                    cfg_max_len;
  logic [NUM_SLOTS*SLOT_CFG_BITS-1:0]     cfg_slots;
  logic [NUM_PORTS*NUM_EVENTS-1:0]        event_pulse;

  logic [NUM_EVENTS-1:0]                  counter_turn;
  logic                                   counter_clear;
  logic [PORT_BITS-1:0]                   counter_port;
  logic [31:0]                            counter_data;

  logic                                   access_request;
  logic                                   access_write;
  logic [11:2]                            access_address;
  logic [31:0]                            access_wdata;
  logic                                   access_ack;
  logic [31:0]                            access_rdata;
  logic                                   access_error;

  // Reset pipeline
  ctp_reset u_reset (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .clk_fabric        (clk_fabric),
    .port_rst_n        (port_rst_n),
    .core_rst_n        (core_rst_n),
    .core_ready_fabric (core_ready_fabric)
  );

  // Port partitions, port 0 at the west
  ctp_port u_port0 (
    .clk_core     (clk_core),
    .rst_core_n   (port_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[1:0]),
    .scan_out     (scan_out[1:0]),
    .mac_valid    (mac_valid[0]),
    .mac_start    (mac_start[0]),
    .mac_end      (mac_end[0]),
    .mac_error    (mac_error[0]),
    .mac_bytes    (mac_bytes[0*4 +: 4]),
    .mac_data     (mac_data[0*BEAT_BITS +: BEAT_BITS]),
    .tx_valid     (tx_valid[0]),
    .tx_start     (tx_start[0]),
    .tx_end       (tx_end[0]),
    .tx_error     (tx_error[0]),
    .tx_bytes     (tx_bytes[0*4 +: 4]),
    .tx_data      (tx_data[0*BEAT_BITS +: BEAT_BITS]),
    .tx_desc      (tx_desc[0*DESC_BITS +: DESC_BITS]),
    .req_valid    (req_valid[0]),
    .req_slot     (req_slot[0*SLOT_BITS +: SLOT_BITS]),
    .req_key      (req_key[0*KEY_BITS +: KEY_BITS]),
    .req_grant    (req_grant[0]),
    .cancel_valid (cancel_valid[0]),
    .cancel_slot  (cancel_slot[0*SLOT_BITS +: SLOT_BITS]),
    .cancel_done  (cancel_done[0]),
    .rsp_valid    (rsp_valid[0*NUM_CHANNELS +: NUM_CHANNELS]),
    .rsp_slot     (rsp_slot),
    .rsp_verdict  (rsp_verdict),
    .cfg_enable   (cfg_enable[0]),
    .cfg_max_len  (cfg_max_len),
    .cfg_slots    (cfg_slots),
    .event_pulse  (event_pulse[0*NUM_EVENTS +: NUM_EVENTS])
  );

  ctp_port u_port1 (
    .clk_core     (clk_core),
    .rst_core_n   (port_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:2]),
    .scan_out     (scan_out[3:2]),
    .mac_valid    (mac_valid[1]),
    .mac_start    (mac_start[1]),
    .mac_end      (mac_end[1]),
    .mac_error    (mac_error[1]),
    .mac_bytes    (mac_bytes[1*4 +: 4]),
    .mac_data     (mac_data[1*BEAT_BITS +: BEAT_BITS]),
    .tx_valid     (tx_valid[1]),
    .tx_start     (tx_start[1]),
    .tx_end       (tx_end[1]),
    .tx_error     (tx_error[1]),
    .tx_bytes     (tx_bytes[1*4 +: 4]),
    .tx_data      (tx_data[1*BEAT_BITS +: BEAT_BITS]),
    .tx_desc      (tx_desc[1*DESC_BITS +: DESC_BITS]),
    .req_valid    (req_valid[1]),
    .req_slot     (req_slot[1*SLOT_BITS +: SLOT_BITS]),
    .req_key      (req_key[1*KEY_BITS +: KEY_BITS]),
    .req_grant    (req_grant[1]),
    .cancel_valid (cancel_valid[1]),
    .cancel_slot  (cancel_slot[1*SLOT_BITS +: SLOT_BITS]),
    .cancel_done  (cancel_done[1]),
    .rsp_valid    (rsp_valid[1*NUM_CHANNELS +: NUM_CHANNELS]),
    .rsp_slot     (rsp_slot),
    .rsp_verdict  (rsp_verdict),
    .cfg_enable   (cfg_enable[1]),
    .cfg_max_len  (cfg_max_len),
    .cfg_slots    (cfg_slots),
    .event_pulse  (event_pulse[1*NUM_EVENTS +: NUM_EVENTS])
  );

  ctp_port u_port2 (
    .clk_core     (clk_core),
    .rst_core_n   (port_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[5:4]),
    .scan_out     (scan_out[5:4]),
    .mac_valid    (mac_valid[2]),
    .mac_start    (mac_start[2]),
    .mac_end      (mac_end[2]),
    .mac_error    (mac_error[2]),
    .mac_bytes    (mac_bytes[2*4 +: 4]),
    .mac_data     (mac_data[2*BEAT_BITS +: BEAT_BITS]),
    .tx_valid     (tx_valid[2]),
    .tx_start     (tx_start[2]),
    .tx_end       (tx_end[2]),
    .tx_error     (tx_error[2]),
    .tx_bytes     (tx_bytes[2*4 +: 4]),
    .tx_data      (tx_data[2*BEAT_BITS +: BEAT_BITS]),
    .tx_desc      (tx_desc[2*DESC_BITS +: DESC_BITS]),
    .req_valid    (req_valid[2]),
    .req_slot     (req_slot[2*SLOT_BITS +: SLOT_BITS]),
    .req_key      (req_key[2*KEY_BITS +: KEY_BITS]),
    .req_grant    (req_grant[2]),
    .cancel_valid (cancel_valid[2]),
    .cancel_slot  (cancel_slot[2*SLOT_BITS +: SLOT_BITS]),
    .cancel_done  (cancel_done[2]),
    .rsp_valid    (rsp_valid[2*NUM_CHANNELS +: NUM_CHANNELS]),
    .rsp_slot     (rsp_slot),
    .rsp_verdict  (rsp_verdict),
    .cfg_enable   (cfg_enable[2]),
    .cfg_max_len  (cfg_max_len),
    .cfg_slots    (cfg_slots),
    .event_pulse  (event_pulse[2*NUM_EVENTS +: NUM_EVENTS])
  );

  ctp_port u_port3 (
    .clk_core     (clk_core),
    .rst_core_n   (port_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:6]),
    .scan_out     (scan_out[7:6]),
    .mac_valid    (mac_valid[3]),
    .mac_start    (mac_start[3]),
    .mac_end      (mac_end[3]),
    .mac_error    (mac_error[3]),
    .mac_bytes    (mac_bytes[3*4 +: 4]),
    .mac_data     (mac_data[3*BEAT_BITS +: BEAT_BITS]),
    .tx_valid     (tx_valid[3]),
    .tx_start     (tx_start[3]),
    .tx_end       (tx_end[3]),
    .tx_error     (tx_error[3]),
    .tx_bytes     (tx_bytes[3*4 +: 4]),
    .tx_data      (tx_data[3*BEAT_BITS +: BEAT_BITS]),
    .tx_desc      (tx_desc[3*DESC_BITS +: DESC_BITS]),
    .req_valid    (req_valid[3]),
    .req_slot     (req_slot[3*SLOT_BITS +: SLOT_BITS]),
    .req_key      (req_key[3*KEY_BITS +: KEY_BITS]),
    .req_grant    (req_grant[3]),
    .cancel_valid (cancel_valid[3]),
    .cancel_slot  (cancel_slot[3*SLOT_BITS +: SLOT_BITS]),
    .cancel_done  (cancel_done[3]),
    .rsp_valid    (rsp_valid[3*NUM_CHANNELS +: NUM_CHANNELS]),
    .rsp_slot     (rsp_slot),
    .rsp_verdict  (rsp_verdict),
    .cfg_enable   (cfg_enable[3]),
    .cfg_max_len  (cfg_max_len),
    .cfg_slots    (cfg_slots),
    .event_pulse  (event_pulse[3*NUM_EVENTS +: NUM_EVENTS])
  );

  ctp_port u_port4 (
    .clk_core     (clk_core),
    .rst_core_n   (port_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[9:8]),
    .scan_out     (scan_out[9:8]),
    .mac_valid    (mac_valid[4]),
    .mac_start    (mac_start[4]),
    .mac_end      (mac_end[4]),
    .mac_error    (mac_error[4]),
    .mac_bytes    (mac_bytes[4*4 +: 4]),
    .mac_data     (mac_data[4*BEAT_BITS +: BEAT_BITS]),
    .tx_valid     (tx_valid[4]),
    .tx_start     (tx_start[4]),
    .tx_end       (tx_end[4]),
    .tx_error     (tx_error[4]),
    .tx_bytes     (tx_bytes[4*4 +: 4]),
    .tx_data      (tx_data[4*BEAT_BITS +: BEAT_BITS]),
    .tx_desc      (tx_desc[4*DESC_BITS +: DESC_BITS]),
    .req_valid    (req_valid[4]),
    .req_slot     (req_slot[4*SLOT_BITS +: SLOT_BITS]),
    .req_key      (req_key[4*KEY_BITS +: KEY_BITS]),
    .req_grant    (req_grant[4]),
    .cancel_valid (cancel_valid[4]),
    .cancel_slot  (cancel_slot[4*SLOT_BITS +: SLOT_BITS]),
    .cancel_done  (cancel_done[4]),
    .rsp_valid    (rsp_valid[4*NUM_CHANNELS +: NUM_CHANNELS]),
    .rsp_slot     (rsp_slot),
    .rsp_verdict  (rsp_verdict),
    .cfg_enable   (cfg_enable[4]),
    .cfg_max_len  (cfg_max_len),
    .cfg_slots    (cfg_slots),
    .event_pulse  (event_pulse[4*NUM_EVENTS +: NUM_EVENTS])
  );

  ctp_port u_port5 (
    .clk_core     (clk_core),
    .rst_core_n   (port_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:10]),
    .scan_out     (scan_out[11:10]),
    .mac_valid    (mac_valid[5]),
    .mac_start    (mac_start[5]),
    .mac_end      (mac_end[5]),
    .mac_error    (mac_error[5]),
    .mac_bytes    (mac_bytes[5*4 +: 4]),
    .mac_data     (mac_data[5*BEAT_BITS +: BEAT_BITS]),
    .tx_valid     (tx_valid[5]),
    .tx_start     (tx_start[5]),
    .tx_end       (tx_end[5]),
    .tx_error     (tx_error[5]),
    .tx_bytes     (tx_bytes[5*4 +: 4]),
    .tx_data      (tx_data[5*BEAT_BITS +: BEAT_BITS]),
    .tx_desc      (tx_desc[5*DESC_BITS +: DESC_BITS]),
    .req_valid    (req_valid[5]),
    .req_slot     (req_slot[5*SLOT_BITS +: SLOT_BITS]),
    .req_key      (req_key[5*KEY_BITS +: KEY_BITS]),
    .req_grant    (req_grant[5]),
    .cancel_valid (cancel_valid[5]),
    .cancel_slot  (cancel_slot[5*SLOT_BITS +: SLOT_BITS]),
    .cancel_done  (cancel_done[5]),
    .rsp_valid    (rsp_valid[5*NUM_CHANNELS +: NUM_CHANNELS]),
    .rsp_slot     (rsp_slot),
    .rsp_verdict  (rsp_verdict),
    .cfg_enable   (cfg_enable[5]),
    .cfg_max_len  (cfg_max_len),
    .cfg_slots    (cfg_slots),
    .event_pulse  (event_pulse[5*NUM_EVENTS +: NUM_EVENTS])
  );

  ctp_port u_port6 (
    .clk_core     (clk_core),
    .rst_core_n   (port_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[13:12]),
    .scan_out     (scan_out[13:12]),
    .mac_valid    (mac_valid[6]),
    .mac_start    (mac_start[6]),
    .mac_end      (mac_end[6]),
    .mac_error    (mac_error[6]),
    .mac_bytes    (mac_bytes[6*4 +: 4]),
    .mac_data     (mac_data[6*BEAT_BITS +: BEAT_BITS]),
    .tx_valid     (tx_valid[6]),
    .tx_start     (tx_start[6]),
    .tx_end       (tx_end[6]),
    .tx_error     (tx_error[6]),
    .tx_bytes     (tx_bytes[6*4 +: 4]),
    .tx_data      (tx_data[6*BEAT_BITS +: BEAT_BITS]),
    .tx_desc      (tx_desc[6*DESC_BITS +: DESC_BITS]),
    .req_valid    (req_valid[6]),
    .req_slot     (req_slot[6*SLOT_BITS +: SLOT_BITS]),
    .req_key      (req_key[6*KEY_BITS +: KEY_BITS]),
    .req_grant    (req_grant[6]),
    .cancel_valid (cancel_valid[6]),
    .cancel_slot  (cancel_slot[6*SLOT_BITS +: SLOT_BITS]),
    .cancel_done  (cancel_done[6]),
    .rsp_valid    (rsp_valid[6*NUM_CHANNELS +: NUM_CHANNELS]),
    .rsp_slot     (rsp_slot),
    .rsp_verdict  (rsp_verdict),
    .cfg_enable   (cfg_enable[6]),
    .cfg_max_len  (cfg_max_len),
    .cfg_slots    (cfg_slots),
    .event_pulse  (event_pulse[6*NUM_EVENTS +: NUM_EVENTS])
  );

  ctp_port u_port7 (
    .clk_core     (clk_core),
    .rst_core_n   (port_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:14]),
    .scan_out     (scan_out[15:14]),
    .mac_valid    (mac_valid[7]),
    .mac_start    (mac_start[7]),
    .mac_end      (mac_end[7]),
    .mac_error    (mac_error[7]),
    .mac_bytes    (mac_bytes[7*4 +: 4]),
    .mac_data     (mac_data[7*BEAT_BITS +: BEAT_BITS]),
    .tx_valid     (tx_valid[7]),
    .tx_start     (tx_start[7]),
    .tx_end       (tx_end[7]),
    .tx_error     (tx_error[7]),
    .tx_bytes     (tx_bytes[7*4 +: 4]),
    .tx_data      (tx_data[7*BEAT_BITS +: BEAT_BITS]),
    .tx_desc      (tx_desc[7*DESC_BITS +: DESC_BITS]),
    .req_valid    (req_valid[7]),
    .req_slot     (req_slot[7*SLOT_BITS +: SLOT_BITS]),
    .req_key      (req_key[7*KEY_BITS +: KEY_BITS]),
    .req_grant    (req_grant[7]),
    .cancel_valid (cancel_valid[7]),
    .cancel_slot  (cancel_slot[7*SLOT_BITS +: SLOT_BITS]),
    .cancel_done  (cancel_done[7]),
    .rsp_valid    (rsp_valid[7*NUM_CHANNELS +: NUM_CHANNELS]),
    .rsp_slot     (rsp_slot),
    .rsp_verdict  (rsp_verdict),
    .cfg_enable   (cfg_enable[7]),
    .cfg_max_len  (cfg_max_len),
    .cfg_slots    (cfg_slots),
    .event_pulse  (event_pulse[7*NUM_EVENTS +: NUM_EVENTS])
  );

  // Tie the top's own chains low until layout stitches them
  assign scan_out[TOP_CHAINS-1:NUM_PORTS*PORT_CHAINS] = '0;

  // Lookup requests
  ctp_lookup_arbiter #(
    .CHANNEL_ENTRIES (CHANNEL_ENTRIES)
  ) u_lookup_arbiter (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .req_valid      (req_valid),
    .req_slot       (req_slot),
    .req_grant      (req_grant),
    .lane_grant     (lane_grant),
    .sent_valid     (sent_valid),
    .sent_port      (sent_port),
    .in_flight      (in_flight),
    .in_flight_slot (in_flight_slot)
  );

  ctp_request_lanes u_request_lanes (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .lane_grant (lane_grant),
    .req_slot   (req_slot),
    .req_key    (req_key),
    .lane_valid (lane_valid),
    .lane_tag   (lane_tag),
    .lane_key   (lane_key)
  );

  ctp_channel_out #(
    .CHANNEL_ENTRIES (CHANNEL_ENTRIES)
  ) u_channel_out (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .lane_valid    (lane_valid),
    .lane_tag      (lane_tag),
    .lane_key      (lane_key),
    .lkp_req_valid (lkp_req_valid),
    .lkp_req_ready (lkp_req_ready),
    .lkp_req_tag   (lkp_req_tag),
    .lkp_req_key   (lkp_req_key),
    .sent_valid    (sent_valid),
    .sent_port     (sent_port)
  );

  // Cancels
  ctp_cancel_merge u_cancel_merge (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .cancel_valid     (cancel_valid),
    .cancel_slot      (cancel_slot),
    .cancel_done      (cancel_done),
    .in_flight        (in_flight),
    .in_flight_slot   (in_flight_slot),
    .lkp_cancel_valid (lkp_cancel_valid),
    .lkp_cancel_tag   (lkp_cancel_tag)
  );

  // Responses
  ctp_response_router u_response_router (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .lkp_rsp_valid   (lkp_rsp_valid),
    .lkp_rsp_ready   (lkp_rsp_ready),
    .lkp_rsp_tag     (lkp_rsp_tag),
    .lkp_rsp_verdict (lkp_rsp_verdict),
    .rsp_valid       (rsp_valid),
    .rsp_slot        (rsp_slot),
    .rsp_verdict     (rsp_verdict)
  );

  // Registers and counters
  ctp_regs u_regs (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .access_request   (access_request),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_wdata     (access_wdata),
    .access_ack       (access_ack),
    .access_rdata     (access_rdata),
    .access_error     (access_error),
    .cfg_enable       (regs_enable),
    .cfg_max_len      (regs_max_len),
    .cfg_slots        (regs_slots),
    .counter_turn     (counter_turn),
    .counter_clear    (counter_clear),
    .counter_port     (counter_port),
    .counter_data     (counter_data)
  );

  // Register the configuration once more on the band, because the partitions
  // lie up to the die's width from the west strip. A change reaches them a
  // cycle later. The stage takes the registers' own reset values with the
  // same reset, so that a frame after even the shortest core reset finds them.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      cfg_enable <= '1;
      cfg_max_len <= LEN_BITS'(1518);
      for (int k = 0; k < NUM_SLOTS; k++) begin
        cfg_slots[k*SLOT_CFG_BITS +: SLOT_CFG_BITS] <= {LAYER_L2, 6'(2 * k)};
      end
    end else begin
      cfg_enable <= regs_enable;
      cfg_max_len <= regs_max_len;
      cfg_slots <= regs_slots;
    end
  end

  ctp_counters u_counters (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .event_pulse (event_pulse),
    .turn        (counter_turn),
    .clear       (counter_clear),
    .access_port (counter_port),
    .read_data   (counter_data)
  );

  // AHB-Lite bridge on the fabric clock
  ctp_ahb_bridge u_ahb_bridge (
    .clk            (clk_fabric),
    .rst_n          (rst_fabric_n),
    .scan_en        (scan_en),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .core_ready     (core_ready_fabric),
    .access_request (access_request),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_ack     (access_ack),
    .access_rdata   (access_rdata),
    .access_error   (access_error)
  );

  // Judge assertions only after four reset cycles in a row. A netlist run
  // starts from random register values, so the reset pipeline can show a
  // false low for up to three cycles before the real reset arrives.
  bit [3:0] reset_history = '0;
  bit       reset_seen = 1'b0;

  always @(posedge clk_core) begin
    reset_history <= {reset_history[2:0], core_rst_n !== 1'b1};
    if (&reset_history) begin
      reset_seen <= 1'b1;
    end
  end

  // Check that a cancel never shares the pins with its own request
  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_cancel_check
    for (genvar d = 0; d < NUM_CHANNELS; d++) begin : g_request
      assert property (@(posedge clk_core) disable iff (core_rst_n !== 1'b1 || !reset_seen)
        lkp_cancel_valid[c] && lkp_req_valid[d] |-> lkp_cancel_tag[c*TAG_BITS +: TAG_BITS] != lkp_req_tag[d*TAG_BITS +: TAG_BITS]);
    end
  end

endmodule
