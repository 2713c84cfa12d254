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

  // entry: one-hot port, slot, verdict
  localparam int ENTRY_BITS = NUM_PORTS + SLOT_BITS + VERDICT_BITS;

  logic [NUM_CHANNELS-1:0]                 head_valid;
  logic [NUM_CHANNELS-1:0]                 head_fresh;
  logic [NUM_CHANNELS-1:0]                 head_second;
  logic [NUM_CHANNELS-1:0][ENTRY_BITS-1:0] head;
  logic [NUM_CHANNELS-1:0][NUM_PORTS-1:0]  head_port;
  logic [NUM_CHANNELS-1:0]                 wait_turn;
  logic [NUM_CHANNELS-1:0]                 send;
  logic                                    collision;
  logic                                    even;
  logic                                    second_first;
  logic                                    first_waits;

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_head
    assign head_port[c] = head[c][SLOT_BITS + VERDICT_BITS +: NUM_PORTS];
  end

  // Let one of two heads for one port wait. A head that lost at the last edge
  // goes first, then one that arrived at the last edge, then older ones, and
  // two of the same rank take turns. A response with no other one for its port
  // at its own edge or the one before therefore never waits.
  assign collision = head_valid[0] && head_valid[1] && ((head_port[0] & head_port[1]) != '0);
  assign even = (head_second[0] == head_second[1]) && (head_fresh[0] == head_fresh[1]);
  assign first_waits = even ? second_first : head_second[1] || (head_fresh[1] && !head_second[0]);
  assign wait_turn[0] = collision && first_waits;
  assign wait_turn[1] = collision && !first_waits;
  assign send = head_valid & ~wait_turn;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_first <= 1'b0;
    end else if (collision && even) begin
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

  // Two entries per channel: the head, which drives the bus, and a spare that
  // holds a response waiting behind it
  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_channel

    logic                  push;
    logic                  ready;
    logic                  present;
    logic                  fresh;
    logic                  second;
    logic [ENTRY_BITS-1:0] entry;
    logic                  spare_valid;
    logic [ENTRY_BITS-1:0] spare;
    logic                  head_free;
    logic                  head_load;
    logic                  spare_load;
    logic                  next_head_valid;
    logic                  next_spare_valid;
    logic                  head_clk;
    logic                  spare_clk;

    assign push = lkp_rsp_valid[c] && ready;

    // A new response takes the head at once, so that a waiting head never
    // delays it. The waiting head moves to the spare, which the full buffer
    // then empties first.
    assign head_free = !present || send[c];
    assign head_load = push || (head_free && spare_valid);
    assign spare_load = push && !head_free;
    assign next_head_valid = push || spare_valid || !head_free;
    assign next_spare_valid = spare_load || (spare_valid && !head_free);

    ctp_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_load),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    ctp_clock_gate u_spare_gate (
      .clk         (clk),
      .enable      (spare_load),
      .test_enable (scan_en),
      .gated_clk   (spare_clk)
    );

    // Decode the port as a response enters. Read the ports inside the gated
    // registers, because Verilator left a continuous assignment between them
    // stale when a bench drove the ports.
    always_ff @(posedge head_clk) begin
      if (push) begin
        entry <= {NUM_PORTS'(1) << lkp_rsp_tag[c*TAG_BITS + SLOT_BITS +: PORT_BITS],
                  lkp_rsp_tag[c*TAG_BITS +: SLOT_BITS],
                  lkp_rsp_verdict[c*VERDICT_BITS +: VERDICT_BITS]};
      end else begin
        entry <= spare;
      end
    end

    always_ff @(posedge spare_clk) begin
      spare <= entry;
    end

    assign head[c] = entry;

    // Lower ready only when both entries will be full
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        present <= 1'b0;
        fresh <= 1'b0;
        second <= 1'b0;
        spare_valid <= 1'b0;
        ready <= 1'b0;
      end else begin
        present <= next_head_valid;
        fresh <= push;
        second <= fresh && !send[c] && !push;
        spare_valid <= next_spare_valid;
        ready <= !(next_head_valid && next_spare_valid);
      end
    end

    assign head_valid[c] = present;
    assign head_fresh[c] = fresh;
    assign head_second[c] = second;
    assign lkp_rsp_ready[c] = ready;

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      !(push && present && spare_valid));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      spare_valid |-> present);

  end

  // Check one response per port per cycle, and that a response waits at its
  // first cycle only for another one for its port that came no earlier than
  // the edge before, and never twice after losing to one
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      !(rsp_valid[p*NUM_CHANNELS] && rsp_valid[p*NUM_CHANNELS + 1]));
  end

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_rank_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      wait_turn[c] && head_fresh[c] |-> head_fresh[NUM_CHANNELS - 1 - c] || head_second[NUM_CHANNELS - 1 - c]);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      wait_turn[c] |-> !head_second[c]);
  end

endmodule
