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

  // Advance a one-hot skid pointer
  function automatic logic [SKID_ENTRIES-1:0] advance(input logic [SKID_ENTRIES-1:0] select);
    return {select[SKID_ENTRIES-2:0], select[SKID_ENTRIES-1]};
  endfunction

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
    logic [ENTRY_BITS-1:0]  out_fill;
    logic                   out_clk;
    logic                   out_enable;
    logic                   transfer;

    // Next state with ready low (index 0) and with ready high (index 1). The choices
    // are kept as nets, because synthesis otherwise folds ready into a shared load
    // enable several gates ahead of the registers.
    logic [1:0]                              push;
    logic [1:0]                              pop;
    (* keep *) logic [1:0][COUNT_BITS-1:0]   next_count;
    (* keep *) logic [1:0][SKID_ENTRIES-1:0] next_write;
    (* keep *) logic [1:0][SKID_ENTRIES-1:0] next_read;
    (* keep *) logic [1:0]                   next_valid;
    (* keep *) logic [1:0][ENTRY_BITS-1:0]   next_entry;

    assign incoming = {lane_tag[c*TAG_BITS +: TAG_BITS], lane_key[c*KEY_BITS +: KEY_BITS]};
    assign transfer = out_valid && lkp_req_ready[c];
    assign skid_empty = skid_count == '0;

    // Write each lane request into the entry at the write pointer, pushed or not, so that
    // the entry gates do not wait for lkp_req_ready. A request that is not pushed bypasses
    // an empty skid buffer, so the entry that it writes is free and the pointer stays.
    for (genvar e = 0; e < SKID_ENTRIES; e++) begin : g_entry

      logic [ENTRY_BITS-1:0] value;

      assign skid_load[e] = lane_valid[c] && write_select[e];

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

    always_comb begin
      skid_head = '0;
      for (int e = 0; e < SKID_ENTRIES; e++) begin
        skid_head = skid_head | (skid_entry[e] & {ENTRY_BITS{read_select[e]}});
      end
    end

    assign out_fill = skid_empty ? incoming : skid_head;

    // With ready low, the output register is free only when empty, and then the skid
    // buffer is empty too, so nothing pops. The reset acts inside both choices, so that
    // ready is the last select.
    assign pop[0] = 1'b0;
    assign push[0] = lane_valid[c] && out_valid;
    assign next_valid[0] = rst_n && (out_valid || lane_valid[c]);
    assign next_entry[0] = out_valid ? out_entry : incoming;

    // With ready high, the output register takes the skid head, or the request bypasses
    // an empty skid buffer
    assign pop[1] = !skid_empty;
    assign push[1] = lane_valid[c] && !skid_empty;
    assign next_valid[1] = rst_n && (lane_valid[c] || !skid_empty);
    assign next_entry[1] = out_fill;

    // Count and advance the pointers
    always_comb begin
      for (int r = 0; r < 2; r++) begin
        if (!rst_n) begin
          next_count[r] = '0;
          next_write[r] = SKID_ENTRIES'(1);
          next_read[r] = SKID_ENTRIES'(1);
        end else begin
          next_count[r] = skid_count + COUNT_BITS'(push[r]) - COUNT_BITS'(pop[r]);
          next_write[r] = push[r] ? advance(write_select) : write_select;
          next_read[r] = pop[r] ? advance(read_select) : read_select;
        end
      end
    end

    // Select the count, pointers and output valid by ready
    always_ff @(posedge clk) begin
      skid_count <= next_count[lkp_req_ready[c]];
      write_select <= next_write[lkp_req_ready[c]];
      read_select <= next_read[lkp_req_ready[c]];
      out_valid <= next_valid[lkp_req_ready[c]];
    end

    // Load the output register. The clock gate opens whenever a request is at hand, and
    // ready selects between the new request and the held one.
    assign out_enable = lane_valid[c] || !skid_empty;

    ctp_clock_gate u_out_gate (
      .clk         (clk),
      .enable      (out_enable),
      .test_enable (scan_en),
      .gated_clk   (out_clk)
    );

    always_ff @(posedge out_clk) begin
      out_entry <= next_entry[lkp_req_ready[c]];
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
      !(push[lkp_req_ready[c]] && !pop[lkp_req_ready[c]] && (skid_count == COUNT_BITS'(SKID_ENTRIES))));

    // Check that a waiting skid entry means a waiting output, which the ready-low choice
    // relies on
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      !skid_empty |-> out_valid);

    // Check that the write pointer leads the read pointer by the count
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      write_select == ((skid_count == COUNT_BITS'(1)) ? advance(read_select)
                     : (skid_count == COUNT_BITS'(2)) ? advance(advance(read_select))
                     : read_select));

    // Check that a write lands in a free entry, or in the head as it moves out
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      (skid_load != '0) && (skid_count == COUNT_BITS'(SKID_ENTRIES)) |-> lkp_req_ready[c]);

    // Check that a request waiting for ready is held. Checks across cycles sample
    // the ports, because Verilator 5.046 gives every generate instance the first
    // one's copy of a local signal.
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      lkp_req_valid[c] && !lkp_req_ready[c]
      |=> lkp_req_valid[c]
          && $stable(lkp_req_tag[c*TAG_BITS +: TAG_BITS])
          && $stable(lkp_req_key[c*KEY_BITS +: KEY_BITS]));

  end

endmodule
