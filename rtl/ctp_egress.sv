// Frame egress
module ctp_egress
  import ctp_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          scan_en,

  // tracker
  input  logic                                          head_valid,
  input  logic [SLOT_BITS-1:0]                          head_slot,
  input  logic                                          start_now,
  input  logic                                          drop_now,
  input  logic                                          arriving_open,
  input  logic [SLOT_BITS-1:0]                          frame_slot,
  input  logic [TRACKER_SLOTS-1:0][BUFFER_ADDR_BITS:0]  entry_tail,
  input  logic [TRACKER_SLOTS-1:0][3:0]                 entry_last_bytes,
  input  logic [TRACKER_SLOTS-1:0]                      entry_ovf,
  input  logic [TRACKER_SLOTS-1:0]                      entry_final,
  input  logic [TRACKER_SLOTS-1:0]                      entry_error,
  input  logic [DESC_BITS-1:0]                          head_desc,
  output logic                                          cur_active,
  output logic                                          cur_busy,
  output logic [SLOT_BITS-1:0]                          cur_slot,
  output logic                                          prefetch_ok,

  // holding buffer
  input  logic [BUFFER_ADDR_BITS:0]                     write_ptr,
  output logic                                          read_enable,
  output logic [BUFFER_ADDR_BITS:0]                     read_ptr,
  input  logic [BEAT_BITS-1:0]                          read_data,

  // final check result
  input  logic                                          final_valid,
  input  logic [SLOT_BITS-1:0]                          final_slot,
  input  logic [31:0]                                   final_fcs,

  // frame stream to the fabric
  output logic                                          tx_valid,
  output logic                                          tx_start,
  output logic                                          tx_end,
  output logic                                          tx_error,
  output logic [3:0]                                    tx_bytes,
  output logic [BEAT_BITS-1:0]                          tx_data,
  output logic [DESC_BITS-1:0]                          tx_desc,

  // counter events
  output logic                                          frame_out_event,
  output logic                                          stomp_event
);

  localparam int PTR_BITS = BUFFER_ADDR_BITS + 1;

  logic [SLOT_BITS-1:0]  read_slot;
  logic                  read_open;
  logic [PTR_BITS-1:0]   read_tail;
  logic [PTR_BITS-1:0]   cur_tail;
  logic [PTR_BITS-1:0]   head_tail;
  logic                  read_at_tail;
  logic                  read_one_before_tail;
  logic                  cur_open;
  logic                  head_open;
  logic                  cur_ready;
  logic                  head_ready;
  logic                  beat_stored;
  logic                  read_for_head;
  logic [PTR_BITS-1:0]   read_ptr_plus_one;
  logic [PTR_BITS-1:0]   read_ptr_plus_two;
  logic                  out_ready;
  logic [PTR_BITS-1:0]   skip_ptr;
  logic                  skip_pending;
  logic                  skip_open;
  logic                  beats_after_read;
  logic                  beats_left;

  logic                  out_valid;
  logic                  out_first;
  logic [SLOT_BITS-1:0]  out_slot;
  logic [PTR_BITS-1:0]   out_next;
  logic                  out_open;
  logic [PTR_BITS-1:0]   out_tail;
  logic [3:0]            out_bytes;
  logic                  out_ovf;
  logic                  out_last;
  logic                  out_second_last;
  logic                  short_end;
  logic                  needs_final;
  logic                  hold_ok;
  logic                  out_send;
  logic                  stomp;
  logic [4:0]            end_bytes;
  logic [15:0]           fcs_mask;

  logic                  fcs_capture;
  logic                  fcs_clk;
  logic [31:0]           fcs_word;
  logic [31:0]           fcs_rotated;
  logic [1:0]            fcs_lanes;
  logic [31:0]           fcs_stomp;

  logic                  send_valid;
  logic                  send_start;
  logic                  send_end;
  logic                  send_error;
  logic [3:0]            send_bytes;
  logic                  send_stomp_last;
  logic                  send_stomp_before;
  logic [3:0]            send_fcs_bytes;
  logic [BEAT_BITS-1:0]  send_data;
  logic [BEAT_BITS-1:0]  stomped_data;

  // Read for the started frame, else prefetch the head's first beat.
  // Frames lie in the buffer in order, so any stored beat at the read pointer is the next one
  // of that frame. A head without stored beats has overflowed, so the beat that is then read
  // for it is discarded when the head is dropped.
  assign read_slot = cur_active ? cur_slot : head_slot;
  assign cur_open = arriving_open && frame_slot == cur_slot;
  assign head_open = arriving_open && frame_slot == head_slot;
  assign read_open = cur_active ? cur_open : head_open;
  assign read_tail = cur_active ? cur_tail : head_tail;
  assign beat_stored = read_ptr != write_ptr;
  assign read_for_head = !cur_active && head_valid && (!(out_valid && out_first) || start_now);
  assign read_enable = (cur_active || read_for_head) && beat_stored && !skip_pending && (!out_valid || out_send);
  assign read_ptr_plus_one = read_ptr + 1'b1;
  assign read_ptr_plus_two = read_ptr + PTR_BITS'(2);

  // Look up both candidate frames and compare before choosing, which keeps the choice
  // off the front of the lookup
  assign cur_tail = entry_tail[cur_slot];
  assign head_tail = entry_tail[head_slot];
  assign read_at_tail = cur_active ? read_ptr == cur_tail : read_ptr == head_tail;
  assign read_one_before_tail = cur_active ? read_ptr_plus_one == cur_tail : read_ptr_plus_one == head_tail;

  // Skip the beats of a dropped head a cycle after the drop, and stop at the write pointer
  // if the head is still arriving. Reads wait for the skip, and a first beat read in the cycle
  // of the drop is discarded, which keeps the head decision off the read path.
  always_ff @(posedge clk) begin
    skip_open <= read_open;
    skip_ptr <= read_tail;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip_pending <= 1'b0;
      read_ptr <= '0;
    end else begin
      skip_pending <= drop_now;
      if (skip_pending) begin
        read_ptr <= skip_open ? write_ptr : skip_ptr;
      end else if (read_enable) begin
        read_ptr <= read_ptr_plus_one;
      end
    end
  end

  // Track the beat in the macro output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= read_enable || (out_valid && !out_send && !((drop_now || skip_pending) && out_first));
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      out_first <= !cur_active && !start_now;
      out_slot <= read_slot;
      out_next <= read_ptr_plus_one;
    end
  end

  // Place the beat in its frame. The last beat holds FCS bytes,
  // and the one before it too when the last has fewer than four bytes.
  assign out_open = arriving_open && frame_slot == out_slot;
  assign out_tail = entry_tail[out_slot];
  assign out_bytes = entry_last_bytes[out_slot];
  assign out_ovf = entry_ovf[out_slot];
  assign out_last = !out_open && out_next == out_tail;
  assign out_second_last = !out_open && out_next + 1'b1 == out_tail;
  assign short_end = out_bytes != 4'd0 && out_bytes < 4'd4;

  // Hold a beat that may carry FCS bytes until the checks are final.
  // The newest beat of an open frame may be the one before a short last beat.
  assign needs_final = (out_open && out_next == write_ptr)
                    || out_last
                    || (out_second_last && short_end && !out_ovf);
  assign hold_ok = entry_final[out_slot] || !needs_final;

  // Judge each beat as it is read, and again each cycle while it waits in the macro output,
  // so that no send waits on the lookup of its frame in the same cycle
  function automatic logic ready_at_read(
    input logic                open,
    input logic [PTR_BITS-1:0] next_ptr,
    input logic [PTR_BITS-1:0] after_next_ptr,
    input logic [PTR_BITS-1:0] stored_end,
    input logic [PTR_BITS-1:0] tail,
    input logic [3:0]          last_bytes,
    input logic                ovf,
    input logic                checks_final
  );
    logic short_last;
    short_last = last_bytes != 4'd0 && last_bytes < 4'd4 && !ovf;
    ready_at_read = checks_final
                 || (open ? next_ptr != stored_end : next_ptr != tail && !(after_next_ptr == tail && short_last));
  endfunction

  assign cur_ready = ready_at_read(cur_open, read_ptr_plus_one, read_ptr_plus_two, write_ptr, cur_tail,
                                   entry_last_bytes[cur_slot], entry_ovf[cur_slot], entry_final[cur_slot]);
  assign head_ready = ready_at_read(head_open, read_ptr_plus_one, read_ptr_plus_two, write_ptr, head_tail,
                                    entry_last_bytes[head_slot], entry_ovf[head_slot], entry_final[head_slot]);

  always_ff @(posedge clk) begin
    if (read_enable) begin
      out_ready <= cur_active ? cur_ready : head_ready;
    end else begin
      out_ready <= hold_ok;
    end
  end

  assign out_send = out_valid && (out_first ? start_now : out_ready);

  // Start only from a judged first beat, and never from one that a skip discards
  assign prefetch_ok = out_valid && out_first && out_ready && !skip_pending;

  // Stomp the FCS of a started frame that failed its checks
  assign stomp = entry_error[out_slot] && !out_ovf;

  // Follow the started frame until its last beat is read and sent
  assign beats_left = read_open || !read_at_tail;
  assign beats_after_read = read_open || !read_one_before_tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_active <= 1'b0;
      cur_busy <= 1'b0;
      cur_slot <= '0;
    end else begin
      cur_active <= (cur_active || start_now) && (read_enable ? beats_after_read : beats_left);
      if (start_now) begin
        cur_busy <= !out_last;
        cur_slot <= head_slot;
      end else if (out_send && out_last) begin
        cur_busy <= 1'b0;
      end
    end
  end

  // Keep the correct FCS of the started frame for the stomp
  assign fcs_capture = final_valid && final_slot == (start_now ? head_slot : cur_slot);

  ctp_clock_gate u_fcs_gate (
    .clk         (clk),
    .enable      (fcs_capture),
    .test_enable (scan_en),
    .gated_clk   (fcs_clk)
  );

  always_ff @(posedge fcs_clk) begin
    fcs_word <= final_fcs;
  end

  // Invert it and turn it to the byte lanes of the frame's end a cycle later, which is
  // in time because a beat with FCS bytes is sent no earlier than the cycle after the
  // checks are final. Byte p of a beat holds FCS byte (p - last bytes) mod 4.
  assign fcs_lanes = entry_last_bytes[cur_slot][1:0];

  always_comb begin
    case (fcs_lanes)
      2'd0: fcs_rotated = fcs_word;
      2'd1: fcs_rotated = {fcs_word[23:0], fcs_word[31:24]};
      2'd2: fcs_rotated = {fcs_word[15:0], fcs_word[31:16]};
      default: fcs_rotated = {fcs_word[7:0], fcs_word[31:8]};
    endcase
  end

  always_ff @(posedge clk) begin
    fcs_stomp <= ~fcs_rotated;
  end

  // Register the beat that leaves the macro output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_valid <= 1'b0;
      send_start <= 1'b0;
      send_end <= 1'b0;
      send_error <= 1'b0;
      send_bytes <= '0;
      send_stomp_last <= 1'b0;
      send_stomp_before <= 1'b0;
    end else begin
      send_valid <= out_send;
      send_start <= out_send && out_first;
      send_end <= out_send && out_last;
      send_error <= out_send && out_last && (out_ovf || entry_error[out_slot]);
      send_bytes <= (out_send && out_last && !out_ovf) ? out_bytes : 4'd0;
      send_stomp_last <= out_send && stomp && out_last;
      send_stomp_before <= out_send && stomp && out_second_last && short_end;
    end
  end

  always_ff @(posedge clk) begin
    send_fcs_bytes <= out_bytes;
    send_data <= read_data;
  end

  // Find the FCS bytes of the beat to stomp
  assign end_bytes = {send_fcs_bytes == 4'd0, send_fcs_bytes};

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      fcs_mask[p] = (send_stomp_last && 5'(p) < end_bytes && 5'(p + 4) >= end_bytes)
                 || (send_stomp_before && 5'(p) >= 5'(send_fcs_bytes) + 5'd12);
    end
  end

  // Replace the FCS bytes by the inverse of the correct FCS
  always_comb begin
    for (int p = 0; p < 16; p++) begin
      stomped_data[8*p +: 8] = fcs_mask[p] ? fcs_stomp[8*(p%4) +: 8] : send_data[8*p +: 8];
    end
  end

  // Drive the output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
      tx_start <= 1'b0;
      tx_end <= 1'b0;
      tx_error <= 1'b0;
      tx_bytes <= '0;
    end else begin
      tx_valid <= send_valid;
      tx_start <= send_start;
      tx_end <= send_end;
      tx_error <= send_error;
      tx_bytes <= send_bytes;
    end
  end

  // Take the descriptor, which the verdict store read out in the cycle of the decision
  always_ff @(posedge clk) begin
    tx_data <= stomped_data;
    tx_desc <= head_desc;
  end

  assign frame_out_event = send_end;
  assign stomp_event = send_error;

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

  // Check the frame stream
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      a_start_after_end: assert (!start_now || !cur_busy);
      a_last_beat_held: assert (!cur_busy || cur_active || (out_valid && !out_first));
      a_prefetch_is_head: assert (!prefetch_ok || (out_valid && out_first && !cur_active));
    end
  end

endmodule
