// Response router
module ctp_response_router
  import ctp_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // response channels
  input  logic [NUM_CHANNELS-1:0]               lkp_rsp_valid,
  output logic [NUM_CHANNELS-1:0]               lkp_rsp_ready,
  input  logic [NUM_CHANNELS*TAG_BITS-1:0]      lkp_rsp_tag,
  input  logic [NUM_CHANNELS*VERDICT_BITS-1:0]  lkp_rsp_verdict,

  // broadcast buses to the partitions
  output logic [NUM_PORTS*NUM_CHANNELS-1:0]     rsp_valid,
  output logic [NUM_CHANNELS*SLOT_BITS-1:0]     rsp_slot,
  output logic [NUM_CHANNELS*VERDICT_BITS-1:0]  rsp_verdict
);

  localparam int ENTRY_BITS = TAG_BITS + VERDICT_BITS;

  logic [NUM_CHANNELS-1:0]   head_valid;
  logic [NUM_CHANNELS-1:0][PORT_BITS-1:0] head_port;
  logic [NUM_CHANNELS-1:0]   pass;
  logic                      clash;
  logic                      favour;

  // Two responses for one port: the bus that lost the last clash goes first
  assign clash = head_valid == '1 && head_port[0] == head_port[1];
  assign pass[0] = head_valid[0] && !(clash && favour);
  assign pass[1] = head_valid[1] && !(clash && !favour);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      favour <= 1'b0;
    end else if (clash) begin
      favour <= !favour;
    end
  end

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_channel

    logic [ENTRY_BITS-1:0] incoming;
    logic [ENTRY_BITS-1:0] head_entry;
    logic                  tail_valid;
    logic [ENTRY_BITS-1:0] tail_entry;
    logic                  push;
    logic                  pop;
    logic                  head_load;
    logic                  tail_load;
    logic                  head_clk;
    logic                  tail_clk;
    logic                  next_head_valid;
    logic                  next_tail_valid;

    assign incoming = {lkp_rsp_tag[c*TAG_BITS +: TAG_BITS], lkp_rsp_verdict[c*VERDICT_BITS +: VERDICT_BITS]};
    assign push = lkp_rsp_valid[c] && lkp_rsp_ready[c];
    assign pop = pass[c];

    // Keep the oldest response in the head register
    assign head_load = (pop || !head_valid[c]) && (tail_valid || push);
    assign tail_load = push && (tail_valid || (head_valid[c] && !pop));
    assign next_head_valid = tail_valid || push || (head_valid[c] && !pop);
    assign next_tail_valid = (tail_valid && !pop) || (push && head_valid[c] && !(pop && !tail_valid));

    ctp_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_load),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    ctp_clock_gate u_tail_gate (
      .clk         (clk),
      .enable      (tail_load),
      .test_enable (scan_en),
      .gated_clk   (tail_clk)
    );

    always_ff @(posedge head_clk) begin
      head_entry <= tail_valid ? tail_entry : incoming;
    end

    always_ff @(posedge tail_clk) begin
      tail_entry <= incoming;
    end

    // Lower ready only when both entries will be full
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid[c] <= 1'b0;
        tail_valid <= 1'b0;
        lkp_rsp_ready[c] <= 1'b0;
      end else begin
        head_valid[c] <= next_head_valid;
        tail_valid <= next_tail_valid;
        lkp_rsp_ready[c] <= !(next_head_valid && next_tail_valid);
      end
    end

    assign head_port[c] = head_entry[VERDICT_BITS + SLOT_BITS +: PORT_BITS];

    // Drive bus c
    assign rsp_slot[c*SLOT_BITS +: SLOT_BITS] = head_entry[VERDICT_BITS +: SLOT_BITS];
    assign rsp_verdict[c*VERDICT_BITS +: VERDICT_BITS] = head_entry[VERDICT_BITS-1:0];

    for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
      assign rsp_valid[p*NUM_CHANNELS + c] = pass[c] && (head_port[c] == PORT_BITS'(p));
    end

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !(push && tail_valid && !pop));

  end

  // Check one response per port per cycle
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !(rsp_valid[p*NUM_CHANNELS] && rsp_valid[p*NUM_CHANNELS + 1]));
  end

endmodule
