// Holding buffer against its mutant whose upper macro writes at the falling edge
module mutant_holdbuf
  import ctp_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        write_valid,
  input  logic [BEAT_BITS-1:0]        write_data,
  input  logic                        read_request,
  input  logic [BUFFER_ADDR_BITS:0]   read_ptr
);

  localparam int HALF_BITS = BEAT_BITS / 2;

  logic                        rst_q;
  logic                        write_valid_q;
  logic [BEAT_BITS-1:0]        write_data_q;
  logic                        read_request_q;
  logic [BUFFER_ADDR_BITS:0]   read_ptr_q;
  logic [BUFFER_ADDR_BITS-1:0] address;
  logic                        read_enable;
  logic [BUFFER_ADDR_BITS:0]   original_write_ptr;
  logic [BUFFER_ADDR_BITS:0]   mutant_write_ptr;
  logic                        original_full;
  logic                        mutant_full;
  logic [BEAT_BITS-1:0]        original_data;
  logic [BEAT_BITS-1:0]        mutant_data;
  logic                        read_here;
  logic                        written_here;

  // Drive the buffer from flops, as the partition does, so that its inputs change only at a rising edge
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
    write_valid_q <= write_valid;
    write_data_q <= write_data;
    read_request_q <= read_request;
    read_ptr_q <= read_ptr;
  end

  // Judge the memories and reads at one word address, free but fixed for the run. The run leaves this register
  // without an initial value.
  always_ff @(posedge clk) begin
    address <= address;
  end

  // Read only a stored beat, as the egress does. The control run also reads the word written in the same cycle.
`ifdef CONTROL
  assign read_enable = read_request_q;
`else
  assign read_enable = read_request_q && read_ptr_q != original_write_ptr;
`endif

  ctp_holdbuf original (
    .clk, .read_enable,
    .rst_n       (rst_q),
    .write_valid (write_valid_q),
    .write_data  (write_data_q),
    .read_ptr    (read_ptr_q),
    .write_ptr   (original_write_ptr),
    .full        (original_full),
    .read_data   (original_data)
  );

  ctp_holdbuf_mutant mutant (
    .clk, .read_enable,
    .rst_n       (rst_q),
    .write_valid (write_valid_q),
    .write_data  (write_data_q),
    .read_ptr    (read_ptr_q),
    .write_ptr   (mutant_write_ptr),
    .full        (mutant_full),
    .read_data   (mutant_data)
  );

  // Follow the word in the macro outputs
  always_ff @(posedge clk) begin
    if (read_enable) read_here <= read_ptr_q[BUFFER_ADDR_BITS-1:0] == address;
  end

  assign written_here = write_valid_q && !original_full && original_write_ptr[BUFFER_ADDR_BITS-1:0] == address;

  // Compare the outputs, and the words at the address: equal while the clock is high, and while it is low the
  // upper macro of the mutant may already hold the beat that the original writes at the next rising edge
  always_comb begin
    assert (original_write_ptr == mutant_write_ptr);
    assert (original_full == mutant_full);
    assert (!read_here || original_data == mutant_data);
    assert (original.g_half[0].u_sram.u_macro.mem[address] == mutant.g_half[0].u_sram.u_macro.mem[address]);
    if (clk || !written_here)
      assert (original.g_half[1].u_sram.u_macro.mem[address] == mutant.g_half[1].u_sram.u_macro.mem[address]);
    else
      assert (mutant.g_half[1].u_sram.u_macro.mem[address] == write_data_q[HALF_BITS +: HALF_BITS]);
  end

endmodule
