// Length checks and error merge
module ctp_length_check
  import ctp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // maximum length, sampled at a frame's first beat
  input  logic                 in_valid,
  input  logic                 in_start,
  input  logic [LEN_BITS-1:0]  cfg_max_len_q,

  // check stream and frame headers from the parser
  input  logic                 chk_valid,
  input  logic                 chk_start,
  input  logic                 chk_end,
  input  logic [3:0]           chk_bytes,
  input  logic                 chk_error,
  input  logic [SLOT_BITS-1:0] chk_slot,
  input  logic                 frame_ipv4,
  input  logic                 frame_ipv6,
  input  logic [3:0]           frame_ihl,
  input  logic [4:0]           frame_l3_base,
  input  logic [15:0]          frame_ip_length,

  // results of the other checks
  input  logic                 fcs_bad,
  input  logic [31:0]          fcs,
  input  logic                 header_bad,
  input  logic                 header_early_due,
  input  logic                 header_early_valid,
  input  logic [SLOT_BITS-1:0] header_early_slot,

  // merged outcome
  output logic                 error_valid,
  output logic [SLOT_BITS-1:0] error_slot,
  output logic                 final_valid,
  output logic [SLOT_BITS-1:0] final_slot,
  output logic [31:0]          final_fcs
);

  localparam int BEAT_COUNT_BITS = 11;
  localparam int FRAME_LEN_BITS = 16;
  localparam int IP_LEN_BITS = 17;

  logic [LEN_BITS-1:0]        max_len_q;
  logic                       max_clk;
  logic [BEAT_COUNT_BITS-1:0] beats_q;
  logic                       flagged_q;

  logic [BEAT_COUNT_BITS-1:0] beats_before;
  logic [FRAME_LEN_BITS-1:0]  length_before;
  logic [FRAME_LEN_BITS-1:0]  frame_length;
  logic [6:0]                 ip_offset;
  logic [6:0]                 ip_offset_q;
  logic                       count_clk;
  logic                       end_clk;
  logic                       final_clk;
  logic                       over_early;
  logic                       early_error;
  logic                       flagged;
  logic                       ip_header_short;

  logic                       end_q;
  logic [SLOT_BITS-1:0]       slot_q;
  logic [FRAME_LEN_BITS-1:0]  length_q;
  logic [LEN_BITS-1:0]        limit_q;
  logic                       ip_q;
  logic [IP_LEN_BITS-1:0]     ip_end_q;
  logic                       flagged_end_q;

  logic                       result_q;
  logic [SLOT_BITS-1:0]       result_slot_q;
  logic                       frame_bad_q;

  logic                       final_error;
  logic                       late_due;
  logic                       late_error;
  logic                       error_valid_q;
  logic [SLOT_BITS-1:0]       error_slot_q;
  logic                       final_valid_q;
  logic [SLOT_BITS-1:0]       final_slot_q;
  logic [31:0]                final_fcs_q;

  // Sample the maximum length with the first beat
  ctp_clock_gate u_max_gate (
    .clk         (clk),
    .enable      (in_valid && in_start),
    .test_enable (scan_en),
    .gated_clk   (max_clk)
  );

  always_ff @(posedge max_clk) begin
    max_len_q <= cfg_max_len_q;
  end

  // Count the frame's bytes
  assign beats_before = chk_start ? '0 : beats_q;
  assign length_before = {1'b0, beats_before, 4'b0000};
  assign frame_length = length_before + (chk_bytes == 4'd0 ? 16'd16 : {12'h000, chk_bytes});

  // Place the end of the IP packet, FCS included, ahead of the compare. The offset
  // is taken a beat before the length field. Both are final after beat 1, and a
  // frame that ends before beat 2 is a runt.
  assign ip_offset = {2'b00, frame_l3_base} + (frame_ipv4 ? 7'd4 : 7'd44);

  ctp_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (chk_valid),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    beats_q <= &beats_before ? beats_before : beats_before + 1'b1;
    ip_offset_q <= ip_offset;
    ip_end_q <= IP_LEN_BITS'(frame_ip_length) + IP_LEN_BITS'(ip_offset_q);
  end

  // A beat before the end that reaches the maximum makes the frame too long
  assign over_early = !chk_end && length_before + 16'd16 >= {2'b00, max_len_q};
  assign early_error = chk_valid && (chk_error || over_early || (frame_ipv4 && frame_ihl < 4'd5));
  assign flagged = early_error || (flagged_q && !chk_start);

  always_ff @(posedge clk) begin
    if (!rst_n)
      flagged_q <= 1'b0;
    else if (chk_valid)
      flagged_q <= flagged;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      end_q <= 1'b0;
    else
      end_q <= chk_valid && chk_end;
  end

  // An IPv4 total length below the header length that the IHL gives fails the IP
  // length check (RFC 1812, section 5.2.2). The frame fields are the ending frame's
  // only up to its end beat, so the condition joins the frame's flags with that beat.
  assign ip_header_short = frame_ipv4 && frame_ip_length < {10'd0, frame_ihl, 2'b00};

  // Take the frame's figures with its end beat
  ctp_clock_gate u_end_gate (
    .clk         (clk),
    .enable      (chk_valid && chk_end),
    .test_enable (scan_en),
    .gated_clk   (end_clk)
  );

  always_ff @(posedge end_clk) begin
    slot_q <= chk_slot;
    length_q <= frame_length;
    limit_q <= max_len_q;
    ip_q <= frame_ipv4 || frame_ipv6;
    flagged_end_q <= flagged || ip_header_short;
  end

  // Compare the lengths
  always_ff @(posedge clk) begin
    if (!rst_n)
      result_q <= 1'b0;
    else
      result_q <= end_q;
  end

  always_ff @(posedge clk) begin
    if (end_q) begin
      result_slot_q <= slot_q;
      frame_bad_q <= flagged_end_q
                   || length_q < 16'd64
                   || length_q > {2'b00, limit_q}
                   || (ip_q && ip_end_q > {1'b0, length_q})
                   || (ip_q && length_q > 16'd64 && ip_end_q < {1'b0, length_q});
    end
  end

  // Merge the checks. The beat two cycles behind the check stream reports first,
  // and an early error of a newer frame in the same cycle is dropped.
  assign final_error = frame_bad_q || fcs_bad || header_bad;
  assign late_due = result_q || header_early_due;
  assign late_error = (result_q && final_error) || header_early_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid_q <= 1'b0;
      final_valid_q <= 1'b0;
    end else begin
      error_valid_q <= late_error || (!late_due && early_error && !(flagged_q && !chk_start));
      final_valid_q <= result_q;
    end
  end

  always_ff @(posedge clk) begin
    if (late_due)
      error_slot_q <= result_q ? result_slot_q : header_early_slot;
    else
      error_slot_q <= chk_slot;
  end

  ctp_clock_gate u_final_gate (
    .clk         (clk),
    .enable      (result_q),
    .test_enable (scan_en),
    .gated_clk   (final_clk)
  );

  always_ff @(posedge final_clk) begin
    final_slot_q <= result_slot_q;
    final_fcs_q <= fcs;
  end

  assign error_valid = error_valid_q;
  assign error_slot = error_slot_q;
  assign final_valid = final_valid_q;
  assign final_slot = final_slot_q;
  assign final_fcs = final_fcs_q;

endmodule
