// Cancel merge
module ctp_cancel_merge
  import ctp_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // cancels from the partitions
  input  logic [NUM_PORTS-1:0]                  cancel_valid,
  input  logic [NUM_PORTS*SLOT_BITS-1:0]        cancel_slot,
  output logic [NUM_PORTS-1:0]                  cancel_done,

  // requests still inside the top
  input  logic [NUM_PORTS-1:0]                  in_flight,
  input  logic [NUM_PORTS*SLOT_BITS-1:0]        in_flight_slot,

  // cancel sidebands
  output logic [NUM_CHANNELS-1:0]               lkp_cancel_valid,
  output logic [NUM_CHANNELS*TAG_BITS-1:0]      lkp_cancel_tag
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

  localparam int ORDER_BITS = 2 * NUM_PORTS;

  logic [NUM_PORTS-1:0]           seen_valid;
  logic [NUM_PORTS*SLOT_BITS-1:0] seen_slot;
  logic [NUM_PORTS-1:0]           issued;
  logic [NUM_PORTS-1:0]           held;
  logic [NUM_PORTS-1:0]           eligible;
  logic [NUM_PORTS-1:0]           upper;

  logic [ORDER_BITS-1:0]          order;
  logic [ORDER_BITS-1:0]          one_before;
  logic [ORDER_BITS-1:0]          two_before;
  logic [ORDER_BITS-1:0]          first_order;
  logic [ORDER_BITS-1:0]          second_order;
  logic [NUM_PORTS-1:0]           first_pick;
  logic [NUM_PORTS-1:0]           second_pick;
  logic [NUM_PORTS-1:0]           pick;
  logic                           first_found;
  logic                           second_found;
  logic [PORT_BITS-1:0]           first_port;
  logic [PORT_BITS-1:0]           second_port;
  logic [SLOT_BITS-1:0]           first_slot;
  logic [SLOT_BITS-1:0]           second_slot;

  // Register the cancels at the east strip
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_valid <= '0;
    end else begin
      seen_valid <= cancel_valid;
    end
  end

  always_ff @(posedge clk) begin
    seen_slot <= cancel_slot;
  end

  // Compare the tags a cycle ahead, from the incoming slot. This is safe because a
  // partition cancels only a request that it has seen granted, and reuses no tag
  // before its cancel leaves, so in_flight never rises for the tag of a pending
  // cancel. A hold that is one cycle stale can only delay a cancel by a cycle.
  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      held[p] <= in_flight[p] && (in_flight_slot[p*SLOT_BITS +: SLOT_BITS] == cancel_slot[p*SLOT_BITS +: SLOT_BITS]);
    end
  end

  assign eligible = seen_valid & ~issued & ~held;

  // Order the ports from the pointer on, then the ports below it
  assign order = {eligible & ~upper, eligible & upper};

  // Mark the ports that have one, and two, eligible ports ahead of them
  always_comb begin
    for (int i = 0; i < ORDER_BITS; i++) begin
      one_before[i] = |(order & ((ORDER_BITS'(1) << i) - 1'b1));
    end
    for (int i = 0; i < ORDER_BITS; i++) begin
      two_before[i] = |(order & one_before & ((ORDER_BITS'(1) << i) - 1'b1));
    end
  end

  // Pick the first two ports in that order
  assign first_order = order & ~one_before;
  assign second_order = order & one_before & ~two_before;
  assign first_pick = first_order[NUM_PORTS-1:0] | first_order[ORDER_BITS-1:NUM_PORTS];
  assign second_pick = second_order[NUM_PORTS-1:0] | second_order[ORDER_BITS-1:NUM_PORTS];
  assign first_found = |first_pick;
  assign second_found = |second_pick;
  assign pick = first_pick | second_pick;

  // Select each pick's tag
  always_comb begin
    first_port = '0;
    second_port = '0;
    first_slot = '0;
    second_slot = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      first_port = first_port | (PORT_BITS'(p) & {PORT_BITS{first_pick[p]}});
      second_port = second_port | (PORT_BITS'(p) & {PORT_BITS{second_pick[p]}});
      first_slot = first_slot | (seen_slot[p*SLOT_BITS +: SLOT_BITS] & {SLOT_BITS{first_pick[p]}});
      second_slot = second_slot | (seen_slot[p*SLOT_BITS +: SLOT_BITS] & {SLOT_BITS{second_pick[p]}});
    end
  end

  // Drive the sidebands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lkp_cancel_valid <= '0;
      cancel_done <= '0;
    end else begin
      lkp_cancel_valid <= {second_found, first_found};
      cancel_done <= pick;
    end
  end

  always_ff @(posedge clk) begin
    lkp_cancel_tag <= {second_port, second_slot, first_port, first_slot};
  end

  // Move the pointer on by one port every cycle. Each port comes first once
  // in eight cycles, which keeps the picks fair and the pointer off the path
  // through them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper <= '1;
    end else if (upper[NUM_PORTS-2:0] == '0) begin
      upper <= '1;
    end else begin
      upper <= {upper[NUM_PORTS-2:0], 1'b0};
    end
  end

  // Mask a port until its cancel falls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued <= '0;
    end else begin
      issued <= (issued & seen_valid) | pick;
    end
  end

  // Check that no cancel leaves ahead of its request, and that the early
  // compare holds every waiting cancel that the exact compare would hold
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_check
    logic exact_held;

    assign exact_held = in_flight[p] && (in_flight_slot[p*SLOT_BITS +: SLOT_BITS] == seen_slot[p*SLOT_BITS +: SLOT_BITS]);

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      pick[p] |-> !exact_held);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      seen_valid[p] && !issued[p] && exact_held |-> held[p]);
  end

  // Check that the pointer mask stays a run of ones up to the top port
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    upper[NUM_PORTS-1] && ((~upper) & ((~upper) + 1'b1)) == '0);

endmodule
