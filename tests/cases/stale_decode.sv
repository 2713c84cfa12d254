// Stale decode under a virtual interface write
`timescale 1ns / 1ps

// Clock gate with its enable latched while the clock is low
module stale_clock_gate (
  input  logic clk,
  input  logic enable,
  output logic gated_clk
);

  logic enable_latched;

  always_latch begin
    if (!clk) enable_latched = enable;
  end

  assign gated_clk = clk & enable_latched;

endmodule

// Port decode into gated head registers, in the gates of the router's netlist
module stale_decode (
  input  logic       clk,
  input  logic       valid,
  input  logic [2:0] port,
  output logic [7:0] head
);

  logic       spare_valid;
  logic       low_half;
  logic       high_half;
  logic [3:0] pair;
  logic [7:0] decoded;
  logic       head_clk;

  always_ff @(posedge clk) spare_valid <= 1'b0;

  // gates that read the spare register
  assign low_half = !spare_valid && !port[2];
  assign high_half = !spare_valid && port[2];

  // Decode the low port bits in gates of two loads each. The simulator keeps such a
  // gate as a net of its own, as it keeps the router's decode nets.
  assign pair[0] = !port[1] && !port[0];
  assign pair[1] = !port[1] && port[0];
  assign pair[2] = port[1] && !port[0];
  assign pair[3] = port[1] && port[0];

  for (genvar i = 0; i < 4; i++) begin : g_pair
    assign decoded[i] = low_half && pair[i];
    assign decoded[i + 4] = high_half && pair[i];
  end

  stale_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (valid || spare_valid),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) head <= decoded;

endmodule

interface stale_decode_if;

  logic       clk;

  // written by the class through a virtual interface
  logic       valid;
  logic [2:0] port;

  // copied from them by the process below
  logic       valid_copy;
  logic [2:0] port_copy;

  // Copy in a process with an event control, as the block's testbench does. A continuous
  // assignment would be one more net that reads class writes alone, and goes stale too.
  initial forever begin
    valid_copy = valid;
    port_copy = port;
    @(valid or port);
  end

endinterface

package stale_decode_pkg;

  class stale_driver;

    virtual stale_decode_if vif;

    function new(virtual stale_decode_if vif);
      this.vif = vif;
    endfunction

    // Send another port an eighth of a period after each clock edge
    task run(real skew, int cycles);
      vif.valid = 0;
      vif.port = 0;
      repeat (cycles) begin
        @(posedge vif.clk);
        #(skew);
        vif.valid = 1;
        vif.port = vif.port + 3'd3;
      end
    endtask

  endclass

endpackage

module stale_decode_tb;
  import stale_decode_pkg::*;

  localparam int CYCLES = 24;

  stale_decode_if bus ();

  real        period_ns = 1.0;
  logic [7:0] direct_head;
  logic [7:0] copy_head;

  // clock from +period_ns, as the block's testbench makes it
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    bus.clk = 0;
    forever #(period_ns / 2.0) bus.clk = ~bus.clk;
  end

  stale_decode u_direct (
    .clk   (bus.clk),
    .valid (bus.valid),
    .port  (bus.port),
    .head  (direct_head)
  );

  stale_decode u_copy (
    .clk   (bus.clk),
    .valid (bus.valid_copy),
    .port  (bus.port_copy),
    .head  (copy_head)
  );

  // Compare each head with the port sent in the cycle before its edge
  initial begin
    stale_driver driver = new(bus);
    logic [7:0] expected;
    int direct_stale = 0;
    int copy_stale = 0;

    fork
      driver.run(period_ns / 8.0, CYCLES);
    join_none
    repeat (2) @(posedge bus.clk);
    #(period_ns / 2.0);
    repeat (CYCLES - 2) begin
      expected = 8'(1) << bus.port;
      @(posedge bus.clk);
      #(period_ns / 2.0);
      if (direct_head !== expected) direct_stale++;
      if (copy_head !== expected) copy_stale++;
    end

    $display("stale_decode: written through the virtual interface, %0d of %0d heads stale", direct_stale, CYCLES - 2);
    $display("stale_decode: copied by the interface's process, %0d of %0d heads stale", copy_stale, CYCLES - 2);
    $finish;
  end

endmodule
