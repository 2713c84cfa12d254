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

  // entry: one-hot port, slot, verdict
  localparam int ENTRY_BITS = NUM_PORTS + SLOT_BITS + VERDICT_BITS;

  logic [NUM_CHANNELS-1:0]                 head_valid;
  logic [NUM_CHANNELS-1:0][ENTRY_BITS-1:0] head;
  logic [NUM_CHANNELS-1:0][NUM_PORTS-1:0]  head_port;
  logic [NUM_CHANNELS-1:0]                 wait_turn;
  logic [NUM_CHANNELS-1:0]                 send;
  logic                                    collision;
  logic                                    second_first;

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_head
    assign head_port[c] = head[c][SLOT_BITS + VERDICT_BITS +: NUM_PORTS];
  end

  // Let one of two heads for one port wait a cycle, taking turns so that
  // the one that waited goes first at the next collision
  assign collision = head_valid[0] && head_valid[1] && ((head_port[0] & head_port[1]) != '0);
  assign wait_turn[0] = collision && second_first;
  assign wait_turn[1] = collision && !second_first;
  assign send = head_valid & ~wait_turn;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_first <= 1'b0;
    end else if (collision) begin
      second_first <= !second_first;
    end
  end

  // Drive bus c from channel c's head
  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_bus
    assign rsp_slot[c*SLOT_BITS +: SLOT_BITS] = head[c][VERDICT_BITS +: SLOT_BITS];
    assign rsp_verdict[c*VERDICT_BITS +: VERDICT_BITS] = head[c][VERDICT_BITS-1:0];
  end

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_channel
      assign rsp_valid[p*NUM_CHANNELS + c] = send[c] && head_port[c][p];
    end
  end

  // Two entries per channel in arrival order, the head and the one behind it
  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_channel

    logic                  push;
    logic                  present;
    logic                  ready;
    logic [ENTRY_BITS-1:0] entry;
    logic                  tail_valid;
    logic [ENTRY_BITS-1:0] tail;
    logic                  head_load;
    logic                  tail_load;
    logic                  next_head_valid;
    logic                  next_tail_valid;
    logic                  head_clk;
    logic                  tail_clk;

    assign push = lkp_rsp_valid[c] && ready;

    // Refill the head from the entry behind it, else from the channel
    assign head_load = (!head_valid[c] || send[c]) && (tail_valid || push);
    assign tail_load = push && head_valid[c] && (tail_valid || !send[c]);
    assign next_head_valid = (head_valid[c] && !send[c]) || tail_valid || push;
    assign next_tail_valid = (tail_valid && !send[c]) || tail_load;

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

    // Decode the port as a response enters. Read the ports inside the gated
    // registers, because Verilator left a continuous assignment between them
    // stale when a bench drove the ports.
    always_ff @(posedge head_clk) begin
      if (tail_valid) begin
        entry <= tail;
      end else begin
        entry <= {NUM_PORTS'(1) << lkp_rsp_tag[c*TAG_BITS + SLOT_BITS +: PORT_BITS],
                    lkp_rsp_tag[c*TAG_BITS +: SLOT_BITS],
                    lkp_rsp_verdict[c*VERDICT_BITS +: VERDICT_BITS]};
      end
    end

    always_ff @(posedge tail_clk) begin
      tail <= {NUM_PORTS'(1) << lkp_rsp_tag[c*TAG_BITS + SLOT_BITS +: PORT_BITS],
               lkp_rsp_tag[c*TAG_BITS +: SLOT_BITS],
               lkp_rsp_verdict[c*VERDICT_BITS +: VERDICT_BITS]};
    end

    assign head[c] = entry;

    // Lower ready only when both entries will be full
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        present <= 1'b0;
        tail_valid <= 1'b0;
        ready <= 1'b0;
      end else begin
        present <= next_head_valid;
        tail_valid <= next_tail_valid;
        ready <= !(next_head_valid && next_tail_valid);
      end
    end

    assign head_valid[c] = present;
    assign lkp_rsp_ready[c] = ready;

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !(push && head_valid[c] && tail_valid && !send[c]));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      tail_valid |-> head_valid[c]);

    // Check that a head waits for a collision at most one cycle
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      wait_turn[c] |=> send[c]);

  end

  // Check one response per port per cycle
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !(rsp_valid[p*NUM_CHANNELS] && rsp_valid[p*NUM_CHANNELS + 1]));
  end

endmodule
