// Holding buffer
module ctp_holdbuf
  import ctp_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // write side, one beat a cycle
  input  logic                          write_valid,
  input  logic [BEAT_BITS-1:0]          write_data,
  output logic [BUFFER_ADDR_BITS:0]     write_ptr,
  output logic                          full,

  // read side, one beat a cycle
  input  logic                          read_enable,
  input  logic [BUFFER_ADDR_BITS:0]     read_ptr,
  output logic [BEAT_BITS-1:0]          read_data
);

  localparam int HALF_BITS = BEAT_BITS / 2;

  logic stored;

  // Compare the pointers, whose top bit counts the laps.
  // A full buffer turns a beat away, so that no word is read in the cycle it is written.
  assign full = write_ptr[BUFFER_ADDR_BITS] != read_ptr[BUFFER_ADDR_BITS]
             && write_ptr[BUFFER_ADDR_BITS-1:0] == read_ptr[BUFFER_ADDR_BITS-1:0];
  assign stored = write_valid && !full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
    end else if (stored) begin
      write_ptr <= write_ptr + 1'b1;
    end
  end

  // Split each beat across the two macros at one address
  for (genvar h = 0; h < 2; h++) begin : g_half
    ctp_sram_128x64 u_sram (
      .clk          (clk),
      .write_enable (stored),
      .write_addr   (write_ptr[BUFFER_ADDR_BITS-1:0]),
      .write_data   (write_data[h*HALF_BITS +: HALF_BITS]),
      .read_enable  (read_enable),
      .read_addr    (read_ptr[BUFFER_ADDR_BITS-1:0]),
      .read_data    (read_data[h*HALF_BITS +: HALF_BITS])
    );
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

  // Check that reads stay behind the writes
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      a_read_stored: assert (!read_enable || read_ptr != write_ptr);
    end
  end

endmodule
