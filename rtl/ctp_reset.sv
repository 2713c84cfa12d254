// Reset pipeline
module ctp_reset (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic clk_fabric,
  output logic port_rst_n,
  output logic core_rst_n,
  output logic core_ready_fabric
);

  logic       input_stage;
  logic       centre_stage;
  logic       top_stage;
  logic [2:0] ready_delay;

  // Stage the core reset
  always_ff @(posedge clk_core) begin
    input_stage <= rst_core_n;
    centre_stage <= input_stage;
    top_stage <= centre_stage;
  end

  assign port_rst_n = centre_stage;
  assign core_rst_n = top_stage;

  // Keep the ready flag low for at least three core cycles, so that the
  // fabric clock sees even a one-cycle reset, and raise it two cycles after
  // the core leaves reset
  always_ff @(posedge clk_core) begin
    if (!top_stage) begin
      ready_delay <= '0;
    end else begin
      ready_delay <= {ready_delay[1:0], 1'b1};
    end
  end

  // Pass the core state to the fabric clock
  ctp_sync #(.WIDTH(1)) u_ready_sync (
    .clk      (clk_fabric),
    .rst_n    (1'b1),
    .async_in (ready_delay[2]),
    .sync_out (core_ready_fabric)
  );

endmodule
