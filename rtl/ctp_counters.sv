// Event counters
module ctp_counters
  import ctp_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // events from the partitions
  input  logic [NUM_PORTS*NUM_EVENTS-1:0]       event_pulse,

  // register access: a clear in the addressed event's turn, and a read in
  // the cycle after it
  output logic [NUM_EVENTS-1:0]                 turn,
  input  logic                                  clear,
  input  logic [PORT_BITS-1:0]                  access_port,
  output logic [31:0]                           read_data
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

  localparam int HIGH_BITS = 28;
  localparam int HIGH_GROUPS = HIGH_BITS / 4;

  logic [NUM_EVENTS-1:0]      next_turn;
  logic [NUM_PORTS-1:0][31:0] turn_value;

  // Visit one event of every port per cycle
  assign next_turn = {turn[NUM_EVENTS-2:0], turn[NUM_EVENTS-1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= NUM_EVENTS'(1);
    end else begin
      turn <= next_turn;
    end
  end

  // Each counter takes its events in its low four bits at once, and carries
  // into its upper bits in its turn, which comes every eight cycles. Eight
  // events at most arrive between turns, so at most one carry waits. The
  // upper bits of each port share one incrementer.
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port

    logic [NUM_EVENTS-1:0]                events;
    logic [NUM_EVENTS-1:0]                now;
    logic [NUM_EVENTS-1:0]                ahead;
    logic [NUM_EVENTS-1:0][3:0]           low;
    logic [NUM_EVENTS-1:0]                carry;
    logic [NUM_EVENTS-1:0][HIGH_BITS-1:0] high;
    logic [HIGH_BITS-1:0]                 ahead_high;
    logic [HIGH_BITS-1:0]                 turn_high;
    logic [HIGH_GROUPS-1:0]               turn_full;
    logic [HIGH_BITS-1:0]                 high_plus;
    logic [3:0]                           turn_low;
    logic                                 turn_carry;
    logic                                 port_clear;
    logic [HIGH_BITS-1:0]                 high_write;

    assign events = event_pulse[p*NUM_EVENTS +: NUM_EVENTS];

    // Keep copies of this turn and the next in each port, so that the selects
    // of its counters stay local to them
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        now <= NUM_EVENTS'(1);
        ahead <= NUM_EVENTS'(2);
      end else begin
        now <= {now[NUM_EVENTS-2:0], now[NUM_EVENTS-1]};
        ahead <= {ahead[NUM_EVENTS-2:0], ahead[NUM_EVENTS-1]};
      end
    end

    // Select the upper bits of the next counter a cycle ahead, and mark their
    // 4-bit groups that are all ones, so that the increment needs no long
    // carry chain
    always_comb begin
      ahead_high = '0;
      for (int e = 0; e < NUM_EVENTS; e++) begin
        ahead_high = ahead_high | (high[e] & {HIGH_BITS{ahead[e]}});
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        turn_high <= '0;
        turn_full <= '0;
      end else begin
        turn_high <= ahead_high;
        for (int g = 0; g < HIGH_GROUPS; g++) begin
          turn_full[g] <= &ahead_high[4*g +: 4];
        end
      end
    end

    // Increment the upper bits by group
    always_comb begin
      for (int g = 0; g < HIGH_GROUPS; g++) begin
        for (int j = 0; j < 4; j++) begin
          high_plus[4*g + j] = turn_high[4*g + j]
                               ^ (&(turn_full | ~((HIGH_GROUPS'(1) << g) - 1'b1))
                                  && &(turn_high[4*g +: 4] | ~((4'(1) << j) - 1'b1)));
        end
      end
    end

    // Read the counter of this turn, its waiting carry included
    always_comb begin
      turn_low = '0;
      for (int e = 0; e < NUM_EVENTS; e++) begin
        turn_low = turn_low | (low[e] & {4{now[e]}});
      end
    end

    assign turn_carry = (carry & now) != '0;
    assign turn_value[p] = {turn_carry ? high_plus : turn_high, turn_low};

    // A clear in the counter's turn empties its upper bits
    assign port_clear = clear && (access_port == PORT_BITS'(p));
    assign high_write = (!rst_n || port_clear) ? '0 : high_plus;

    for (genvar e = 0; e < NUM_EVENTS; e++) begin : g_event

      logic                 clear_now;
      logic                 wrap;
      logic [3:0]           low_bits;
      logic                 carry_waits;
      logic                 high_load;
      logic                 high_clk;
      logic [HIGH_BITS-1:0] value;

      assign clear_now = port_clear && now[e];
      assign wrap = events[e] && (low_bits == 4'hF);

      // Count the event in the low bits. A clear in the same turn as an event
      // leaves the counter at 1.
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          low_bits <= '0;
          carry_waits <= 1'b0;
        end else if (clear_now) begin
          low_bits <= 4'(events[e]);
          carry_waits <= 1'b0;
        end else begin
          low_bits <= low_bits + 4'(events[e]);
          carry_waits <= wrap || (carry_waits && !now[e]);
        end
      end

      assign low[e] = low_bits;
      assign carry[e] = carry_waits;

      // Carry into the upper bits in the counter's turn
      assign high_load = (now[e] && (carry[e] || clear_now)) || !rst_n;

      ctp_clock_gate u_gate (
        .clk         (clk),
        .enable      (high_load),
        .test_enable (scan_en),
        .gated_clk   (high_clk)
      );

      always_ff @(posedge high_clk) begin
        value <= high_write;
      end

      assign high[e] = value;

    end

  end

  // Register the addressed port's counter of this turn for a read
  always_ff @(posedge clk) begin
    read_data <= turn_value[access_port];
  end

  // Check that every port's copies follow the turn, and that no counter
  // wraps its low bits twice between turns
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      g_port[p].now == turn && g_port[p].ahead == next_turn);
    for (genvar e = 0; e < NUM_EVENTS; e++) begin : g_wrap_check
      assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
        g_port[p].g_event[e].wrap |-> !g_port[p].g_event[e].carry_waits || g_port[p].now[e]);
    end
  end

endmodule
