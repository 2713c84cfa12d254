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

  localparam int ENTRY_BITS = TAG_BITS + VERDICT_BITS;
  localparam int ENTRIES = 2 * NUM_CHANNELS;
  localparam logic [1:0] AGE_LIMIT = 2'd3;

  logic [ENTRIES-1:0]                 entry_valid;
  logic [ENTRIES-1:0][ENTRY_BITS-1:0] entry;
  logic [ENTRIES-1:0][1:0]            age;
  logic [ENTRIES-1:0][1:0]            rank;
  logic [ENTRIES-1:0][PORT_BITS-1:0]  entry_port;
  logic [ENTRIES-1:0][ENTRIES-1:0]    ahead;
  logic [ENTRIES-1:0]                 first_pick;
  logic [ENTRIES-1:0]                 second_pick;
  logic [ENTRIES-1:0]                 other_port;
  logic [ENTRIES-1:0]                 pass;
  logic [PORT_BITS-1:0]               first_port;
  logic [PORT_BITS-1:0]               second_port;
  logic [ENTRY_BITS-1:0]              first_entry;
  logic [ENTRY_BITS-1:0]              second_entry;

  // Rank the entries: a response that has waited three cycles goes first,
  // then responses that arrived at the last edge, then the others by age.
  // Fresh responses pass at once unless two of them are for one port.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_port[e] = entry[e][VERDICT_BITS + SLOT_BITS +: PORT_BITS];
      case (age[e])
        2'd0: rank[e] = 2'd1;
        2'd1: rank[e] = 2'd3;
        2'd2: rank[e] = 2'd2;
        default: rank[e] = 2'd0;
      endcase
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        ahead[i][j] = (rank[i] < rank[j]) || ((rank[i] == rank[j]) && (i < j));
      end
    end
  end

  // Pick the first entry, then the first entry of another port
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      first_pick[i] = entry_valid[i];
      for (int j = 0; j < ENTRIES; j++) begin
        if (j != i && entry_valid[j] && !ahead[i][j]) begin
          first_pick[i] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    first_port = '0;
    first_entry = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      first_port = first_port | (entry_port[e] & {PORT_BITS{first_pick[e]}});
      first_entry = first_entry | (entry[e] & {ENTRY_BITS{first_pick[e]}});
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      other_port[e] = entry_valid[e] && (first_pick != '0) && (entry_port[e] != first_port);
    end
    for (int i = 0; i < ENTRIES; i++) begin
      second_pick[i] = other_port[i];
      for (int j = 0; j < ENTRIES; j++) begin
        if (j != i && other_port[j] && !ahead[i][j]) begin
          second_pick[i] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    second_port = '0;
    second_entry = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      second_port = second_port | (entry_port[e] & {PORT_BITS{second_pick[e]}});
      second_entry = second_entry | (entry[e] & {ENTRY_BITS{second_pick[e]}});
    end
  end

  assign pass = first_pick | second_pick;

  // Drive the first pick on bus 0 and the second on bus 1
  assign rsp_slot = {second_entry[VERDICT_BITS +: SLOT_BITS], first_entry[VERDICT_BITS +: SLOT_BITS]};
  assign rsp_verdict = {second_entry[VERDICT_BITS-1:0], first_entry[VERDICT_BITS-1:0]};

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    assign rsp_valid[p*NUM_CHANNELS] = (first_pick != '0) && (first_port == PORT_BITS'(p));
    assign rsp_valid[p*NUM_CHANNELS + 1] = (second_pick != '0) && (second_port == PORT_BITS'(p));
  end

  // Two entries per channel, either of which can pass
  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_channel

    logic       push;
    logic [1:0] free;
    logic [1:0] load;
    logic [1:0] next_valid;

    assign push = lkp_rsp_valid[c] && lkp_rsp_ready[c];

    // Fill the lower free entry
    always_comb begin
      for (int s = 0; s < 2; s++) begin
        free[s] = !entry_valid[2*c + s] || pass[2*c + s];
      end
      load[0] = push && free[0];
      load[1] = push && !free[0] && free[1];
      for (int s = 0; s < 2; s++) begin
        next_valid[s] = (entry_valid[2*c + s] && !pass[2*c + s]) || load[s];
      end
    end

    for (genvar s = 0; s < 2; s++) begin : g_entry

      logic                  entry_clk;
      logic [ENTRY_BITS-1:0] value;

      ctp_clock_gate u_gate (
        .clk         (clk),
        .enable      (load[s]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      // Read the ports inside the gated register. Verilator left a continuous
      // assignment between them stale when a bench drove the ports.
      always_ff @(posedge entry_clk) begin
        value <= {lkp_rsp_tag[c*TAG_BITS +: TAG_BITS], lkp_rsp_verdict[c*VERDICT_BITS +: VERDICT_BITS]};
      end

      assign entry[2*c + s] = value;

      // Count the cycles a response waits
      always_ff @(posedge clk) begin
        if (load[s]) begin
          age[2*c + s] <= '0;
        end else if (entry_valid[2*c + s] && (age[2*c + s] != AGE_LIMIT)) begin
          age[2*c + s] <= age[2*c + s] + 1'b1;
        end
      end

    end

    // Lower ready only when both entries will be full
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[2*c +: 2] <= '0;
        lkp_rsp_ready[c] <= 1'b0;
      end else begin
        entry_valid[2*c +: 2] <= next_valid;
        lkp_rsp_ready[c] <= !(next_valid[0] && next_valid[1]);
      end
    end

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !(push && free == 2'b00));

  end

  // Check one response per port per cycle
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !((second_pick != '0) && (first_pick == '0 || second_port == first_port)));

endmodule
