// Header parser
module ctp_parser
  import ctp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // beat stream from the ingress register
  input  logic                 in_valid,
  input  logic                 in_start,
  input  logic                 in_end,
  input  logic [3:0]           in_bytes,
  input  logic [BEAT_BITS-1:0] in_data,
  input  logic                 in_error,
  input  logic [SLOT_BITS-1:0] in_slot,

  // layers as known with the current beat
  output logic [3:0]           beat_index,
  output logic                 l3_present,
  output logic                 l3_absent,
  output logic [2:0]           l3_base,
  output logic                 l4_ready,
  output logic                 l4_absent,
  output logic [6:0]           l4_delta,

  // check stream, one cycle behind the beat stream
  output logic                 chk_valid,
  output logic                 chk_start,
  output logic                 chk_end,
  output logic [3:0]           chk_bytes,
  output logic [BEAT_BITS-1:0] chk_data,
  output logic                 chk_error,
  output logic [SLOT_BITS-1:0] chk_slot,
  output logic [3:0]           chk_index,

  // frame headers as known with the check-stream beat
  output logic                 frame_ipv4,
  output logic                 frame_ipv6,
  output logic [4:0]           frame_l3_base,
  output logic [3:0]           frame_ihl,
  output logic [6:0]           frame_header_end,
  output logic [15:0]          frame_ip_length
);

  localparam logic [15:0] TYPE_IPV4 = 16'h0800;
  localparam logic [15:0] TYPE_IPV6 = 16'h86DD;
  localparam logic [15:0] TYPE_CTAG = 16'h8100;
  localparam logic [15:0] TYPE_STAG = 16'h88A8;
  localparam logic [7:0] PROTOCOL_TCP = 8'd6;
  localparam logic [7:0] PROTOCOL_UDP = 8'd17;

  logic [15:0][7:0] octet;
  logic [3:0]       count_q;
  logic             tagged_q;
  logic             l3_known_q;
  logic             ipv4_q;
  logic             ipv6_q;
  logic [2:0]       base_q;
  logic [3:0]       ihl_q;
  logic             l4_present_q;
  logic             l4_absent_q;
  logic [15:0]      ip_length_q;
  logic [6:2]       header_end_q;
  logic             state_clk;

  logic [15:0]      first_type;
  logic [15:0]      inner_type;
  logic [15:0]      last_type;
  logic             first_tagged;
  logic             double_tagged;
  logic             second_beat;
  logic             late_decision;
  logic             l3_known;
  logic             ipv4;
  logic             ipv6;
  logic [2:0]       base_ipv4;
  logic [2:0]       base_ipv6;
  logic [2:0][3:0]  base_ihl;
  logic [2:0][7:0]  base_protocol;
  logic [2:0][7:0]  base_next_header;
  logic [2:0][15:0] base_total_length;
  logic [2:0][15:0] base_payload_length;
  logic [2:0]       base_first_fragment;
  logic [2:0]       base_match;
  logic             l4_match;
  logic [3:0]       ihl;
  logic [15:0]      ip_length;
  logic [2:0]       base_word;
  logic [3:0]       first_ihl;

  assign octet = in_data;

  // Read the EtherTypes at bytes 12, 16 and 20
  assign first_type = {octet[12], octet[13]};
  assign inner_type = {octet[0], octet[1]};
  assign last_type = {octet[4], octet[5]};
  assign first_tagged = first_type == TYPE_CTAG || first_type == TYPE_STAG;
  assign double_tagged = inner_type == TYPE_CTAG || inner_type == TYPE_STAG;

  // Count beats
  assign beat_index = in_start ? 4'd0 : count_q;
  assign second_beat = !in_start && count_q == 4'd1;

  // Take the IHL as zero behind a version other than 4, so that the header
  // fails as one with a short IHL wherever the IHL is read
  assign first_ihl = octet[14][7:4] == 4'd4 ? octet[14][3:0] : 4'd0;

  // Read the beat-1 header fields for each L3 base, then pick one
  assign base_ipv4[0] = ipv4_q;
  assign base_ipv6[0] = ipv6_q;
  assign base_ihl[0] = ihl_q;
  assign base_total_length[0] = {octet[0], octet[1]};
  assign base_payload_length[0] = {octet[2], octet[3]};
  assign base_next_header[0] = octet[4];
  assign base_protocol[0] = octet[7];
  assign base_first_fragment[0] = {octet[4][4:0], octet[5]} == 13'd0;

  assign base_ipv4[1] = inner_type == TYPE_IPV4;
  assign base_ipv6[1] = inner_type == TYPE_IPV6;
  assign base_ihl[1] = octet[2][7:4] == 4'd4 ? octet[2][3:0] : 4'd0;
  assign base_total_length[1] = {octet[4], octet[5]};
  assign base_payload_length[1] = {octet[6], octet[7]};
  assign base_next_header[1] = octet[8];
  assign base_protocol[1] = octet[11];
  assign base_first_fragment[1] = {octet[8][4:0], octet[9]} == 13'd0;

  assign base_ipv4[2] = last_type == TYPE_IPV4;
  assign base_ipv6[2] = last_type == TYPE_IPV6;
  assign base_ihl[2] = octet[6][7:4] == 4'd4 ? octet[6][3:0] : 4'd0;
  assign base_total_length[2] = {octet[8], octet[9]};
  assign base_payload_length[2] = {octet[10], octet[11]};
  assign base_next_header[2] = octet[12];
  assign base_protocol[2] = octet[15];
  assign base_first_fragment[2] = {octet[12][4:0], octet[13]} == 13'd0;

  // Match TCP or UDP behind each base. An IPv4 fragment other than the
  // first carries no L4 header, so a nonzero fragment offset makes L4 absent.
  always_comb begin
    for (int base = 0; base < 3; base++) begin
      logic [7:0] carried;
      carried = base_ipv4[base] ? base_protocol[base] : base_next_header[base];
      base_match[base] = (carried == PROTOCOL_TCP || carried == PROTOCOL_UDP)
                      && (base_ipv4[base] ? base_ihl[base] >= 4'd5 && base_first_fragment[base]
                                          : base_ipv6[base]);
    end
  end

  // Decide L3 on beat 0, or on beat 1 after a tag
  assign late_decision = second_beat && tagged_q;

  always_comb begin
    if (in_start) begin
      l3_known = !first_tagged;
      ipv4 = first_type == TYPE_IPV4;
      ipv6 = first_type == TYPE_IPV6;
      l3_base = 3'b001;
    end else if (late_decision) begin
      l3_known = 1'b1;
      ipv4 = double_tagged ? base_ipv4[2] : base_ipv4[1];
      ipv6 = double_tagged ? base_ipv6[2] : base_ipv6[1];
      l3_base = double_tagged ? 3'b100 : 3'b010;
    end else begin
      l3_known = l3_known_q;
      ipv4 = ipv4_q;
      ipv6 = ipv6_q;
      l3_base = base_q;
    end
  end

  assign l3_present = l3_known && (ipv4 || ipv6);
  assign l3_absent = l3_known && !(ipv4 || ipv6);

  // Decide L4 on beat 1
  always_comb begin
    l4_match = 1'b0;
    ihl = 4'd0;
    ip_length = 16'h0000;
    for (int base = 0; base < 3; base++) begin
      if (l3_base[base]) begin
        l4_match |= base_match[base];
        ihl |= base_ihl[base];
        ip_length |= base_ipv4[base] ? base_total_length[base] : base_payload_length[base];
      end
    end
  end

  assign l4_absent = l3_absent || (second_beat && !l4_match) || (!in_start && l4_absent_q);
  assign l4_ready = !in_start && l4_present_q;
  assign l4_delta = ipv4 ? {1'b0, ihl, 2'b00} : 7'd40;

  // Keep the header end in 4-byte words. Every L3 base lies 2 bytes past a word
  // boundary, so the end does too, and its two low bits are constant.
  assign base_word = l3_base[2] ? 3'd5 : l3_base[1] ? 3'd4 : 3'd3;

  // Hold the frame's parse state
  ctp_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    count_q <= beat_index == 4'd15 ? 4'd15 : beat_index + 4'd1;
    l3_known_q <= l3_known;
    ipv4_q <= ipv4;
    ipv6_q <= ipv6;
    base_q <= l3_base;
    l4_absent_q <= l4_absent;
    if (in_start) begin
      tagged_q <= first_tagged;
      ihl_q <= first_ihl;
      header_end_q <= 5'd3 + {1'b0, first_ihl};
      l4_present_q <= 1'b0;
    end
    if (second_beat) begin
      ihl_q <= ihl;
      header_end_q <= {2'b00, base_word} + {1'b0, ihl};
      ip_length_q <= ip_length;
      l4_present_q <= l3_present && l4_match;
    end
  end

  // Register the beat for the checks
  always_ff @(posedge clk) begin
    if (!rst_n)
      chk_valid <= 1'b0;
    else
      chk_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    chk_start <= in_start;
    chk_end <= in_end;
    chk_bytes <= in_bytes;
    chk_data <= in_data;
    chk_error <= in_error;
    chk_slot <= in_slot;
    chk_index <= beat_index;
  end

  // Report the frame's headers to the checks
  assign frame_ipv4 = l3_known_q && ipv4_q;
  assign frame_ipv6 = l3_known_q && ipv6_q;
  assign frame_l3_base = base_q[2] ? 5'd22 : base_q[1] ? 5'd18 : 5'd14;
  assign frame_ihl = ihl_q;
  assign frame_header_end = {header_end_q, 2'b10};
  assign frame_ip_length = ip_length_q;

endmodule
