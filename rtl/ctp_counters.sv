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
  output logic [2:0]                            turn,
  input  logic                                  clear,
  input  logic [PORT_BITS-1:0]                  access_port,
  output logic [31:0]                           read_data
);

  logic [NUM_PORTS-1:0][31:0] turn_value;

  // Visit one event of every port per cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= '0;
    end else begin
      turn <= turn + 1'b1;
    end
  end

  // Each port shares one adder among its counters. Events wait in a small
  // pending count until their counter's turn, which comes every eight cycles.
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port

    logic [NUM_EVENTS-1:0]        events;
    logic [NUM_EVENTS-1:0][2:0]   pending;
    logic [NUM_EVENTS-1:0][31:0]  count;
    logic                         turn_event;
    logic [3:0]                   addend;
    logic [31:0]                  sum;
    logic                         port_clear;
    logic [31:0]                  write_value;

    assign events = event_pulse[p*NUM_EVENTS +: NUM_EVENTS];
    assign turn_event = events[turn];
    assign turn_value[p] = count[turn];

    // Add the pending events and this cycle's event
    assign addend = {1'b0, pending[turn]} + {3'b000, turn_event};
    assign sum = count[turn] + 32'(addend);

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
        end else if (turn == 3'(e)) begin
          waiting <= '0;
        end else begin
          waiting <= waiting + 3'(events[e]);
        end
      end

      assign pending[e] = waiting;

      // Write back in this counter's turn
      assign load = ((turn == 3'(e)) && (port_clear || (addend != '0))) || !rst_n;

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

  assign read_data = turn_value[access_port];

endmodule
