// MAC ingress
module ctp_ingress
  import ctp_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // MAC beat at the partition pins
  input  logic                          mac_valid,
  input  logic                          mac_start,
  input  logic                          mac_end,
  input  logic                          mac_error,
  input  logic [3:0]                    mac_bytes,
  input  logic [BEAT_BITS-1:0]          mac_data,

  // accept decision at the first beat
  input  logic                          cfg_enable_q,
  input  logic                          slot_free,
  input  logic [SLOT_BITS-1:0]          alloc_slot,
  input  logic                          bank_free,

  // beat stream
  output logic                          in_valid,
  output logic                          in_start,
  output logic                          in_end,
  output logic                          in_error,
  output logic [3:0]                    in_bytes,
  output logic [BEAT_BITS-1:0]          in_data,
  output logic [SLOT_BITS-1:0]          in_slot,
  output logic [SLOT_BITS-1:0]          frame_slot,

  // counter events
  output logic                          frame_in_event,
  output logic                          drop_event
);

  logic                 beat_valid;
  logic                 beat_start;
  logic                 beat_end;
  logic                 beat_error;
  logic [3:0]           beat_bytes;
  logic [BEAT_BITS-1:0] beat_data;

  logic                 in_frame;
  logic                 frame_accepted;
  logic                 opening;
  logic                 accept;
  logic                 continuing;

  // Register the beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= mac_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_start <= mac_start;
    beat_end <= mac_end;
    beat_error <= mac_error;
    beat_bytes <= mac_bytes;
    beat_data <= mac_data;
  end

  // Open a frame at a first beat outside a frame, and discard any other beat there.
  // A first beat inside a frame continues it and marks it broken.
  assign opening = beat_valid && beat_start && !in_frame;
  assign continuing = beat_valid && in_frame;
  assign accept = opening && cfg_enable_q && slot_free && bank_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      frame_accepted <= 1'b0;
    end else if (opening) begin
      in_frame <= !beat_end;
      frame_accepted <= accept;
    end else if (continuing && beat_end) begin
      in_frame <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_slot <= '0;
    end else if (accept) begin
      frame_slot <= alloc_slot;
    end
  end

  // Pass the beats of accepted frames
  assign in_valid = accept || (continuing && frame_accepted);
  assign in_start = accept;
  assign in_end = beat_end;
  assign in_error = beat_error || (continuing && beat_start);
  assign in_bytes = beat_bytes;
  assign in_data = beat_data;
  assign in_slot = accept ? alloc_slot : frame_slot;

  // Count frames on an enabled port, and those that found no slot or key register
  assign frame_in_event = opening && cfg_enable_q;
  assign drop_event = opening && cfg_enable_q && !(slot_free && bank_free);

endmodule
