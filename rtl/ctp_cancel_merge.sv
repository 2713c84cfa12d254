// Cancel merge
module ctp_cancel_merge
  import ctp_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // cancels from the partitions
  input  logic [NUM_PORTS-1:0]                  cancel_valid,
  input  logic [NUM_PORTS*SLOT_BITS-1:0]        cancel_slot,
  output logic [NUM_PORTS-1:0]                  cancel_done,

  // requests still inside the top
  input  logic [NUM_PORTS-1:0]                  in_flight,
  input  logic [NUM_PORTS*SLOT_BITS-1:0]        in_flight_slot,

  // cancel sidebands
  output logic [NUM_CHANNELS-1:0]               lkp_cancel_valid,
  output logic [NUM_CHANNELS*TAG_BITS-1:0]      lkp_cancel_tag
);

  logic [NUM_PORTS-1:0]           seen_valid;
  logic [NUM_PORTS*SLOT_BITS-1:0] seen_slot;
  logic [NUM_PORTS-1:0]           issued;
  logic [NUM_PORTS-1:0]           held;
  logic [NUM_PORTS-1:0]           eligible;
  logic [NUM_PORTS-1:0]           rotated;
  logic [PORT_BITS-1:0]           pointer;

  logic                           first_found;
  logic                           second_found;
  logic [PORT_BITS-1:0]           first_offset;
  logic [PORT_BITS-1:0]           second_offset;
  logic [PORT_BITS-1:0]           first_port;
  logic [PORT_BITS-1:0]           second_port;
  logic [NUM_PORTS-1:0]           pick;

  // Register the cancels at the east strip
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_valid <= '0;
    end else begin
      seen_valid <= cancel_valid;
    end
  end

  always_ff @(posedge clk) begin
    seen_slot <= cancel_slot;
  end

  // Hold a cancel while its request is still inside the top
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      held[p] = in_flight[p] && (in_flight_slot[p*SLOT_BITS +: SLOT_BITS] == seen_slot[p*SLOT_BITS +: SLOT_BITS]);
    end
  end

  assign eligible = seen_valid & ~issued & ~held;

  // Rotate so that the pointer comes first
  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      rotated[i] = eligible[PORT_BITS'(pointer + PORT_BITS'(i))];
    end
  end

  // Pick up to two ports
  always_comb begin
    first_found = 1'b0;
    second_found = 1'b0;
    first_offset = '0;
    second_offset = '0;
    for (int i = 0; i < NUM_PORTS; i++) begin
      if (rotated[i] && first_found && !second_found) begin
        second_found = 1'b1;
        second_offset = PORT_BITS'(i);
      end
      if (rotated[i] && !first_found) begin
        first_found = 1'b1;
        first_offset = PORT_BITS'(i);
      end
    end
  end

  assign first_port = pointer + first_offset;
  assign second_port = pointer + second_offset;

  always_comb begin
    pick = '0;
    if (first_found) begin
      pick[first_port] = 1'b1;
    end
    if (second_found) begin
      pick[second_port] = 1'b1;
    end
  end

  // Drive the sidebands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lkp_cancel_valid <= '0;
      cancel_done <= '0;
    end else begin
      lkp_cancel_valid <= {second_found, first_found};
      cancel_done <= pick;
    end
  end

  always_ff @(posedge clk) begin
    lkp_cancel_tag <= {second_port, seen_slot[second_port*SLOT_BITS +: SLOT_BITS],
                       first_port, seen_slot[first_port*SLOT_BITS +: SLOT_BITS]};
  end

  // Advance the pointer past the last pick
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (second_found) begin
      pointer <= second_port + 1'b1;
    end else if (first_found) begin
      pointer <= first_port + 1'b1;
    end
  end

  // Mask a port until its cancel falls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued <= '0;
    end else begin
      issued <= (issued & seen_valid) | pick;
    end
  end

  // Check that no cancel leaves ahead of its request
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      pick[p] |-> !(in_flight[p] && (in_flight_slot[p*SLOT_BITS +: SLOT_BITS] == seen_slot[p*SLOT_BITS +: SLOT_BITS])));
  end

endmodule
