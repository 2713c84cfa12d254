// Request lanes across the band
module ctp_request_lanes
  import ctp_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // grant register of the arbiter
  input  logic [NUM_CHANNELS*NUM_PORTS-1:0]     lane_grant,

  // request registers of the partitions
  input  logic [NUM_PORTS*SLOT_BITS-1:0]        req_slot,
  input  logic [NUM_PORTS*KEY_BITS-1:0]         req_key,

  // lane ends at the east strip
  output logic [NUM_CHANNELS-1:0]               lane_valid,
  output logic [NUM_CHANNELS*TAG_BITS-1:0]      lane_tag,
  output logic [NUM_CHANNELS*KEY_BITS-1:0]      lane_key
);

  // Judge assertions only after four reset cycles in a row. A netlist run
  // starts from random register values, so the reset pipeline can show a
  // false low for up to three cycles before the real reset arrives.
  bit [3:0] reset_history = '0;
  bit       reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_history <= {reset_history[2:0], rst_n !== 1'b1};
    if (&reset_history) begin
      reset_seen <= 1'b1;
    end
  end

  localparam int WEST_PORTS = NUM_PORTS / 2;
  localparam int ENTRY_BITS = TAG_BITS + KEY_BITS;

  logic [NUM_PORTS-1:0][ENTRY_BITS-1:0] port_entry;

  // Form tag and key per port
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      port_entry[p] = {PORT_BITS'(p), req_slot[p*SLOT_BITS +: SLOT_BITS], req_key[p*KEY_BITS +: KEY_BITS]};
    end
  end

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_lane

    logic [NUM_PORTS-1:0]          grant;
    logic [ENTRY_BITS-1:0]         west_gather;
    logic [ENTRY_BITS-1:0]         east_gather;
    logic                          west_any;
    logic                          centre_clk;
    logic                          centre_valid;
    logic [ENTRY_BITS-1:0]         centre_entry;
    logic [NUM_PORTS-1:WEST_PORTS] delayed_grant;

    assign grant = lane_grant[c*NUM_PORTS +: NUM_PORTS];

    // Gather the western ports
    always_comb begin
      west_gather = '0;
      for (int p = 0; p < WEST_PORTS; p++) begin
        west_gather = west_gather | (port_entry[p] & {ENTRY_BITS{grant[p]}});
      end
    end

    assign west_any = grant[WEST_PORTS-1:0] != '0;

    // Register the western half at the band centre
    ctp_clock_gate u_centre_gate (
      .clk         (clk),
      .enable      (west_any),
      .test_enable (scan_en),
      .gated_clk   (centre_clk)
    );

    always_ff @(posedge centre_clk) begin
      centre_entry <= west_gather;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        centre_valid <= 1'b0;
        delayed_grant <= '0;
      end else begin
        centre_valid <= west_any;
        delayed_grant <= grant[NUM_PORTS-1:WEST_PORTS];
      end
    end

    // Gather the eastern ports behind the centre register
    always_comb begin
      east_gather = centre_entry & {ENTRY_BITS{centre_valid}};
      for (int p = WEST_PORTS; p < NUM_PORTS; p++) begin
        east_gather = east_gather | (port_entry[p] & {ENTRY_BITS{delayed_grant[p]}});
      end
    end

    assign lane_valid[c] = centre_valid || (delayed_grant != '0);
    assign lane_tag[c*TAG_BITS +: TAG_BITS] = east_gather[KEY_BITS +: TAG_BITS];
    assign lane_key[c*KEY_BITS +: KEY_BITS] = east_gather[KEY_BITS-1:0];

    // Check one key per lane
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      !(centre_valid && (delayed_grant != '0)));

  end

endmodule
