// Frame tracker
module ctp_tracker
  import ctp_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          scan_en,

  // beat stream
  input  logic                                          in_valid,
  input  logic                                          in_start,
  input  logic                                          in_end,
  input  logic [3:0]                                    in_bytes,
  input  logic [SLOT_BITS-1:0]                          in_slot,
  input  logic [SLOT_BITS-1:0]                          frame_slot,
  output logic                                          slot_free,
  output logic [SLOT_BITS-1:0]                          alloc_slot,

  // holding buffer
  input  logic [BUFFER_ADDR_BITS:0]                     write_ptr,
  input  logic                                          buffer_full,
  output logic                                          write_valid,

  // lookup progress
  input  logic                                          issue_valid,
  input  logic [SLOT_BITS-1:0]                          issue_slot,
  input  logic                                          skip_valid,
  input  logic [SLOT_BITS-1:0]                          skip_slot,
  input  logic                                          granted_valid,
  input  logic [SLOT_BITS-1:0]                          granted_slot,

  // checks
  input  logic                                          error_valid,
  input  logic [SLOT_BITS-1:0]                          error_slot,
  input  logic                                          final_valid,
  input  logic [SLOT_BITS-1:0]                          final_slot,

  // responses on the two broadcast buses
  input  logic [NUM_CHANNELS-1:0]                       rsp_valid,
  input  logic [NUM_CHANNELS*SLOT_BITS-1:0]             rsp_slot,
  input  logic [NUM_CHANNELS*VERDICT_BITS-1:0]          rsp_verdict,

  // cancel handshake
  input  logic                                          cancel_done,
  output logic                                          cancel_valid,
  output logic [SLOT_BITS-1:0]                          cancel_slot,

  // egress
  input  logic                                          cur_active,
  input  logic                                          cur_busy,
  input  logic [SLOT_BITS-1:0]                          cur_slot,
  input  logic                                          prefetch_ok,
  output logic                                          head_valid,
  output logic [SLOT_BITS-1:0]                          head_slot,
  output logic                                          start_now,
  output logic                                          drop_now,
  output logic                                          arriving_open,
  output logic [TRACKER_SLOTS-1:0][BUFFER_ADDR_BITS:0]  entry_tail,
  output logic [TRACKER_SLOTS-1:0][3:0]                 entry_last_bytes,
  output logic [TRACKER_SLOTS-1:0]                      entry_ovf,
  output logic [TRACKER_SLOTS-1:0]                      entry_final,
  output logic [TRACKER_SLOTS-1:0]                      entry_error,
  output logic [DESC_BITS-1:0]                          head_desc,

  // counter events
  output logic                                          drop_error_event,
  output logic                                          drop_verdict_event,
  output logic                                          drop_resource_event,
  output logic                                          cancel_event
);

  localparam int PTR_BITS = SLOT_BITS + 1;

  logic [PTR_BITS-1:0]           alloc_ptr;
  logic [PTR_BITS-1:0]           release_ptr;
  logic [PTR_BITS-1:0]           retire_ptr;
  logic [SLOT_BITS-1:0]          retire_slot;
  logic                          retire_ready;
  logic                          retire_now;

  logic [TRACKER_SLOTS-1:0]      entry_valid;
  logic [TRACKER_SLOTS-1:0]      entry_issued;
  logic [TRACKER_SLOTS-1:0]      entry_skipped;
  logic [TRACKER_SLOTS-1:0]      entry_granted;
  logic [TRACKER_SLOTS-1:0]      entry_rsp_in;
  logic [TRACKER_SLOTS-1:0]      entry_drop;
  logic [TRACKER_SLOTS-1:0]      entry_cancel_sent;

  logic [TRACKER_SLOTS-1:0]      beat_hit;
  logic [TRACKER_SLOTS-1:0]      alloc_hit;
  logic [TRACKER_SLOTS-1:0]      end_hit;
  logic [TRACKER_SLOTS-1:0]      ovf_hit;
  logic [TRACKER_SLOTS-1:0]      issue_hit;
  logic [TRACKER_SLOTS-1:0]      skip_hit;
  logic [TRACKER_SLOTS-1:0]      granted_hit;
  logic [TRACKER_SLOTS-1:0]      error_hit;
  logic [TRACKER_SLOTS-1:0]      final_hit;
  logic [TRACKER_SLOTS-1:0]      rsp_hit;
  logic [TRACKER_SLOTS-1:0]      cancel_done_hit;
  logic [TRACKER_SLOTS-1:0]      retire_hit;

  logic                          stored;
  logic                          overflow;
  logic                          truncate;
  logic [BUFFER_ADDR_BITS:0]     next_write_ptr;

  logic [NUM_CHANNELS-1:0]       rsp_valid_q;
  logic [NUM_CHANNELS*SLOT_BITS-1:0]    rsp_slot_q;
  logic [NUM_CHANNELS*VERDICT_BITS-1:0] rsp_verdict_q;
  logic                          rsp_any;
  logic [SLOT_BITS-1:0]          rsp_pick_slot;
  logic [VERDICT_BITS-1:0]       rsp_pick_verdict;
  logic                          rsp_accept;

  logic                          head_open;
  logic [TRACKER_SLOTS-1:0]      entry_failed;
  logic [TRACKER_SLOTS-1:0]      entry_can_start;
  logic [TRACKER_SLOTS-1:0]      entry_can_drop;
  logic [TRACKER_SLOTS-1:0]      entry_settled;
  logic                          want_start;
  logic                          want_drop;
  logic [VERDICT_BITS-1:0]       verdict_read_data;

  logic [TRACKER_SLOTS-1:0]      cancel_need;
  logic [SLOT_BITS-1:0]          cancel_pick;
  logic                          cancel_raise;

  // Decode the slot of every event
  assign beat_hit = {TRACKER_SLOTS{in_valid}} & (TRACKER_SLOTS'(1) << in_slot);
  assign alloc_hit = beat_hit & {TRACKER_SLOTS{in_start}};
  assign end_hit = beat_hit & {TRACKER_SLOTS{in_end && stored}};
  assign ovf_hit = beat_hit & {TRACKER_SLOTS{overflow}};
  assign issue_hit = {TRACKER_SLOTS{issue_valid}} & (TRACKER_SLOTS'(1) << issue_slot);
  assign skip_hit = {TRACKER_SLOTS{skip_valid}} & (TRACKER_SLOTS'(1) << skip_slot);
  assign granted_hit = {TRACKER_SLOTS{granted_valid}} & (TRACKER_SLOTS'(1) << granted_slot);
  assign error_hit = {TRACKER_SLOTS{error_valid}} & (TRACKER_SLOTS'(1) << error_slot);
  assign final_hit = {TRACKER_SLOTS{final_valid}} & (TRACKER_SLOTS'(1) << final_slot);
  assign rsp_hit = {TRACKER_SLOTS{rsp_accept}} & (TRACKER_SLOTS'(1) << rsp_pick_slot);
  assign cancel_done_hit = {TRACKER_SLOTS{cancel_event}} & (TRACKER_SLOTS'(1) << cancel_slot);
  assign retire_hit = {TRACKER_SLOTS{retire_now}} & (TRACKER_SLOTS'(1) << retire_slot);

  // Allocate slots in frame order
  assign alloc_slot = alloc_ptr[SLOT_BITS-1:0];
  assign slot_free = alloc_ptr != {~retire_ptr[SLOT_BITS], retire_ptr[SLOT_BITS-1:0]};

  // Store the beats of the open frame until it ends, overflows or is dropped
  assign write_valid = in_valid && (in_start || arriving_open);
  assign stored = write_valid && !buffer_full;
  assign overflow = write_valid && buffer_full;
  assign next_write_ptr = write_ptr + (BUFFER_ADDR_BITS+1)'(stored);

  // Decide between overflow and start here alone. A frame that starts in the cycle of its
  // overflow is truncated, and an open frame that has started is the one the egress reads.
  assign truncate = (cur_active && cur_slot == in_slot) || (start_now && head_slot == in_slot);
  assign drop_resource_event = overflow && !truncate && !(drop_now && head_slot == in_slot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arriving_open <= 1'b0;
    end else if (drop_now && head_open) begin
      arriving_open <= 1'b0;
    end else if (write_valid) begin
      arriving_open <= !in_end && !buffer_full;
    end
  end

  // Register the responses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q <= '0;
    end else begin
      rsp_valid_q <= rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp_slot_q <= rsp_slot;
    rsp_verdict_q <= rsp_verdict;
  end

  // Take the response of either bus, since at most one is valid for a port
  always_comb begin
    rsp_pick_slot = '0;
    rsp_pick_verdict = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      rsp_pick_slot |= rsp_slot_q[c*SLOT_BITS +: SLOT_BITS] & {SLOT_BITS{rsp_valid_q[c]}};
      rsp_pick_verdict |= rsp_verdict_q[c*VERDICT_BITS +: VERDICT_BITS] & {VERDICT_BITS{rsp_valid_q[c]}};
    end
  end

  // Discard a response whose slot has no request outstanding
  assign rsp_any = |rsp_valid_q;
  assign rsp_accept = rsp_any && entry_valid[rsp_pick_slot] && entry_issued[rsp_pick_slot] && !entry_rsp_in[rsp_pick_slot];

  // Keep the entries, one clock gate per entry
  for (genvar e = 0; e < TRACKER_SLOTS; e++) begin : g_entry
    logic                      touch;
    logic                      entry_clk;
    logic                      issued;
    logic                      skipped;
    logic                      granted;
    logic                      rsp_in;
    logic                      drop;
    logic                      error;
    logic                      final_seen;
    logic                      ovf;
    logic                      cancel_sent;
    logic [BUFFER_ADDR_BITS:0] tail;
    logic [3:0]                last_bytes;

    assign touch = beat_hit[e] || issue_hit[e] || skip_hit[e] || granted_hit[e] || error_hit[e]
                || final_hit[e] || rsp_hit[e] || cancel_done_hit[e];

    ctp_clock_gate u_gate (
      .clk         (clk),
      .enable      (touch),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    // Clear the status at the first beat, then collect it
    always_ff @(posedge entry_clk) begin
      issued <= (issued && !alloc_hit[e]) || issue_hit[e];
      skipped <= (skipped && !alloc_hit[e]) || skip_hit[e];
      granted <= (granted && !alloc_hit[e]) || granted_hit[e];
      rsp_in <= (rsp_in && !alloc_hit[e]) || rsp_hit[e];
      error <= (error && !alloc_hit[e]) || error_hit[e];
      final_seen <= (final_seen && !alloc_hit[e]) || final_hit[e];
      ovf <= (ovf && !alloc_hit[e]) || ovf_hit[e];
      cancel_sent <= (cancel_sent && !alloc_hit[e]) || cancel_done_hit[e];
    end

    // Record where the stored beats end
    always_ff @(posedge entry_clk) begin
      if (ovf_hit[e]) begin
        tail <= write_ptr;
      end else if (end_hit[e]) begin
        tail <= next_write_ptr;
      end
      if (end_hit[e]) begin
        last_bytes <= in_bytes;
      end
      if (rsp_hit[e]) begin
        drop <= rsp_pick_verdict[VERDICT_BITS-1];
      end
    end

    assign entry_issued[e] = issued;
    assign entry_skipped[e] = skipped;
    assign entry_granted[e] = granted;
    assign entry_rsp_in[e] = rsp_in;
    assign entry_drop[e] = drop;
    assign entry_error[e] = error;
    assign entry_final[e] = final_seen;
    assign entry_ovf[e] = ovf;
    assign entry_cancel_sent[e] = cancel_sent;
    assign entry_tail[e] = tail;
    assign entry_last_bytes[e] = last_bytes;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid | alloc_hit) & ~retire_hit;
    end
  end

  // Store the verdicts and read the head's
  ctp_sram_32x46 u_verdicts (
    .clk          (clk),
    .write_enable (rsp_accept),
    .write_addr   (rsp_pick_slot),
    .write_data   (rsp_pick_verdict),
    .read_enable  (head_valid && entry_rsp_in[head_slot]),
    .read_addr    (head_slot),
    .read_data    (verdict_read_data)
  );

  assign head_desc = verdict_read_data[DESC_BITS-1:0];

  // Decide the head frame
  assign head_valid = release_ptr != alloc_ptr;
  assign head_slot = release_ptr[SLOT_BITS-1:0];
  assign head_open = arriving_open && frame_slot == head_slot;
  assign entry_failed = entry_error | entry_skipped | entry_ovf;
  assign entry_can_start = entry_rsp_in & ~entry_drop & ~entry_failed;
  assign entry_can_drop = entry_failed | (entry_rsp_in & entry_drop);
  assign want_start = head_valid && entry_can_start[head_slot];
  assign want_drop = head_valid && entry_can_drop[head_slot];
  assign start_now = want_start && prefetch_ok;
  assign drop_now = want_drop && !cur_active;

  // Count a drop once, as an overflow was counted when it happened
  assign drop_error_event = drop_now && !entry_ovf[head_slot] && entry_failed[head_slot];
  assign drop_verdict_event = drop_now && !entry_failed[head_slot];

  // Retire in order once nothing more can arrive for the slot. The check is registered and
  // holds once true, so a slot retires the cycle after it, and at most every other cycle.
  assign retire_slot = retire_ptr[SLOT_BITS-1:0];
  assign entry_settled = entry_final & (entry_issued | entry_skipped) & (entry_rsp_in | ~entry_issued);
  assign retire_ready = retire_ptr != release_ptr
                     && entry_settled[retire_slot]
                     && !(cur_busy && cur_slot == retire_slot)
                     && !(cancel_valid && cancel_slot == retire_slot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_now <= 1'b0;
    end else begin
      retire_now <= retire_ready && !retire_now;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ptr <= '0;
      release_ptr <= '0;
      retire_ptr <= '0;
    end else begin
      if (in_valid && in_start) begin
        alloc_ptr <= alloc_ptr + 1'b1;
      end
      if (start_now || drop_now) begin
        release_ptr <= release_ptr + 1'b1;
      end
      if (retire_now) begin
        retire_ptr <= retire_ptr + 1'b1;
      end
    end
  end

  // Cancel a granted request whose frame failed before its response
  assign cancel_need = entry_valid & entry_issued & entry_granted & (entry_error | entry_ovf)
                     & ~entry_rsp_in & ~entry_cancel_sent;

  always_comb begin
    cancel_pick = '0;
    for (int e = TRACKER_SLOTS - 1; e >= 0; e--) begin
      if (cancel_need[e]) begin
        cancel_pick = SLOT_BITS'(e);
      end
    end
  end

  // Hold a cancel until it has left, then keep valid low for a cycle
  assign cancel_raise = !cancel_valid && !cancel_done && |cancel_need;
  assign cancel_event = cancel_valid && cancel_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cancel_valid <= 1'b0;
      cancel_slot <= '0;
    end else if (cancel_raise) begin
      cancel_valid <= 1'b1;
      cancel_slot <= cancel_pick;
    end else if (cancel_event) begin
      cancel_valid <= 1'b0;
    end
  end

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

  // Check the lookup protocol
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      a_slot_free: assert (!(in_valid && in_start) || !entry_valid[in_slot]);
      a_one_request: assert (!issue_valid || (entry_valid[issue_slot] && !entry_issued[issue_slot] && !entry_skipped[issue_slot]));
      a_one_skip: assert (!skip_valid || (entry_valid[skip_slot] && !entry_issued[skip_slot] && !entry_skipped[skip_slot]));
      a_grant_issued: assert (!granted_valid || (entry_issued[granted_slot] && !entry_granted[granted_slot]));
      a_cancel_granted: assert (!cancel_raise || entry_granted[cancel_pick]);
      a_error_before_final: assert (!error_valid || !entry_final[error_slot]);
      a_one_final: assert (!final_valid || (entry_valid[final_slot] && !entry_final[final_slot]));
      a_retire_valid: assert (!retire_now || entry_valid[retire_slot]);
      a_one_response_bus: assert ((rsp_valid_q & (rsp_valid_q - 1'b1)) == '0);
    end
  end

endmodule
