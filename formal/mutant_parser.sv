// Parser and header checks against the parser mutant with bit 1 of the first-beat header end stuck at 1

// The two parsers differ only in the header end, and only in a cycle without a check beat or with the first one,
// when both ends lie past the first beat
module mutant_parser_headers
  import ctp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic                 in_start,
  input  logic                 in_end,
  input  logic [3:0]           in_bytes,
  input  logic [BEAT_BITS-1:0] in_data,
  input  logic                 in_error,
  input  logic [SLOT_BITS-1:0] in_slot
);

  localparam int SEEN_BITS = 190;

  logic                 scan_en;
  logic [SEEN_BITS-1:0] original_seen;
  logic [SEEN_BITS-1:0] mutant_seen;
  logic [6:0]           original_end;
  logic [6:0]           mutant_end;
  logic                 chk_valid;
  logic [3:0]           chk_index;

  // Hold scan shift off, as in functional use
  assign scan_en = 1'b0;

  ctp_parser original (
    .*,
    .beat_index       (original_seen[0 +: 4]),
    .l3_present       (original_seen[4]),
    .l3_absent        (original_seen[5]),
    .l3_base          (original_seen[6 +: 3]),
    .l4_ready         (original_seen[9]),
    .l4_absent        (original_seen[10]),
    .l4_delta         (original_seen[11 +: 7]),
    .chk_valid        (original_seen[18]),
    .chk_start        (original_seen[19]),
    .chk_end          (original_seen[20]),
    .chk_bytes        (original_seen[21 +: 4]),
    .chk_data         (original_seen[25 +: BEAT_BITS]),
    .chk_error        (original_seen[153]),
    .chk_slot         (original_seen[154 +: SLOT_BITS]),
    .chk_index        (original_seen[159 +: 4]),
    .frame_ipv4       (original_seen[163]),
    .frame_ipv6       (original_seen[164]),
    .frame_l3_base    (original_seen[165 +: 5]),
    .frame_ihl        (original_seen[170 +: 4]),
    .frame_ip_length  (original_seen[174 +: 16]),
    .frame_header_end (original_end)
  );

  ctp_parser_mutant mutant (
    .*,
    .beat_index       (mutant_seen[0 +: 4]),
    .l3_present       (mutant_seen[4]),
    .l3_absent        (mutant_seen[5]),
    .l3_base          (mutant_seen[6 +: 3]),
    .l4_ready         (mutant_seen[9]),
    .l4_absent        (mutant_seen[10]),
    .l4_delta         (mutant_seen[11 +: 7]),
    .chk_valid        (mutant_seen[18]),
    .chk_start        (mutant_seen[19]),
    .chk_end          (mutant_seen[20]),
    .chk_bytes        (mutant_seen[21 +: 4]),
    .chk_data         (mutant_seen[25 +: BEAT_BITS]),
    .chk_error        (mutant_seen[153]),
    .chk_slot         (mutant_seen[154 +: SLOT_BITS]),
    .chk_index        (mutant_seen[159 +: 4]),
    .frame_ipv4       (mutant_seen[163]),
    .frame_ipv6       (mutant_seen[164]),
    .frame_l3_base    (mutant_seen[165 +: 5]),
    .frame_ihl        (mutant_seen[170 +: 4]),
    .frame_ip_length  (mutant_seen[174 +: 16]),
    .frame_header_end (mutant_end)
  );

  assign chk_valid = original_seen[18];
  assign chk_index = original_seen[159 +: 4];

  always_comb begin
    assert (original_seen == mutant_seen);
`ifdef CONTROL
    assert (original_end == mutant_end);
`else
    assert (original_end == mutant_end
            || ((!chk_valid || chk_index == 4'd0) && original_end >= 7'd18 && mutant_end >= 7'd18));
`endif
  end

endmodule

// The checksum and length checks give the same results for any two header ends that differ as above
module mutant_parser_checks
  import ctp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic                 in_start,
  input  logic [LEN_BITS-1:0]  cfg_max_len_q,
  input  logic                 chk_valid,
  input  logic                 chk_start,
  input  logic                 chk_end,
  input  logic [3:0]           chk_bytes,
  input  logic [BEAT_BITS-1:0] chk_data,
  input  logic                 chk_error,
  input  logic [SLOT_BITS-1:0] chk_slot,
  input  logic [3:0]           chk_index,
  input  logic                 frame_ipv4,
  input  logic                 frame_ipv6,
  input  logic [4:0]           frame_l3_base,
  input  logic [3:0]           frame_ihl,
  input  logic [15:0]          frame_ip_length,
  input  logic [6:0]           original_end,
  input  logic [6:0]           mutant_end,
  input  logic                 fcs_bad,
  input  logic [31:0]          fcs
);

  logic        scan_en;
  logic [43:0] original_seen;
  logic [43:0] mutant_seen;
  logic        original_bad;
  logic        mutant_bad;
  logic        original_due;
  logic        mutant_due;
  logic        original_early;
  logic        mutant_early;
  logic [4:0]  original_early_slot;
  logic [4:0]  mutant_early_slot;

  assign scan_en = 1'b0;

  // Give both checks the header ends that the parsers can differ by. The control run lets them differ freely.
`ifndef CONTROL
  always_comb begin
    assume (original_end == mutant_end
            || ((!chk_valid || chk_index == 4'd0) && original_end >= 7'd18 && mutant_end >= 7'd18));
  end
`endif

  ctp_ipv4_csum original_csum (
    .*,
    .frame_header_end (original_end),
    .header_bad       (original_bad),
    .early_due        (original_due),
    .early_valid      (original_early),
    .early_slot       (original_early_slot)
  );

  ctp_ipv4_csum mutant_csum (
    .*,
    .frame_header_end (mutant_end),
    .header_bad       (mutant_bad),
    .early_due        (mutant_due),
    .early_valid      (mutant_early),
    .early_slot       (mutant_early_slot)
  );

  ctp_length_check original_length (
    .*,
    .header_bad         (original_bad),
    .header_early_due   (original_due),
    .header_early_valid (original_early),
    .header_early_slot  (original_early_slot),
    .error_valid        (original_seen[0]),
    .error_slot         (original_seen[1 +: 5]),
    .final_valid        (original_seen[6]),
    .final_slot         (original_seen[7 +: 5]),
    .final_fcs          (original_seen[12 +: 32])
  );

  ctp_length_check mutant_length (
    .*,
    .header_bad         (mutant_bad),
    .header_early_due   (mutant_due),
    .header_early_valid (mutant_early),
    .header_early_slot  (mutant_early_slot),
    .error_valid        (mutant_seen[0]),
    .error_slot         (mutant_seen[1 +: 5]),
    .final_valid        (mutant_seen[6]),
    .final_slot         (mutant_seen[7 +: 5]),
    .final_fcs          (mutant_seen[12 +: 32])
  );

  always_comb begin
    assert (original_seen == mutant_seen);
  end

endmodule
