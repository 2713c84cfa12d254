// IPv4 header check
module ctp_ipv4_csum
  import ctp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // check stream and frame headers from the parser
  input  logic                 chk_valid,
  input  logic                 chk_start,
  input  logic                 chk_end,
  input  logic [3:0]           chk_bytes,
  input  logic [BEAT_BITS-1:0] chk_data,
  input  logic [SLOT_BITS-1:0] chk_slot,
  input  logic [3:0]           chk_index,
  input  logic                 frame_ipv4,
  input  logic [4:0]           frame_l3_base,
  input  logic [3:0]           frame_ihl,
  input  logic [6:0]           frame_header_end,

  // result, two cycles after the end beat on the check stream
  output logic                 header_bad,

  // bad checksum known before the end, with the beat that completes the header
  output logic                 early_due,
  output logic                 early_valid,
  output logic [SLOT_BITS-1:0] early_slot
);

  localparam int SUM_BITS = 19;
  localparam int TOTAL_BITS = 21;

  typedef struct packed {
    logic [SUM_BITS-1:0] sum;
    logic [SUM_BITS-1:0] carry;
  } pair_t;

  logic [7:0][15:0]     word;
  logic [7:0][15:0]     masked;
  logic [7:0]           header_end;
  logic [7:0]           beat_first;
  logic [8:0]           frame_length;
  logic                 last_word_here;
  logic                 ihl_bad;
  logic                 ends_inside;
  pair_t                beat_sum;

  logic [SUM_BITS-2:0]   sum_q;
  logic [SUM_BITS-2:2]   carry_q;
  logic                  valid_q;
  logic                  start_q;
  logic                  last_q;
  logic                  ipv4_q;
  logic                  ihl_bad_q;
  logic                  inside_q;
  logic [SLOT_BITS-1:0]  slot_q;

  logic [SUM_BITS-1:0]   partial_q;
  logic                  done_q;
  logic                  done_start_q;
  logic                  done_last_q;
  logic                  done_ipv4_q;
  logic                  done_ihl_bad_q;
  logic                  done_inside_q;
  logic [SLOT_BITS-1:0]  done_slot_q;
  logic [TOTAL_BITS-1:0] total_q;
  logic [TOTAL_BITS-1:0] total;
  logic                  sum_ok;
  logic                  total_clk;

  // Split the beat into 16-bit words, first byte high
  for (genvar w = 0; w < 8; w++) begin : g_word
    assign word[w] = {chk_data[16*w +: 8], chk_data[16*w+8 +: 8]};
  end

  // Keep the words inside the header
  assign header_end = {1'b0, frame_header_end};
  assign beat_first = {chk_index, 4'b0000};

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      logic [7:0] position;
      position = beat_first + 8'(2 * w);
      masked[w] = (frame_ipv4 && position >= {3'b000, frame_l3_base} && position < header_end)
                ? word[w] : 16'h0000;
    end
  end

  // Reduce eight words to a sum and a carry vector in four adder levels. The sum's
  // top bit and the carry's two low bits are always zero, so they are not stored.
  function automatic pair_t add3(
    input logic [SUM_BITS-1:0] x,
    input logic [SUM_BITS-1:0] y,
    input logic [SUM_BITS-1:0] z
  );
    pair_t pair;
    pair.sum = x ^ y ^ z;
    pair.carry = ((x & y) | (x & z) | (y & z)) << 1;
    return pair;
  endfunction

  always_comb begin
    logic [7:0][SUM_BITS-1:0] term;
    pair_t                    first_low;
    pair_t                    first_high;
    pair_t                    second_low;
    pair_t                    second_high;
    pair_t                    third;
    for (int w = 0; w < 8; w++)
      term[w] = SUM_BITS'(masked[w]);
    first_low = add3(term[0], term[1], term[2]);
    first_high = add3(term[3], term[4], term[5]);
    second_low = add3(first_low.sum, first_low.carry, first_high.sum);
    second_high = add3(first_high.carry, term[6], term[7]);
    third = add3(second_low.sum, second_low.carry, second_high.sum);
    beat_sum = add3(third.sum, third.carry, second_high.carry);
  end

  // Find the header errors known from the lengths
  assign ihl_bad = frame_ipv4 && frame_ihl < 4'd5;
  assign frame_length = {1'b0, beat_first} + (chk_bytes == 4'd0 ? 9'd16 : {5'b00000, chk_bytes});
  assign ends_inside = frame_ipv4 && chk_end && frame_length < {1'b0, header_end};
  assign last_word_here = frame_ipv4 && !ihl_bad && chk_index == 4'((header_end - 8'd1) >> 4);

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_q <= 1'b0;
    else
      valid_q <= chk_valid;
  end

  always_ff @(posedge clk) begin
    sum_q <= beat_sum.sum[SUM_BITS-2:0];
    carry_q <= beat_sum.carry[SUM_BITS-2:2];
    start_q <= chk_start;
    last_q <= last_word_here;
    ipv4_q <= frame_ipv4;
    ihl_bad_q <= ihl_bad;
    inside_q <= ends_inside;
    slot_q <= chk_slot;
  end

  // Add the two vectors
  always_ff @(posedge clk) begin
    if (!rst_n)
      done_q <= 1'b0;
    else
      done_q <= valid_q;
  end

  always_ff @(posedge clk) begin
    partial_q <= {1'b0, sum_q} + {1'b0, carry_q, 2'b00};
    done_start_q <= start_q;
    done_last_q <= last_q;
    done_ipv4_q <= ipv4_q;
    done_ihl_bad_q <= ihl_bad_q;
    done_inside_q <= inside_q;
    done_slot_q <= slot_q;
  end

  // Accumulate the frame's header words
  assign total = (done_start_q ? '0 : total_q) + TOTAL_BITS'(partial_q);

  ctp_clock_gate u_total_gate (
    .clk         (clk),
    .enable      (done_q),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge total_clk) begin
    total_q <= total;
  end

  // The sum folds to 0xFFFF exactly when its high part plus its low part is 0xFFFF
  assign sum_ok = total[15:0] == {11'h7FF, ~total[20:16]};
  assign header_bad = done_ipv4_q && (done_ihl_bad_q || done_inside_q || !sum_ok);

  // Report a bad checksum once the header is complete
  assign early_due = done_q && done_last_q;
  assign early_valid = early_due && !sum_ok;
  assign early_slot = done_slot_q;

endmodule
