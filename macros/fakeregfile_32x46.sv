// Simulation model of fakeregfile_32x46
module fakeregfile_32x46 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [4:0]  raddr_in,
  output logic [45:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [4:0]  waddr_in,
  input  logic [45:0] wdata_in,
  input  logic [45:0] wmask_in
);

  logic [45:0] mem [32];

  // Write under the bit mask
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end
  end

  // Read on the rising edge; the output holds while ren_in is low
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

  // Reading a word in the cycle it is written is outside the macro's use
  always_ff @(posedge rclk) begin
    if (ren_in && wen_in) begin
      assert (raddr_in != waddr_in)
        else $error("fakeregfile_32x46: read and write of word %0d in one cycle", raddr_in);
    end
  end

endmodule
