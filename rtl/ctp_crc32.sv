// FCS check
module ctp_crc32
  import ctp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // end of the beat in the ingress register, a cycle ahead of the check stream
  input  logic                 in_end,
  input  logic [3:0]           in_bytes,

  // check stream from the parser
  input  logic                 chk_valid,
  input  logic                 chk_start,
  input  logic                 chk_end,
  input  logic [3:0]           chk_bytes,
  input  logic [BEAT_BITS-1:0] chk_data,

  // result, two cycles after the end beat on the check stream
  output logic                 fcs_bad,
  output logic [31:0]          fcs
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  // Processing four zero bytes from this value gives the all-ones preset, so the
  // first beat can take the same path as the others with a zero carry-over.
  localparam logic [31:0] START_STATE = 32'h9226F562;

  typedef logic [31:0][BEAT_BITS-1:0] matrix_t;

  // Build the 16-byte update from state zero, one column per input bit
  function automatic matrix_t block_matrix();
    matrix_t matrix;
    logic [31:0] state;
    for (int column = 0; column < BEAT_BITS; column++) begin
      state = '0;
      for (int bit_index = 0; bit_index < BEAT_BITS; bit_index++)
        state = (state >> 1) ^ (POLYNOMIAL & {32{state[0] ^ (bit_index == column)}});
      for (int row = 0; row < 32; row++)
        matrix[row][column] = state[row];
    end
    return matrix;
  endfunction

  localparam matrix_t MATRIX = block_matrix();

  logic [31:0]          state_q;
  logic [31:0]          carry_q;
  logic [31:0]          received_q;
  logic                 end_q;
  logic                 fcs_bad_q;
  logic [31:0]          fcs_q;
  logic [3:0]           shift_q;
  logic                 state_clk;
  logic                 received_clk;
  logic                 result_clk;

  logic [4:0]           length;
  logic [31:0]          head_state;
  logic [159:0]         window;
  logic [159:0]         aligned;
  logic [BEAT_BITS-1:0] block;
  logic [31:0]          leftover;
  logic [31:0]          state_next;

  // The beat's last four bytes wait for the next beat, since they may be FCS.
  // Each cycle takes 16 bytes: the four held over, then bytes 0 to 11.
  assign head_state = chk_start ? START_STATE : state_q;
  assign window = {chk_data, head_state ^ (chk_start ? 32'h0 : carry_q)};

  // Align the end beat's data bytes to the top of the block. The shift is
  // registered with the beat, so its wide fan-out starts at a register.
  always_ff @(posedge clk) begin
    shift_q <= in_end ? 4'd0 - in_bytes : 4'd0;
  end

  assign length = chk_bytes == 4'd0 ? 5'd16 : {1'b0, chk_bytes};
  assign aligned = window << {shift_q, 3'b000};
  assign block = aligned[BEAT_BITS-1:0];

  // With fewer than four data bytes part of the state passes straight through
  always_comb begin
    leftover = '0;
    if (chk_end && length < 5'd4)
      leftover = head_state >> {length[1:0], 3'b000};
  end

  // Advance the state by the block
  always_comb begin
    for (int row = 0; row < 32; row++)
      state_next[row] = ^(block & MATRIX[row]) ^ leftover[row];
  end

  // Hold the state and the held-over bytes between beats
  ctp_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (chk_valid),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    state_q <= state_next;
    carry_q <= chk_data[BEAT_BITS-1 -: 32];
  end

  // Keep the received FCS of the end beat
  ctp_clock_gate u_received_gate (
    .clk         (clk),
    .enable      (chk_valid && chk_end),
    .test_enable (scan_en),
    .gated_clk   (received_clk)
  );

  always_ff @(posedge received_clk) begin
    received_q <= aligned[159:128] ^ leftover;
  end

  // Compare against the received FCS
  always_ff @(posedge clk) begin
    if (!rst_n)
      end_q <= 1'b0;
    else
      end_q <= chk_valid && chk_end;
  end

  ctp_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (end_q),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    fcs_bad_q <= ~state_q != received_q;
    fcs_q <= ~state_q;
  end

  assign fcs_bad = fcs_bad_q;
  assign fcs = fcs_q;

endmodule
