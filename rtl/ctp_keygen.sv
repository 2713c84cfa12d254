// Key generator
module ctp_keygen
  import ctp_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // beat stream from the ingress register
  input  logic                               in_valid,
  input  logic                               in_start,
  input  logic                               in_end,
  input  logic [3:0]                         in_bytes,
  input  logic [BEAT_BITS-1:0]               in_data,
  input  logic                               in_error,
  input  logic [SLOT_BITS-1:0]               in_slot,
  input  logic [NUM_SLOTS*SLOT_CFG_BITS-1:0] cfg_slots_q,
  output logic                               bank_free,

  // layers from the parser
  input  logic [3:0]                         beat_index,
  input  logic                               l3_present,
  input  logic                               l3_absent,
  input  logic [2:0]                         l3_base,
  input  logic                               l4_ready,
  input  logic                               l4_absent,
  input  logic [6:0]                         l4_delta,

  // errors from the checks
  input  logic                               error_valid,
  input  logic [SLOT_BITS-1:0]               error_slot,

  // lookup request
  output logic                               req_valid,
  output logic [SLOT_BITS-1:0]               req_slot,
  output logic [KEY_BITS-1:0]                req_key,
  input  logic                               req_grant,

  // lookup events to the tracker
  output logic                               issue_valid,
  output logic [SLOT_BITS-1:0]               issue_slot,
  output logic                               skip_valid,
  output logic [SLOT_BITS-1:0]               skip_slot,
  output logic                               granted_valid,
  output logic [SLOT_BITS-1:0]               granted_slot
);

  localparam int NUM_BANKS = 2;

  logic [NUM_SLOTS-1:0][15:0] field;
  logic [NUM_SLOTS-1:0]       write_high;
  logic [NUM_SLOTS-1:0]       write_low;
  logic [NUM_SLOTS-1:0]       complete;

  logic [NUM_BANKS-1:0][NUM_SLOTS-1:0][15:0] bank_q;
  logic [NUM_BANKS-1:0][NUM_SLOTS-1:0][15:0] bank_next;
  logic [NUM_BANKS-1:0][SLOT_BITS-1:0]       bank_slot_q;
  logic [NUM_BANKS-1:0]                      occupied_q;
  logic [NUM_BANKS-1:0]                      complete_q;
  logic [NUM_BANKS-1:0]                      error_q;
  logic                                      alloc_q;
  logic                                      head_q;
  logic                                      current_q;
  logic                                      key_done_q;
  logic                                      frame_open_q;
  logic                                      req_valid_q;
  logic                                      req_bank_q;
  logic                                      issue_q;
  logic                                      skip_q;
  logic [SLOT_BITS-1:0]                      skip_slot_q;
  logic                                      req_clk;

  logic                                      current;
  logic                                      cfg_load;
  logic                                      allocate;
  logic                                      key_done;
  logic [NUM_BANKS-1:0]                      ready;
  logic [NUM_BANKS-1:0]                      error_known;
  logic [NUM_BANKS-1:0][SLOT_BITS-1:0]       frame_slot;
  logic [NUM_BANKS-1:0]                      released;
  logic [NUM_BANKS-1:0]                      occupied_next;
  logic                                      skip;
  logic                                      load;
  logic                                      head_waiting;
  logic [KEY_BITS-1:0]                       key_next;
  logic [7:0]                                l4_base;
  logic [15:0]                               pair_fits;

  // Let the slots follow the configuration between frames and hold it from the
  // first beat. A frame then uses the set that was active one cycle before its
  // first beat, which keeps a configuration mux off the beat path.
  assign cfg_load = in_valid ? in_end : !frame_open_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      frame_open_q <= 1'b0;
    else if (in_valid)
      frame_open_q <= !in_end;
  end

  // Mark the bytes whose next byte is still in the frame, once for all slots
  always_comb begin
    for (int i = 0; i < 16; i++)
      pair_fits[i] = !in_end || 4'(i) < in_bytes - 4'd1;
  end

  // Place the L4 base once for all slots
  assign l4_base = (l3_base[2] ? 8'd22 : l3_base[1] ? 8'd18 : 8'd14) + {1'b0, l4_delta};

  // Instantiate the extractor slots
  for (genvar k = 0; k < NUM_SLOTS; k++) begin : g_slot
    ctp_extractor u_extractor (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .in_valid   (in_valid),
      .in_start   (in_start),
      .in_end     (in_end),
      .pair_fits  (pair_fits),
      .in_data    (in_data),
      .slot_cfg   (cfg_slots_q[k*SLOT_CFG_BITS +: SLOT_CFG_BITS]),
      .cfg_load   (cfg_load),
      .beat_index (beat_index),
      .l3_present (l3_present),
      .l3_absent  (l3_absent),
      .l3_base    (l3_base),
      .l4_ready   (l4_ready),
      .l4_absent  (l4_absent),
      .l4_base    (l4_base),
      .field      (field[k]),
      .write_high (write_high[k]),
      .write_low  (write_low[k]),
      .complete   (complete[k])
    );
  end

  // Take the next bank at a frame's first beat
  assign allocate = in_valid && in_start;
  assign current = allocate ? alloc_q : current_q;
  assign bank_free = !occupied_q[alloc_q];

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

  // The ingress takes a first beat only while a bank is free
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen)
      assert (!allocate || bank_free);
  end

  // Find the beat that completes the key
  assign key_done = in_valid && (&complete) && !(key_done_q && !in_start);

  // Capture keys in two banks that frames take in turn
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    logic                       bank_clk;
    logic                       writing;
    logic [NUM_SLOTS-1:0][15:0] stored_q;

    assign writing = in_valid && current == b;

    // Merge this beat's bytes, clearing the bank for a new frame
    always_comb begin
      for (int k = 0; k < NUM_SLOTS; k++) begin
        if (writing && write_high[k])
          bank_next[b][k][15:8] = field[k][15:8];
        else if (writing && in_start)
          bank_next[b][k][15:8] = 8'h00;
        else
          bank_next[b][k][15:8] = bank_q[b][k][15:8];
        if (writing && write_low[k])
          bank_next[b][k][7:0] = field[k][7:0];
        else if (writing && in_start)
          bank_next[b][k][7:0] = 8'h00;
        else
          bank_next[b][k][7:0] = bank_q[b][k][7:0];
      end
    end

    ctp_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (writing),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      stored_q <= bank_next[b];
    end

    assign bank_q[b] = stored_q;

    // Track the bank's frame
    assign frame_slot[b] = (allocate && alloc_q == b) ? in_slot : bank_slot_q[b];
    assign ready[b] = (occupied_q[b] && complete_q[b]) || (key_done && current == b);
    assign error_known[b] = error_q[b]
                         || (error_valid && occupied_q[b] && error_slot == bank_slot_q[b])
                         || (in_valid && current == b && in_error);
    assign released[b] = (skip && head_q == b) || (granted_valid && req_bank_q == b);
    assign occupied_next[b] = !released[b] && (occupied_q[b] || (allocate && alloc_q == b));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        occupied_q[b] <= 1'b0;
        complete_q[b] <= 1'b0;
        error_q[b] <= 1'b0;
      end else begin
        occupied_q[b] <= occupied_next[b];
        complete_q[b] <= occupied_next[b] && (complete_q[b] || (key_done && current == b));
        error_q[b] <= occupied_next[b] && error_known[b];
      end
    end

    always_ff @(posedge clk) begin
      if (allocate && alloc_q == b)
        bank_slot_q[b] <= in_slot;
    end

    // Check that a complete key stays unchanged until its bank is released
    always_ff @(posedge clk) begin
      if (rst_n && reset_seen)
        a_key_held: assert (!(occupied_q[b] && complete_q[b]) || bank_next[b] == bank_q[b]);
    end
  end

  // Move the oldest complete key on, or skip it after an error. A bank keeps
  // its key until the request has been granted, and the head can come back
  // to that bank after a skip, so a waiting bank is never skipped.
  assign head_waiting = req_valid_q && req_bank_q == head_q;
  assign skip = ready[head_q] && error_known[head_q] && !head_waiting;
  assign load = ready[head_q] && !error_known[head_q] && !req_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_q <= 1'b0;
      head_q <= 1'b0;
      current_q <= 1'b0;
      key_done_q <= 1'b0;
    end else begin
      alloc_q <= alloc_q ^ allocate;
      head_q <= head_q ^ (skip || load);
      current_q <= current;
      if (in_valid)
        key_done_q <= key_done || (key_done_q && !in_start);
    end
  end

  // Fold slots above the key width onto the low words
  always_comb begin
    key_next = '0;
    for (int k = 0; k < NUM_SLOTS; k++)
      key_next[16*(k % KEY_WORDS) +: 16] ^= bank_next[head_q][k];
  end

  // Load the request register
  ctp_clock_gate u_req_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (req_clk)
  );

  always_ff @(posedge req_clk) begin
    req_key <= key_next;
    req_slot <= frame_slot[head_q];
    req_bank_q <= head_q;
  end

  // Check that the arbiter grants only a request that is held, and that the
  // request's bank stays taken until the grant
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!req_grant || req_valid_q);
      a_bank_waits: assert (!req_valid_q || occupied_q[req_bank_q]);
    end
  end

  // Hold the request until its grant is seen
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid_q <= 1'b0;
      issue_q <= 1'b0;
      skip_q <= 1'b0;
    end else begin
      req_valid_q <= load || (req_valid_q && !req_grant);
      issue_q <= load;
      skip_q <= skip;
    end
  end

  // Take the head's slot every cycle, so the skip decision stays off the register's enable
  always_ff @(posedge clk) begin
    skip_slot_q <= frame_slot[head_q];
  end

  assign req_valid = req_valid_q;
  assign issue_valid = issue_q;
  assign issue_slot = req_slot;
  assign skip_valid = skip_q;
  assign skip_slot = skip_slot_q;
  assign granted_valid = req_valid_q && req_grant;
  assign granted_slot = req_slot;

endmodule
