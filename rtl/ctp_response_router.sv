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
  logic [NUM_CHANNELS-1:0]                 head_older;
  (* keep *) logic [NUM_CHANNELS-1:0][1:0] next_older;
  logic [NUM_CHANNELS-1:0]                 head_hold;
  logic [NUM_CHANNELS-1:0]                 head_open;
  logic [NUM_CHANNELS-1:0]                 spare_full;
  logic [NUM_CHANNELS-1:0][ENTRY_BITS-1:0] head;
  logic [NUM_CHANNELS-1:0][NUM_PORTS-1:0]  head_port;
  logic [NUM_CHANNELS-1:0]                 wait_turn;
  logic [NUM_CHANNELS-1:0]                 send;
  logic                                    collision;
  logic                                    second_first;

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_head
    assign head_port[c] = head[c][SLOT_BITS + VERDICT_BITS +: NUM_PORTS];
  end

  // Let one of two heads for one port wait. The older head goes first, so a
  // head that has waited for any reason goes before a newer one. Of two heads
  // taken at one edge, the one with a response parked behind it goes first,
  // then channel 0. A head with a parked response is never the younger one,
  // so the parked response moves up after exactly one cycle.
  assign collision = head_valid[0] && head_valid[1] && ((head_port[0] & head_port[1]) != '0);
  assign second_first = head_older[1] || (!head_older[0] && spare_full[1]);
  assign wait_turn[0] = collision && second_first;
  assign wait_turn[1] = collision && !second_first;
  assign send = head_valid & ~wait_turn;

  // Track which head is older. A response that moves up from the spare was
  // taken one edge before, so it ties with a fresh head that the other channel
  // holds and is younger than an older one. The age is worked out for both
  // values of the other channel's lkp_rsp_valid, which selects last.
  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_age

    localparam int OTHER = NUM_CHANNELS - 1 - c;

    logic kept_older;

    assign kept_older = (head_hold[c] && head_hold[OTHER] && head_older[c])
                     || (head_hold[c] && spare_full[OTHER] && !head_fresh[c]);
    assign next_older[c][0] = rst_n && kept_older;
    assign next_older[c][1] = rst_n && (kept_older || ((head_hold[c] || spare_full[c]) && head_open[OTHER]));

    always_ff @(posedge clk) begin
      head_older[c] <= next_older[c][lkp_rsp_valid[OTHER]];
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

  // Two entries per channel in arrival order: the head, which drives the bus,
  // and a spare that parks a response behind a head that has to wait
  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_channel

    logic                             ready;
    logic                             present;
    logic                             fresh;
    logic [ENTRY_BITS-1:0]            entry;
    logic [ENTRY_BITS-1:0]            arriving;
    logic [ENTRY_BITS-1:0]            parked;
    logic                             spare_valid;
    logic [TAG_BITS+VERDICT_BITS-1:0] spare;
    logic                             spare_open;
    logic                             spare_clk;

    // Next state with lkp_rsp_valid low (index 0) and with it high (index 1). The
    // choices are kept as nets, because synthesis otherwise folds lkp_rsp_valid into
    // a shared load enable several gates ahead of the registers.
    (* keep *) logic [1:0]                 next_present;
    (* keep *) logic [1:0]                 next_fresh;
    (* keep *) logic [1:0]                 next_spare_valid;
    (* keep *) logic [1:0]                 next_ready;
    (* keep *) logic [1:0][ENTRY_BITS-1:0] next_entry;

    // Keep a waiting head on its bus and park a new response behind it. The
    // parked response always moves up at the next edge.
    assign head_hold[c] = present && !send[c];
    assign head_open[c] = ready && !head_hold[c];
    assign spare_open = ready && head_hold[c];

    // Decode the port as a response enters the head. Behind the register the
    // decoder would sit on the head's long paths to the partitions.
    assign arriving = {NUM_PORTS'(1) << lkp_rsp_tag[c*TAG_BITS + SLOT_BITS +: PORT_BITS],
                       lkp_rsp_tag[c*TAG_BITS +: SLOT_BITS],
                       lkp_rsp_verdict[c*VERDICT_BITS +: VERDICT_BITS]};
    assign parked = {NUM_PORTS'(1) << spare[SLOT_BITS + VERDICT_BITS +: PORT_BITS],
                     spare[SLOT_BITS + VERDICT_BITS - 1:0]};

    // With valid low, a parked response moves up, else the head holds. The reset
    // acts inside both choices, so that lkp_rsp_valid is the last select.
    assign next_present[0] = rst_n && (head_hold[c] || spare_valid);
    assign next_fresh[0] = 1'b0;
    assign next_spare_valid[0] = 1'b0;
    assign next_ready[0] = rst_n;
    assign next_entry[0] = spare_valid ? parked : entry;

    // With valid high, the response enters an open head, or parks while ready.
    // Ready is low while a response is parked, so an open head never has one
    // behind it.
    assign next_present[1] = rst_n && (head_hold[c] || spare_valid || ready);
    assign next_fresh[1] = rst_n && head_open[c];
    assign next_spare_valid[1] = rst_n && spare_open;
    assign next_ready[1] = rst_n && !spare_open;
    assign next_entry[1] = head_open[c] ? arriving : next_entry[0];

    // Select the head and its flags by lkp_rsp_valid. The head runs on the free
    // clock, because a gate that ignores lkp_rsp_valid would be open whenever
    // ready is high.
    always_ff @(posedge clk) begin
      present <= next_present[lkp_rsp_valid[c]];
      fresh <= next_fresh[lkp_rsp_valid[c]];
      spare_valid <= next_spare_valid[lkp_rsp_valid[c]];
      ready <= next_ready[lkp_rsp_valid[c]];
      entry <= next_entry[lkp_rsp_valid[c]];
    end

    assign head[c] = entry;

    // Park the tag undecoded. The gate opens while a response would park, so
    // lkp_rsp_valid stays off the clock gate. A write with valid low leaves
    // spare_valid low, and the spare is read only behind spare_valid.
    ctp_clock_gate u_spare_gate (
      .clk         (clk),
      .enable      (spare_open),
      .test_enable (scan_en),
      .gated_clk   (spare_clk)
    );

    always_ff @(posedge spare_clk) begin
      spare <= {lkp_rsp_tag[c*TAG_BITS +: TAG_BITS],
                lkp_rsp_verdict[c*VERDICT_BITS +: VERDICT_BITS]};
    end

    assign head_valid[c] = present;
    assign head_fresh[c] = fresh;
    assign spare_full[c] = spare_valid;
    assign lkp_rsp_ready[c] = ready;

    // Check that a waiting head keeps its bus and a parked response moves up
    // next. Checks across cycles sample module-level signals, because Verilator
    // 5.046 gives every generate instance the first one's copy of a local one.
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      wait_turn[c] |=> $stable(head[c]));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      spare_valid |-> present && send[c]);

    // Check that ready is low while a response is parked, so that the spare is
    // never written over and an open head never has a response behind it
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      spare_valid |-> !ready);

    // Check that the head holds while nothing arrives or moves up
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      !lkp_rsp_valid[c] && !spare_full[c] |=> $stable(head[c]));

  end

  // Check one response per port per cycle, at most one parked response, and
  // that a head that has waited never waits for a fresh one
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      !(rsp_valid[p*NUM_CHANNELS] && rsp_valid[p*NUM_CHANNELS + 1]));
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(spare_full[0] && spare_full[1]));

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_rank_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      wait_turn[c] && head_fresh[NUM_CHANNELS - 1 - c] |-> head_fresh[c]);
  end

endmodule
