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
  input  logic [3:0]               in_bytes,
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
  input  logic [6:0]               l4_delta,

  // capture into the key bank
  output logic [15:0]              field,
  output logic                     write_high,
  output logic                     write_low,
  output logic                     complete
);

  typedef struct packed {
    logic [15:0] select;
    logic        high;
    logic        low;
    logic        straddle;
  } place_t;

  logic [15:0][7:0]         octet;
  logic [SLOT_CFG_BITS-1:0] cfg_q;
  logic [7:0]               l4_position_q;
  logic                     done_q;
  logic                     low_due_q;
  logic                     cfg_clk;
  logic                     l4_clk;

  logic [1:0]               layer;
  logic [7:0]               offset;
  logic [3:0]               last_index;
  logic [2:0][7:0]          l3_position;
  logic [7:0]               l3_selected;
  logic [7:0]               fixed_position;
  logic [15:0]              fixed_select;
  logic [15:0]              offset_select;
  logic [2:0][15:0]         l3_select;
  place_t                   fixed_place;
  place_t [2:0]             l3_place;
  logic [15:0]              select;
  logic                     high;
  logic                     low;
  logic                     straddle;
  logic                     present;
  logic                     low_due;
  logic                     absent;
  logic                     open;

  assign octet = in_data;

  // Follow the configuration between frames, hold it through a frame
  ctp_clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (cfg_load),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_q <= slot_cfg;
  end

  assign layer = cfg_q[7:6];
  assign offset = {2'b00, cfg_q[5:0]};
  assign last_index = in_end ? in_bytes - 4'd1 : 4'd15;

  // Find the field's bytes in the current beat
  function automatic place_t locate(
    input logic [7:0]  position,
    input logic [15:0] byte_select,
    input logic [3:0]  beat,
    input logic [3:0]  last,
    input logic        last_beat
  );
    place_t place;
    logic   at_first;
    place.straddle = byte_select[15];
    at_first = beat == position[7:4];
    place.select = byte_select;
    place.high = at_first && (place.straddle ? !last_beat : position[3:0] < last);
    place.low = at_first && !place.straddle && position[3:0] < last;
    return place;
  endfunction

  // Try every L3 base, since the parser may pick one on this very beat. The
  // byte selects of the bases are rotations of the offset's own select.
  assign offset_select = 16'h0001 << offset[3:0];
  assign l3_position[0] = offset + 8'd14;
  assign l3_position[1] = offset + 8'd18;
  assign l3_position[2] = offset + 8'd22;
  assign l3_select[0] = {offset_select[1:0], offset_select[15:2]};
  assign l3_select[1] = {offset_select[13:0], offset_select[15:14]};
  assign l3_select[2] = {offset_select[9:0], offset_select[15:10]};

  for (genvar base = 0; base < 3; base++) begin : g_l3
    assign l3_place[base] = locate(l3_position[base], l3_select[base], beat_index, last_index,
                                   in_end);
  end

  assign fixed_position = layer == LAYER_L4 ? l4_position_q : offset;
  assign fixed_select = layer == LAYER_L4 ? 16'h0001 << l4_position_q[3:0] : offset_select;
  assign fixed_place = locate(fixed_position, fixed_select, beat_index, last_index, in_end);

  // Place the L4 field on beat 1, a beat before it can arrive
  always_comb begin
    l3_selected = '0;
    for (int base = 0; base < 3; base++)
      l3_selected |= l3_base[base] ? l3_position[base] : 8'h00;
  end

  ctp_clock_gate u_l4_gate (
    .clk         (clk),
    .enable      (in_valid && beat_index == 4'd1 && layer == LAYER_L4),
    .test_enable (scan_en),
    .gated_clk   (l4_clk)
  );

  always_ff @(posedge l4_clk) begin
    l4_position_q <= l3_selected + {1'b0, l4_delta};
  end

  // Select by layer
  always_comb begin
    select = fixed_place.select;
    high = fixed_place.high;
    low = fixed_place.low;
    straddle = fixed_place.straddle;
    present = 1'b0;
    absent = 1'b0;
    unique case (layer)
      LAYER_L2: begin
        present = 1'b1;
      end
      LAYER_L3: begin
        select = '0;
        high = 1'b0;
        low = 1'b0;
        straddle = 1'b0;
        for (int base = 0; base < 3; base++) begin
          select |= l3_base[base] ? l3_place[base].select : 16'h0000;
          high |= l3_base[base] && l3_place[base].high;
          low |= l3_base[base] && l3_place[base].low;
          straddle |= l3_base[base] && l3_place[base].straddle;
        end
        present = l3_present;
        absent = l3_absent;
      end
      LAYER_L4: begin
        present = l4_ready;
        absent = l4_absent;
      end
      default: begin
        absent = 1'b1;
      end
    endcase
  end

  // Select the byte pair
  always_comb begin
    field = '0;
    for (int i = 0; i < 16; i++)
      field |= select[i] ? {octet[i], octet[(i + 1) % 16]} : 16'h0000;
  end

  // The low byte of a straddling field is byte 0 of the frame's next beat
  assign open = in_valid && !(done_q && !in_start) && present;
  assign low_due = low_due_q && !in_start;
  assign write_high = open && high;
  assign write_low = (open && low) || (in_valid && low_due);

  // Complete on the second byte, an absent layer or the end beat
  assign complete = (done_q && !in_start) || in_end || absent || (present && low) || low_due;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
      low_due_q <= 1'b0;
    end else if (in_valid) begin
      done_q <= complete;
      low_due_q <= open && high && straddle;
    end
  end

endmodule
