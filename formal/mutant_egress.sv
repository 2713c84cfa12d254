// Egress against its mutant with a lost stomp-flag reset
module mutant_egress
  import ctp_pkg::*;
(
  input logic                                   clk,
  input logic                                   rst_n,
  input logic                                   scan_en,
  input logic                                   head_valid,
  input logic [SLOT_BITS-1:0]                   head_slot,
  input logic                                   start_now,
  input logic                                   drop_now,
  input logic                                   arriving_open,
  input logic [SLOT_BITS-1:0]                   frame_slot,
  input logic [TRACKER_SLOTS-1:0][BUFFER_ADDR_BITS:0] entry_tail,
  input logic [TRACKER_SLOTS-1:0][3:0]          entry_last_bytes,
  input logic [TRACKER_SLOTS-1:0]               entry_ovf,
  input logic [TRACKER_SLOTS-1:0]               entry_final,
  input logic [TRACKER_SLOTS-1:0]               entry_error,
  input logic [DESC_BITS-1:0]                   head_desc,
  input logic [BUFFER_ADDR_BITS:0]              write_ptr,
  input logic [BEAT_BITS-1:0]                   read_data,
  input logic                                   final_valid,
  input logic [SLOT_BITS-1:0]                   final_slot,
  input logic [31:0]                            final_fcs
);

  // Outputs of each copy, in one vector each
  localparam int OUT_BITS = 27 + DESC_BITS;

  logic [OUT_BITS-1:0]  original_out;
  logic [OUT_BITS-1:0]  mutant_out;
  logic [BEAT_BITS-1:0] original_data;
  logic [BEAT_BITS-1:0] mutant_data;
  logic                 original_valid;
  logic                 mutant_valid;

  ctp_egress original (
    .clk, .rst_n, .scan_en, .head_valid, .head_slot, .start_now, .drop_now, .arriving_open, .frame_slot,
    .entry_tail, .entry_last_bytes, .entry_ovf, .entry_final, .entry_error, .head_desc, .write_ptr, .read_data,
    .final_valid, .final_slot, .final_fcs,
    .cur_active      (original_out[0]),
    .cur_busy        (original_out[1]),
    .prefetch_ok     (original_out[2]),
    .read_enable     (original_out[3]),
    .cur_slot        (original_out[4 +: SLOT_BITS]),
    .tx_start        (original_out[9]),
    .read_ptr        (original_out[10 +: (BUFFER_ADDR_BITS + 1)]),
    .tx_end          (original_out[18]),
    .tx_error        (original_out[19]),
    .frame_out_event (original_out[20]),
    .stomp_event     (original_out[21]),
    .tx_valid        (original_valid),
    .tx_bytes        (original_out[23 +: 4]),
    .tx_desc         (original_out[27 +: DESC_BITS]),
    .tx_data         (original_data)
  );

  ctp_egress_mutant mutant (
    .clk, .rst_n, .scan_en, .head_valid, .head_slot, .start_now, .drop_now, .arriving_open, .frame_slot,
    .entry_tail, .entry_last_bytes, .entry_ovf, .entry_final, .entry_error, .head_desc, .write_ptr, .read_data,
    .final_valid, .final_slot, .final_fcs,
    .cur_active      (mutant_out[0]),
    .cur_busy        (mutant_out[1]),
    .prefetch_ok     (mutant_out[2]),
    .read_enable     (mutant_out[3]),
    .cur_slot        (mutant_out[4 +: SLOT_BITS]),
    .tx_start        (mutant_out[9]),
    .read_ptr        (mutant_out[10 +: (BUFFER_ADDR_BITS + 1)]),
    .tx_end          (mutant_out[18]),
    .tx_error        (mutant_out[19]),
    .frame_out_event (mutant_out[20]),
    .stomp_event     (mutant_out[21]),
    .tx_valid        (mutant_valid),
    .tx_bytes        (mutant_out[23 +: 4]),
    .tx_desc         (mutant_out[27 +: DESC_BITS]),
    .tx_data         (mutant_data)
  );

  assign original_out[22] = original_valid;
  assign mutant_out[22] = mutant_valid;

  // Compare every output, and the beat data while a beat is present. The control run compares the data in
  // every cycle, as the count of mutants does.
  always_comb begin
    assert (original_out == mutant_out);
`ifdef CONTROL
    assert (original_data == mutant_data);
`else
    assert (!original_valid || original_data == mutant_data);
`endif
  end

endmodule
