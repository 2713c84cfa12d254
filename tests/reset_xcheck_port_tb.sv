// Partition reset from unknown state
`timescale 1ps/1ps

module reset_xcheck_port_tb;

  localparam time CORE_HALF = 480ps;
  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 200;

  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;

  wire         tx_valid;
  wire         tx_start;
  wire         tx_end;
  wire         tx_error;
  wire         req_valid;
  wire         cancel_valid;
  wire [7:0]   event_pulse;

  int core_edge = 0;
  int release_edge = 0;
  int checks = 0;
  bit started_unknown = 0;
  int unknown_edges [string];
  int first_unknown [string];

  ctp_port dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (),
    .mac_valid    (1'b0),
    .mac_start    (1'b0),
    .mac_end      (1'b0),
    .mac_error    (1'b0),
    .mac_bytes    ('0),
    .mac_data     ('0),
    .tx_valid     (tx_valid),
    .tx_start     (tx_start),
    .tx_end       (tx_end),
    .tx_error     (tx_error),
    .tx_bytes     (),
    .tx_data      (),
    .tx_desc      (),
    .req_valid    (req_valid),
    .req_slot     (),
    .req_key      (),
    .req_grant    (1'b0),
    .cancel_valid (cancel_valid),
    .cancel_slot  (),
    .cancel_done  (1'b0),
    .rsp_valid    ('0),
    .rsp_slot     ('0),
    .rsp_verdict  ('0),
    .cfg_enable   (1'b1),
    .cfg_max_len  (14'd9216),
    .cfg_slots    ('0),
    .event_pulse  (event_pulse)
  );

  always #(CORE_HALF) clk_core = ~clk_core;

  always @(posedge clk_core) core_edge++;

  // See that the run starts from unknown state, or the check proves nothing
  initial begin
    #1ps;
    started_unknown = $isunknown({tx_valid, tx_start, tx_end, tx_error, req_valid, cancel_valid, event_pulse});
    if (started_unknown) begin
      $display("XCHECK outputs unknown before the first edge");
    end else begin
      $error("XCHECK outputs known before the first edge, so the run is not four-state");
    end
  end

  // Record an output that is unknown at an edge
  task automatic check(input string name, input logic [63:0] value);
    if (!unknown_edges.exists(name)) begin
      unknown_edges[name] = 0;
      first_unknown[name] = -1;
    end
    if ($isunknown(value)) begin
      unknown_edges[name]++;
      if (first_unknown[name] < 0) begin
        first_unknown[name] = core_edge + 1 - release_edge;
      end
    end
  endtask

  initial begin
    // Hold the reset low, then release it after a rising edge
    $display("XCHECK core reset low for %0d cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    release_edge = core_edge + 1;
    $display("XCHECK core reset released, E is edge %0d", release_edge);

    // Judge each output just before every edge from E+3 on
    @(negedge clk_core);
    while (core_edge + 1 < release_edge + 3) begin
      @(negedge clk_core);
    end
    repeat (CHECK_CYCLES) begin
      #(CORE_HALF - 1ps);
      check("tx_valid", tx_valid);
      check("tx_start", tx_start);
      check("tx_end", tx_end);
      check("tx_error", tx_error);
      check("req_valid", req_valid);
      check("cancel_valid", cancel_valid);
      check("event_pulse", event_pulse);
      checks++;
      @(negedge clk_core);
    end

    // Report
    $display("XCHECK %0d core edges checked from E+3", checks);
    foreach (unknown_edges[name]) begin
      if (unknown_edges[name] == 0) begin
        $display("XCHECK output %s known at every edge", name);
      end else begin
        $error("XCHECK output %s unknown at %0d edges, first at E+%0d", name, unknown_edges[name], first_unknown[name]);
      end
    end
    $display("XCHECK %s", started_unknown && (unknown_edges.sum() with (int'(item != 0))) == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
