// Lookup request arbiter of release 1.2, kept as the reference of the arbiter test
module arbiter_reference
  import ctp_pkg::*;
#(
  parameter int CHANNEL_ENTRIES = 4
) (
  input  logic                                  clk,
  input  logic                                  rst_n,

  // requests from the partitions
  input  logic [NUM_PORTS-1:0]                  req_valid,
  input  logic [NUM_PORTS*SLOT_BITS-1:0]        req_slot,
  output logic [NUM_PORTS-1:0]                  req_grant,

  // grant register, one-hot per lane
  output logic [NUM_CHANNELS*NUM_PORTS-1:0]     lane_grant,

  // requests leaving at the lkp_ pins
  input  logic [NUM_CHANNELS-1:0]               sent_valid,
  input  logic [NUM_CHANNELS*PORT_BITS-1:0]     sent_port,

  // requests still inside the top
  output logic [NUM_PORTS-1:0]                  in_flight,
  output logic [NUM_PORTS*SLOT_BITS-1:0]        in_flight_slot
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

  localparam int CREDIT_BITS = 3;

  logic [NUM_PORTS-1:0]   granted;
  logic [NUM_PORTS-1:0]   leaving;
  logic [NUM_PORTS-1:0]   eligible;
  logic [NUM_PORTS-1:0]   rotated;
  logic [PORT_BITS-1:0]   pointer;
  logic [NUM_CHANNELS-1:0][CREDIT_BITS-1:0] credits;
  logic [NUM_CHANNELS-1:0] lane_open;

  logic                   first_found;
  logic                   second_found;
  logic [PORT_BITS-1:0]   first_offset;
  logic [PORT_BITS-1:0]   second_offset;
  logic [PORT_BITS-1:0]   first_port;
  logic [PORT_BITS-1:0]   second_port;
  logic                   take_first;
  logic                   take_second;
  logic                   first_lane;

  logic [NUM_CHANNELS-1:0][NUM_PORTS-1:0] next_grant;
  logic [NUM_PORTS-1:0]   next_grant_any;

  // Match requests leaving this cycle
  always_comb begin
    leaving = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (sent_valid[c]) begin
        leaving[sent_port[c*PORT_BITS +: PORT_BITS]] = 1'b1;
      end
    end
  end

  // A port waits while its own earlier request is still inside the top,
  // so that requests of one port leave in order on either channel
  assign eligible = req_valid & ~granted & ~(in_flight & ~leaving);

  // Count a credit returned this cycle at once
  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      lane_open[c] = (credits[c] != '0) || sent_valid[c];
    end
  end

  // Rotate so that the pointer comes first
  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      rotated[i] = eligible[PORT_BITS'(pointer + PORT_BITS'(i))];
    end
  end

  // Pick the first two eligible ports
  always_comb begin
    first_found = 1'b0;
    second_found = 1'b0;
    first_offset = '0;
    second_offset = '0;
    for (int i = 0; i < NUM_PORTS; i++) begin
      if (rotated[i] && first_found && !second_found) begin
        second_found = 1'b1;
        second_offset = PORT_BITS'(i);
      end
      if (rotated[i] && !first_found) begin
        first_found = 1'b1;
        first_offset = PORT_BITS'(i);
      end
    end
  end

  assign first_port = pointer + first_offset;
  assign second_port = pointer + second_offset;

  // Assign lanes by credit
  assign take_first = first_found && (lane_open != '0);
  assign take_second = second_found && (lane_open == '1);
  assign first_lane = !lane_open[0];

  always_comb begin
    next_grant[0] = '0;
    next_grant[1] = '0;
    if (take_first) begin
      next_grant[first_lane][first_port] = 1'b1;
    end
    if (take_second) begin
      next_grant[1][second_port] = 1'b1;
    end
  end

  assign next_grant_any = next_grant[0] | next_grant[1];

  // Register the grants
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_grant <= '0;
      req_grant <= '0;
    end else begin
      lane_grant <= next_grant;
      req_grant <= next_grant_any;
    end
  end

  // Advance the pointer past the last grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (take_second) begin
      pointer <= second_port + 1'b1;
    end else if (take_first) begin
      pointer <= first_port + 1'b1;
    end
  end

  // Mask a granted port until its request falls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted <= '0;
    end else begin
      granted <= (granted & req_valid) | next_grant_any;
    end
  end

  // Track requests inside the top
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= (in_flight & ~leaving) | next_grant_any;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (next_grant_any[p]) begin
        in_flight_slot[p*SLOT_BITS +: SLOT_BITS] <= req_slot[p*SLOT_BITS +: SLOT_BITS];
      end
    end
  end

  // Count free entries of each channel's output register and skid buffer
  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (!rst_n) begin
        credits[c] <= CREDIT_BITS'(CHANNEL_ENTRIES);
      end else begin
        credits[c] <= credits[c] - CREDIT_BITS'(next_grant[c] != '0) + CREDIT_BITS'(sent_valid[c]);
      end
    end
  end

  // Check one grant per request
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      req_grant[p] |-> req_valid[p]);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      req_grant[p] && $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3)
      |-> !$past(req_grant[p], 1) && !$past(req_grant[p], 2) && !$past(req_grant[p], 3));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      leaving[p] |-> in_flight[p]);
  end

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_credit_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      credits[c] <= CREDIT_BITS'(CHANNEL_ENTRIES));
  end

endmodule
