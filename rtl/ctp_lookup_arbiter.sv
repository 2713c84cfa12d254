// Lookup request arbiter
module ctp_lookup_arbiter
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
  localparam int OTHERS = NUM_PORTS - 1;

  logic [NUM_PORTS-1:0]   granted;
  logic [NUM_PORTS-1:0]   last_grant;
  logic [NUM_PORTS-1:0]   behind;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] ahead;
  logic [NUM_PORTS-1:0]   leaving;
  logic [NUM_PORTS-1:0]   vacant;
  logic [NUM_CHANNELS-1:0][CREDIT_BITS-1:0] credits;
  logic [NUM_CHANNELS-1:0] lane_open;

  // Synthesis sees the requests arrive at the start of the cycle from the
  // partitions' black boxes and would fold them into the rank logic first.
  // Keep the terms built from registers as nets, so that the requests enter
  // only the logic behind them.
  (* keep *) logic [NUM_PORTS-1:0]            allowed;
  (* keep *) logic [NUM_PORTS-1:0][OTHERS-1:0] rival;
  (* keep *) logic                            first_on_zero;
  (* keep *) logic                            first_on_one;
  (* keep *) logic                            second_on_one;
  (* keep *) logic [NUM_CHANNELS-1:0][CREDIT_BITS-1:0] credits_kept;
  (* keep *) logic [NUM_CHANNELS-1:0][CREDIT_BITS-1:0] credits_spent;

  logic [NUM_PORTS-1:0]   eligible;
  logic [NUM_PORTS-1:0]   contest;
  logic [NUM_PORTS/2-1:0] pair_any;
  logic [NUM_PORTS/2-1:0] pair_two;
  logic [1:0]             half_any;
  logic [1:0]             half_two;
  logic                   any_rival;
  logic                   two_rivals;
  logic [NUM_PORTS-1:0]   first_pick;
  logic [NUM_PORTS-1:0]   second_pick;
  logic                   requested;
  logic                   several;
  logic [NUM_CHANNELS-1:0] lane_taken;
  logic [NUM_CHANNELS-1:0][NUM_PORTS-1:0] next_grant;
  logic [NUM_PORTS-1:0]   next_grant_any;
  logic [NUM_PORTS-1:0]   next_last_grant;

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
  assign vacant = ~in_flight | leaving;
  assign allowed = vacant & ~granted;

  // Put the last grant and every port below it behind the ports above it.
  // The rank is kept as the last grant and decoded here, which keeps the
  // decode off the request path.
  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      behind[i] = |(last_grant >> i);
    end
  end

  // Rank the ports behind after the others, each group in port order
  always_comb begin
    for (int q = 0; q < NUM_PORTS; q++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (q < p) begin
          ahead[q][p] = !behind[q] || behind[p];
        end else if (q > p) begin
          ahead[q][p] = !behind[q] && behind[p];
        end else begin
          ahead[q][p] = 1'b0;
        end
      end
    end
  end

  // Mark the allowed ports ranked ahead of each port, the others in port order
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int k = 0; k < OTHERS; k++) begin
        if (k < p) begin
          rival[p][k] = allowed[k] && ahead[k][p];
        end else begin
          rival[p][k] = allowed[k + 1] && ahead[k + 1][p];
        end
      end
    end
  end

  // Count a credit returned this cycle at once
  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      lane_open[c] = (credits[c] != '0) || sent_valid[c];
    end
  end

  // Choose the lanes of the first and second pick
  assign first_on_zero = lane_open[0];
  assign first_on_one = !lane_open[0] && lane_open[1];
  assign second_on_one = lane_open[0] && lane_open[1];

  // Take the requests
  assign eligible = req_valid & allowed;

  // Pick the port with no rival requesting, and the port with exactly one.
  // The rivals are counted up to two in pairs, then in halves, because a
  // count along the ports would put a chain of gates behind the requests.
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int q = 0; q < NUM_PORTS; q++) begin
        if (q < p) begin
          contest[q] = req_valid[q] && rival[p][q];
        end else if (q > p) begin
          contest[q] = req_valid[q] && rival[p][q - 1];
        end else begin
          contest[q] = 1'b0;
        end
      end

      for (int k = 0; k < NUM_PORTS / 2; k++) begin
        pair_any[k] = contest[2*k] || contest[2*k + 1];
        pair_two[k] = contest[2*k] && contest[2*k + 1];
      end

      for (int h = 0; h < 2; h++) begin
        half_any[h] = pair_any[2*h] || pair_any[2*h + 1];
        half_two[h] = pair_two[2*h] || pair_two[2*h + 1] || (pair_any[2*h] && pair_any[2*h + 1]);
      end

      any_rival = half_any[0] || half_any[1];
      two_rivals = half_two[0] || half_two[1] || (half_any[0] && half_any[1]);
      first_pick[p] = eligible[p] && !any_rival;
      second_pick[p] = eligible[p] && any_rival && !two_rivals;
    end
  end

  // Find one request, and a second one behind the first
  assign requested = eligible != '0;
  assign several = (eligible & ~first_pick) != '0;

  // Assign lanes by credit
  assign next_grant[0] = first_pick & {NUM_PORTS{first_on_zero}};
  assign next_grant[1] = (first_pick & {NUM_PORTS{first_on_one}}) | (second_pick & {NUM_PORTS{second_on_one}});
  assign next_grant_any = next_grant[0] | next_grant[1];
  assign lane_taken[0] = requested && first_on_zero;
  assign lane_taken[1] = (requested && first_on_one) || (several && second_on_one);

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

  // Register the last grant, which is on lane 1 whenever lane 1 takes one
  assign next_last_grant = lane_taken[1] ? next_grant[1] : next_grant[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= '0;
    end else if (lane_taken != '0) begin
      last_grant <= next_last_grant;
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

  // Follow each port's slot while the port is vacant, so the enable stays off
  // the request path. A grant needs the port vacant, so the grant edge loads
  // the granted slot, and it holds until the request leaves. The value is
  // read only while in_flight is set.
  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (vacant[p]) begin
        in_flight_slot[p*SLOT_BITS +: SLOT_BITS] <= req_slot[p*SLOT_BITS +: SLOT_BITS];
      end
    end
  end

  // Count free entries of each channel's output register and skid buffer
  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      credits_kept[c] = credits[c] + CREDIT_BITS'(sent_valid[c]);
      credits_spent[c] = credits[c] - CREDIT_BITS'(!sent_valid[c]);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (!rst_n) begin
        credits[c] <= CREDIT_BITS'(CHANNEL_ENTRIES);
      end else if (lane_taken[c]) begin
        credits[c] <= credits_spent[c];
      end else begin
        credits[c] <= credits_kept[c];
      end
    end
  end

  // Check one grant per request, on one lane
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      req_grant[p] |-> req_valid[p]);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      req_grant[p] && $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3)
      |-> !$past(req_grant[p], 1) && !$past(req_grant[p], 2) && !$past(req_grant[p], 3));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      leaving[p] |-> in_flight[p]);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      !(lane_grant[p] && lane_grant[NUM_PORTS + p]));
  end

  // Check the credits, and one port a lane that only a credit opens
  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_credit_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      credits[c] <= CREDIT_BITS'(CHANNEL_ENTRIES));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      $onehot0(next_grant[c]));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      lane_taken[c] == (next_grant[c] != '0));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      lane_taken[c] |-> lane_open[c]);
  end

  // Check that the rank names one port at most
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    $onehot0(last_grant));

endmodule
