// Event counters
module ctp_counters
  import ctp_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // events from the partitions
  input  logic [NUM_PORTS*NUM_EVENTS-1:0]       event_pulse,

  // register access, served in the addressed event's turn
  output logic [NUM_EVENTS-1:0]                 turn,
  input  logic                                  clear,
  input  logic [PORT_BITS-1:0]                  access_port,
  output logic [31:0]                           read_data
);

  logic [NUM_EVENTS-1:0]      next_turn;
  logic [NUM_PORTS-1:0][31:0] turn_count;

  // Visit one event of every port per cycle
  assign next_turn = {turn[NUM_EVENTS-2:0], turn[NUM_EVENTS-1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= NUM_EVENTS'(1);
    end else begin
      turn <= next_turn;
    end
  end

  // Each port shares one adder among its counters. Events wait in a small
  // pending count until their counter's turn, which comes every eight cycles.
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port

    logic [NUM_EVENTS-1:0]        events;
    logic [NUM_EVENTS-1:0][2:0]   pending;
    logic [NUM_EVENTS-1:0][31:0]  count;
    logic                         turn_event;
    logic [2:0]                   turn_pending;
    logic [31:0]                  next_count;
    logic [3:0]                   addend;
    logic [4:0]                   low_sum;
    logic [27:0]                  high_next;
    logic [31:0]                  sum;
    logic                         port_clear;
    logic [31:0]                  write_value;

    assign events = event_pulse[p*NUM_EVENTS +: NUM_EVENTS];

    // Select the counter whose turn it is, and the next one a cycle ahead
    always_comb begin
      turn_event = 1'b0;
      turn_pending = '0;
      next_count = '0;
      for (int e = 0; e < NUM_EVENTS; e++) begin
        turn_event = turn_event | (events[e] & turn[e]);
        turn_pending = turn_pending | (pending[e] & {3{turn[e]}});
        next_count = next_count | (count[e] & {32{next_turn[e]}});
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        turn_count[p] <= '0;
      end else begin
        turn_count[p] <= next_count;
      end
    end

    // Add the pending events and this cycle's event. Increment the upper
    // bits apart from the addend so that the late event only picks the carry.
    assign addend = {1'b0, turn_pending} + {3'b000, turn_event};
    assign low_sum = {1'b0, turn_count[p][3:0]} + {1'b0, addend};
    assign high_next = turn_count[p][31:4] + 1'b1;
    assign sum = {low_sum[4] ? high_next : turn_count[p][31:4], low_sum[3:0]};

    // A clear in the same turn as an event leaves the counter at 1
    assign port_clear = clear && (access_port == PORT_BITS'(p));
    assign write_value = port_clear ? 32'(turn_event) : sum;

    for (genvar e = 0; e < NUM_EVENTS; e++) begin : g_event

      logic [2:0]  waiting;
      logic        load;
      logic        counter_clk;
      logic [31:0] value;

      // Count events between turns
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          waiting <= '0;
        end else if (turn[e]) begin
          waiting <= '0;
        end else begin
          waiting <= waiting + 3'(events[e]);
        end
      end

      assign pending[e] = waiting;

      // Write back in this counter's turn
      assign load = (turn[e] && (port_clear || (addend != '0))) || !rst_n;

      ctp_clock_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (counter_clk)
      );

      always_ff @(posedge counter_clk) begin
        if (!rst_n) begin
          value <= '0;
        end else begin
          value <= write_value;
        end
      end

      assign count[e] = value;

    end

  end

  assign read_data = turn_count[access_port];

endmodule
