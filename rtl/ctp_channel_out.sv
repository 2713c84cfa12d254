// Lookup channel output stage
module ctp_channel_out
  import ctp_pkg::*;
#(
  parameter int CHANNEL_ENTRIES = 4
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // lane ends
  input  logic [NUM_CHANNELS-1:0]               lane_valid,
  input  logic [NUM_CHANNELS*TAG_BITS-1:0]      lane_tag,
  input  logic [NUM_CHANNELS*KEY_BITS-1:0]      lane_key,

  // lookup request pins
  output logic [NUM_CHANNELS-1:0]               lkp_req_valid,
  input  logic [NUM_CHANNELS-1:0]               lkp_req_ready,
  output logic [NUM_CHANNELS*TAG_BITS-1:0]      lkp_req_tag,
  output logic [NUM_CHANNELS*KEY_BITS-1:0]      lkp_req_key,

  // requests that left at the last edge
  output logic [NUM_CHANNELS-1:0]               sent_valid,
  output logic [NUM_CHANNELS*PORT_BITS-1:0]     sent_port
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

  localparam int SKID_ENTRIES = CHANNEL_ENTRIES - 1;
  localparam int ENTRY_BITS = TAG_BITS + KEY_BITS;
  localparam int COUNT_BITS = 2;

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_channel

    logic [ENTRY_BITS-1:0]  incoming;
    logic [SKID_ENTRIES-1:0][ENTRY_BITS-1:0] skid_entry;
    logic [SKID_ENTRIES-1:0] skid_clk;
    logic [SKID_ENTRIES-1:0] skid_load;
    logic [SKID_ENTRIES-1:0] write_select;
    logic [SKID_ENTRIES-1:0] read_select;
    logic [ENTRY_BITS-1:0]  skid_head;
    logic [COUNT_BITS-1:0]  skid_count;
    logic                   skid_empty;
    logic                   out_valid;
    logic [ENTRY_BITS-1:0]  out_entry;
    logic                   out_clk;
    logic                   transfer;
    logic                   out_free;
    logic                   out_load;
    logic                   push;
    logic                   pop;

    assign incoming = {lane_tag[c*TAG_BITS +: TAG_BITS], lane_key[c*KEY_BITS +: KEY_BITS]};
    assign transfer = out_valid && lkp_req_ready[c];
    assign out_free = !out_valid || transfer;
    assign skid_empty = skid_count == '0;

    // Bypass the skid buffer when it is empty and the output register is free
    assign pop = out_free && !skid_empty;
    assign push = lane_valid[c] && !(out_free && skid_empty);
    assign out_load = out_free && (lane_valid[c] || !skid_empty);

    // Fill the skid buffer
    for (genvar e = 0; e < SKID_ENTRIES; e++) begin : g_entry

      logic [ENTRY_BITS-1:0] value;

      assign skid_load[e] = push && write_select[e];

      ctp_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (skid_load[e]),
        .test_enable (scan_en),
        .gated_clk   (skid_clk[e])
      );

      always_ff @(posedge skid_clk[e]) begin
        value <= incoming;
      end

      assign skid_entry[e] = value;

    end

    // Rotate the one-hot skid buffer pointers
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_select <= SKID_ENTRIES'(1);
        read_select <= SKID_ENTRIES'(1);
        skid_count <= '0;
      end else begin
        if (push) begin
          write_select <= {write_select[SKID_ENTRIES-2:0], write_select[SKID_ENTRIES-1]};
        end
        if (pop) begin
          read_select <= {read_select[SKID_ENTRIES-2:0], read_select[SKID_ENTRIES-1]};
        end
        skid_count <= skid_count + COUNT_BITS'(push) - COUNT_BITS'(pop);
      end
    end

    always_comb begin
      skid_head = '0;
      for (int e = 0; e < SKID_ENTRIES; e++) begin
        skid_head = skid_head | (skid_entry[e] & {ENTRY_BITS{read_select[e]}});
      end
    end

    // Load the output register
    ctp_clock_gate u_out_gate (
      .clk         (clk),
      .enable      (out_load),
      .test_enable (scan_en),
      .gated_clk   (out_clk)
    );

    always_ff @(posedge out_clk) begin
      out_entry <= skid_empty ? incoming : skid_head;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid <= 1'b0;
      end else if (out_free) begin
        out_valid <= lane_valid[c] || !skid_empty;
      end
    end

    assign lkp_req_valid[c] = out_valid;
    assign lkp_req_tag[c*TAG_BITS +: TAG_BITS] = out_entry[KEY_BITS +: TAG_BITS];
    assign lkp_req_key[c*KEY_BITS +: KEY_BITS] = out_entry[KEY_BITS-1:0];

    // Report each transfer to the arbiter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sent_valid[c] <= 1'b0;
      end else begin
        sent_valid[c] <= transfer;
      end
    end

    always_ff @(posedge clk) begin
      sent_port[c*PORT_BITS +: PORT_BITS] <= out_entry[KEY_BITS + SLOT_BITS +: PORT_BITS];
    end

    // Check that the arbiter's credits keep the skid buffer from overflowing
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      !(push && !pop && (skid_count == COUNT_BITS'(SKID_ENTRIES))));

  end

endmodule
