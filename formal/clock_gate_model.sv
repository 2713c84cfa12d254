// Clock gate cell for the formal runs
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic enabled;

  // Hold the enable through the high phase
  always_latch begin
    if (!CLK) enabled = ENA || SE;
  end

  assign GCLK = CLK && enabled;

endmodule
