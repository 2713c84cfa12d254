// Top-level reset from unknown state
`timescale 1ps/1ps

module reset_xcheck_top_tb;

  localparam time CORE_HALF = 480ps;
  localparam time FABRIC_HALF = 1000ps;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 200;

  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fabric_n = 1'b0;

  wire [7:0] tx_valid;
  wire [7:0] tx_start;
  wire [7:0] tx_end;
  wire [7:0] tx_error;
  wire [1:0] lkp_req_valid;
  wire [1:0] lkp_cancel_valid;
  wire [1:0] lkp_rsp_ready;
  wire       ahb_hreadyout;
  wire       ahb_hresp;

  int core_edge = 0;
  int fabric_edge = 0;
  int core_release = 0;
  int fabric_release = 0;
  bit core_checking = 0;
  int core_checks = 0;
  int fabric_checks = 0;
  bit started_unknown = 0;
  int unknown_edges [string];
  int first_unknown [string];

  cymbal_ctp dut (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .clk_fabric       (clk_fabric),
    .rst_fabric_n     (rst_fabric_n),
    .scan_en          (1'b0),
    .scan_in          ('0),
    .scan_out         (),
    .mac_valid        ('0),
    .mac_start        ('0),
    .mac_end          ('0),
    .mac_error        ('0),
    .mac_bytes        ('0),
    .mac_data         ('0),
    .tx_valid         (tx_valid),
    .tx_start         (tx_start),
    .tx_end           (tx_end),
    .tx_error         (tx_error),
    .tx_bytes         (),
    .tx_data          (),
    .tx_desc          (),
    .lkp_req_valid    (lkp_req_valid),
    .lkp_req_ready    ('1),
    .lkp_req_tag      (),
    .lkp_req_key      (),
    .lkp_cancel_valid (lkp_cancel_valid),
    .lkp_cancel_tag   (),
    .lkp_rsp_valid    ('0),
    .lkp_rsp_ready    (lkp_rsp_ready),
    .lkp_rsp_tag      ('0),
    .lkp_rsp_verdict  ('0),
    .ahb_hsel         (1'b0),
    .ahb_haddr        ('0),
    .ahb_htrans       ('0),
    .ahb_hwrite       (1'b0),
    .ahb_hsize        ('0),
    .ahb_hwdata       ('0),
    .ahb_hready       (1'b1),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       ()
  );

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(FABRIC_HALF) clk_fabric = ~clk_fabric;

  always @(posedge clk_core) core_edge++;
  always @(posedge clk_fabric) fabric_edge++;

  // See that the run starts from unknown state, or the check proves nothing
  initial begin
    #1ps;
    started_unknown = $isunknown({tx_valid, tx_start, tx_end, tx_error, lkp_req_valid, lkp_cancel_valid,
                                  lkp_rsp_ready, ahb_hreadyout, ahb_hresp});
    if (started_unknown) begin
      $display("XCHECK outputs unknown before the first edge");
    end else begin
      $error("XCHECK outputs known before the first edge, so the run is not four-state");
    end
  end

  // Record an output that is unknown at an edge
  task automatic check(input string name, input logic [63:0] value, input int edge_after_release);
    if (!unknown_edges.exists(name)) begin
      unknown_edges[name] = 0;
      first_unknown[name] = -1;
    end
    if ($isunknown(value)) begin
      unknown_edges[name]++;
      if (first_unknown[name] < 0) begin
        first_unknown[name] = edge_after_release;
      end
    end
  endtask

  // Release each reset after a rising edge of its own clock
  initial begin
    $display("XCHECK core reset low for %0d cycles", CORE_RESET_CYCLES);
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    core_release = core_edge + 1;
    $display("XCHECK core reset released, E is core edge %0d", core_release);
  end

  initial begin
    $display("XCHECK fabric reset low for %0d cycles", FABRIC_RESET_CYCLES);
    repeat (FABRIC_RESET_CYCLES) @(posedge clk_fabric);
    @(negedge clk_fabric);
    rst_fabric_n = 1'b1;
    fabric_release = fabric_edge + 1;
    $display("XCHECK fabric reset released, E is fabric edge %0d", fabric_release);
  end

  // Judge the AHB outputs before every fabric edge from E+3 of both resets on
  initial begin
    wait (fabric_release > 0);
    forever begin
      @(negedge clk_fabric);
      #(FABRIC_HALF - 1ps);
      if (core_checking && fabric_edge + 1 >= fabric_release + 3) begin
        check("ahb_hreadyout", ahb_hreadyout, fabric_edge + 1 - fabric_release);
        check("ahb_hresp", ahb_hresp, fabric_edge + 1 - fabric_release);
        fabric_checks++;
      end
    end
  end

  initial begin
    // Judge the core outputs just before every core edge from E+3 on
    wait (core_release > 0);
    @(negedge clk_core);
    while (core_edge + 1 < core_release + 3) begin
      @(negedge clk_core);
    end
    core_checking = 1;
    repeat (CHECK_CYCLES) begin
      #(CORE_HALF - 1ps);
      check("tx_valid", tx_valid, core_edge + 1 - core_release);
      check("tx_start", tx_start, core_edge + 1 - core_release);
      check("tx_end", tx_end, core_edge + 1 - core_release);
      check("tx_error", tx_error, core_edge + 1 - core_release);
      check("lkp_req_valid", lkp_req_valid, core_edge + 1 - core_release);
      check("lkp_cancel_valid", lkp_cancel_valid, core_edge + 1 - core_release);
      check("lkp_rsp_ready", lkp_rsp_ready, core_edge + 1 - core_release);
      core_checks++;
      @(negedge clk_core);
    end

    // Report
    $display("XCHECK %0d core edges and %0d fabric edges checked from E+3", core_checks, fabric_checks);
    if (fabric_checks == 0) begin
      $error("XCHECK no fabric edge was checked");
    end
    foreach (unknown_edges[name]) begin
      if (unknown_edges[name] == 0) begin
        $display("XCHECK output %s known at every edge", name);
      end else begin
        $error("XCHECK output %s unknown at %0d edges, first at E+%0d", name, unknown_edges[name], first_unknown[name]);
      end
    end
    $display("XCHECK %s",
             (started_unknown && fabric_checks > 0 && (unknown_edges.sum() with (int'(item != 0))) == 0) ? "PASS" : "FAIL");
    $finish;
  end

endmodule
