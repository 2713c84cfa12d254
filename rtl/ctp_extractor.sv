// Extractor slot
module ctp_extractor
  import ctp_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // beat stream from the ingress register
  input  logic                     in_valid,
  input  logic                     in_start,
  input  logic                     in_end,
  input  logic [15:0]              pair_fits,
  input  logic [BEAT_BITS-1:0]     in_data,

  // slot configuration, taken while no frame is open
  input  logic [SLOT_CFG_BITS-1:0] slot_cfg,
  input  logic                     cfg_load,

  // layers from the parser
  input  logic [3:0]               beat_index,
  input  logic                     l3_present,
  input  logic                     l3_absent,
  input  logic [2:0]               l3_base,
  input  logic                     l4_ready,
  input  logic                     l4_absent,
  input  logic [7:0]               l4_base,

  // capture into the key bank
  output logic [15:0]              field,
  output logic                     write_high,
  output logic                     write_low,
  output logic                     complete
);

  localparam logic [2:0][7:0] L3_BASES = {8'd22, 8'd18, 8'd14};

  typedef struct packed {
    logic [15:0] select;
    logic        first;
    logic        arrive;
    logic        straddle;
    logic        overrun;
  } place_t;

  logic [15:0][7:0] octet;
  logic [1:0]       layer_q;
  logic [5:0]       offset_q;
  logic [2:0][2:0]  l3_beat_q;
  logic [7:0]       l4_position_q;
  logic             done_q;
  logic             low_due_q;
  logic             cfg_clk;
  logic             l4_clk;

  logic [2:0][2:0]  l3_beat_next;
  logic [15:0]      offset_select;
  logic [2:0][15:0] l3_select;
  place_t           l2_place;
  place_t           l4_place;
  place_t [2:0]     l3_place;
  place_t           place;
  logic             present;
  logic             absent;
  logic             low_due;
  logic             open;

  assign octet = in_data;

  // Find the beat of the field for each L3 base while the configuration loads
  always_comb begin
    for (int base = 0; base < 3; base++)
      l3_beat_next[base] = 3'(({2'b00, slot_cfg[5:0]} + L3_BASES[base]) >> 4);
  end

  // Follow the configuration between frames, hold it through a frame
  ctp_clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (cfg_load),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    layer_q <= slot_cfg[7:6];
    offset_q <= slot_cfg[5:0];
    l3_beat_q <= l3_beat_next;
  end

  // Place the L4 field on beat 1, a beat before it can arrive
  ctp_clock_gate u_l4_gate (
    .clk         (clk),
    .enable      (in_valid && beat_index == 4'd1 && layer_q == LAYER_L4),
    .test_enable (scan_en),
    .gated_clk   (l4_clk)
  );

  always_ff @(posedge l4_clk) begin
    l4_position_q <= {2'b00, offset_q} + l4_base;
  end

  // Find the field's bytes in the current beat
  function automatic place_t locate(
    input logic [15:0] byte_select,
    input logic [3:0]  field_beat,
    input logic [3:0]  beat,
    input logic [15:0] fits,
    input logic        last_beat
  );
    place_t result;
    result.select = byte_select;
    result.straddle = byte_select[15];
    result.first = beat == field_beat;
    result.arrive = result.first && !result.straddle;
    result.overrun = result.first && last_beat && (result.straddle || !(|(byte_select & fits)));
    return result;
  endfunction

  // Try every L3 base, since the parser may pick one on this very beat. The
  // byte selects of the bases are rotations of the offset's own select.
  assign offset_select = 16'h0001 << offset_q[3:0];
  assign l3_select[0] = {offset_select[1:0], offset_select[15:2]};
  assign l3_select[1] = {offset_select[13:0], offset_select[15:14]};
  assign l3_select[2] = {offset_select[9:0], offset_select[15:10]};

  for (genvar base = 0; base < 3; base++) begin : g_l3
    assign l3_place[base] = locate(l3_select[base], {1'b0, l3_beat_q[base]}, beat_index, pair_fits,
                                   in_end);
  end

  assign l2_place = locate(offset_select, {2'b00, offset_q[5:4]}, beat_index, pair_fits, in_end);
  assign l4_place = locate(16'h0001 << l4_position_q[3:0], l4_position_q[7:4], beat_index, pair_fits,
                           in_end);

  // Select by layer
  always_comb begin
    place = l2_place;
    present = 1'b0;
    absent = 1'b0;
    unique case (layer_q)
      LAYER_L2: begin
        present = 1'b1;
      end
      LAYER_L3: begin
        place = '0;
        for (int base = 0; base < 3; base++)
          place |= l3_base[base] ? l3_place[base] : '0;
        present = l3_present;
        absent = l3_absent;
      end
      LAYER_L4: begin
        place = l4_place;
        present = l4_ready;
        absent = l4_absent;
      end
      default: begin
        absent = 1'b1;
      end
    endcase
  end

  // Select the byte pair. A pair that runs past the frame's end is written as zero,
  // which keeps the end-beat test off the write enables.
  always_comb begin
    field = '0;
    for (int i = 0; i < 16; i++)
      field |= place.select[i] ? {octet[i], octet[(i + 1) % 16]} : 16'h0000;
    if (place.overrun)
      field = '0;
  end

  // The low byte of a straddling field is byte 0 of the frame's next beat
  assign open = in_valid && !(done_q && !in_start) && present;
  assign low_due = low_due_q && !in_start;
  assign write_high = open && place.first;
  assign write_low = (open && place.arrive) || (in_valid && low_due);

  // Complete on the second byte, an absent layer or the end beat
  assign complete = (done_q && !in_start) || in_end || absent || (present && place.arrive) || low_due;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
      low_due_q <= 1'b0;
    end else if (in_valid) begin
      done_q <= complete;
      low_due_q <= open && place.first && place.straddle && !in_end;
    end
  end

endmodule
