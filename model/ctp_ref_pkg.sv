// Cymbal-CTP reference model
package ctp_ref_pkg;

  // block size
  localparam int NUM_PORTS = 8;
  localparam int NUM_CHANNELS = 2;
  localparam int NUM_SLOTS = ctp_pkg::NUM_SLOTS;
  localparam int BEAT_BYTES = 16;
  localparam int KEY_BITS = 192;
  localparam int KEY_WORDS = 12;
  localparam int TAG_BITS = 8;
  localparam int VERDICT_BITS = 46;
  localparam int DESC_BITS = 45;
  localparam int TRACKER_SLOTS = 32;
  localparam int KEY_REGISTERS = 2;
  localparam int BUFFER_BEATS = 128;

  // frame sizes in bytes, FCS included
  localparam int MIN_FRAME = 64;
  localparam int MAX_LENGTH_RESET = 1518;
  localparam int JUMBO_FRAME = 9216;

  // slot layers
  localparam logic [1:0] LAYER_L2 = 2'd0;
  localparam logic [1:0] LAYER_L3 = 2'd1;
  localparam logic [1:0] LAYER_L4 = 2'd2;
  localparam logic [1:0] LAYER_OFF = 2'd3;

  // register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_PARAMS = 12'h004;
  localparam logic [11:0] REG_PORT_ENABLE = 12'h008;
  localparam logic [11:0] REG_MAX_LENGTH = 12'h00C;
  localparam logic [11:0] REG_COMMIT = 12'h010;
  localparam logic [11:0] REG_SLOT = 12'h040;
  localparam logic [11:0] REG_SLOT_ACTIVE = 12'h0C0;
  localparam logic [11:0] REG_COUNT = 12'h400;

  // register values
  localparam logic [31:0] ID_VALUE = 32'h4354_5001;
  localparam logic [31:0] PARAMS_VALUE = {8'd0, 8'd2, 8'd8, 8'(NUM_SLOTS)};
  localparam logic [31:0] PORT_ENABLE_RESET = 32'h0000_00FF;
  localparam logic [31:0] PORT_ENABLE_MASK = 32'h0000_00FF;
  localparam logic [31:0] MAX_LENGTH_MASK = 32'h0000_3FFF;
  localparam logic [31:0] SLOT_MASK = 32'h0000_00FF;

  // event counters of a port
  localparam int COUNT_FRAMES_IN = 0;
  localparam int COUNT_FRAMES_OUT = 1;
  localparam int COUNT_LOOKUPS = 2;
  localparam int COUNT_CANCELS = 3;
  localparam int COUNT_STOMPED = 4;
  localparam int COUNT_DROP_ERROR = 5;
  localparam int COUNT_DROP_RESOURCE = 6;
  localparam int COUNT_DROP_VERDICT = 7;
  localparam int NUM_COUNTERS = 8;

  // outcomes of a frame, as a mask
  localparam int OUTCOME_FORWARD = 1;
  localparam int OUTCOME_DROP = 2;
  localparam int OUTCOME_STOMP = 4;
  localparam int OUTCOME_TRUNCATE = 8;

  // frame kinds for the builder
  localparam int KIND_IPV4 = 0;
  localparam int KIND_IPV6 = 1;
  localparam int KIND_OTHER = 2;

  // deliberate faults for the builder
  localparam int FLAW_FCS = 1;
  localparam int FLAW_CHECKSUM = 2;

  typedef byte unsigned bytes_t[$];

  // slot k in bits [8k +: 8]: layer in [7:6], byte offset in [5:0]
  typedef logic [NUM_SLOTS*8-1:0] slot_set_t;

  typedef struct {
    int          kind;
    int          tags;
    int          length;
    int          ihl;
    int          protocol;
    logic [15:0] ethertype;
    int          ip_length_delta;
    int          flaws;
    int          fragment_offset;
    bit          more_fragments;
  } frame_spec_t;

  typedef struct {
    bit l3_decided;
    bit l3_present;
    bit l3_is_ipv4;
    int l3_base;
    int l3_decision_byte;
    bit l4_decided;
    bit l4_present;
    int l4_base;
    int l4_decision_byte;
  } parse_t;

  typedef struct {
    bit mac;
    bit fcs;
    bit ipv4_header;
    bit runt;
    bit over_length;
    bit ip_length;
  } checks_t;

  typedef struct {
    bit                  complete;
    int                  beat;
    logic [KEY_BITS-1:0] key;
  } key_result_t;

  // ---------------------------------------------------------------- random source

  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  // Seed the generator
  function automatic void seed_random(int unsigned seed);
    random_state = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    if (random_state == 0) random_state = 64'h1;
  endfunction

  // Draw 32 bits (xorshift64)
  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  // Draw from low to high inclusive
  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'(random32() % (high - low + 1));
  endfunction

  // Draw true with the given percentage
  function automatic bit random_chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  function automatic byte unsigned random_byte();
    return 8'(random32());
  endfunction

  // ---------------------------------------------------------------- byte helpers

  function automatic void push16(ref bytes_t frame, input logic [15:0] value);
    frame.push_back(value[15:8]);
    frame.push_back(value[7:0]);
  endfunction

  function automatic logic [15:0] get16(const ref bytes_t frame, input int index);
    return {frame[index], frame[index+1]};
  endfunction

  function automatic void put16(ref bytes_t frame, input int index, input logic [15:0] value);
    frame[index] = value[15:8];
    frame[index+1] = value[7:0];
  endfunction

  // Sum 16-bit words in ones' complement
  function automatic logic [15:0] ones_sum(const ref bytes_t frame, input int first, input int count);
    logic [31:0] sum = 0;
    for (int i = 0; i < count; i += 2) begin
      sum += 32'({frame[first+i], (i + 1 < count) ? frame[first+i+1] : 8'h00});
      sum = {16'h0, sum[15:0]} + {16'h0, sum[31:16]};
    end
    return sum[15:0];
  endfunction

  // ---------------------------------------------------------------- CRC-32 of IEEE 802.3

  // CRC of the first count bytes, ready to append least significant byte first
  function automatic logic [31:0] crc32(const ref bytes_t frame, input int count);
    logic [31:0] crc = 32'hFFFF_FFFF;
    for (int i = 0; i < count; i++) begin
      crc ^= {24'h0, frame[i]};
      for (int b = 0; b < 8; b++) crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
    end
    return ~crc;
  endfunction

  // FCS that the frame carries in its last four bytes
  function automatic logic [31:0] carried_fcs(const ref bytes_t frame);
    int n = frame.size();
    return {frame[n-1], frame[n-2], frame[n-3], frame[n-4]};
  endfunction

  function automatic void append_fcs(ref bytes_t frame);
    logic [31:0] fcs = crc32(frame, frame.size());
    for (int i = 0; i < 4; i++) frame.push_back(fcs[8*i +: 8]);
  endfunction

  // ---------------------------------------------------------------- frame builder

  function automatic frame_spec_t make_spec(int kind, int length);
    frame_spec_t spec;
    spec.kind = kind;
    spec.tags = 0;
    spec.length = length;
    spec.ihl = 5;
    spec.protocol = 17;
    spec.ethertype = 16'h0806;
    spec.ip_length_delta = 0;
    spec.flaws = 0;
    spec.fragment_offset = 0;
    spec.more_fragments = 0;
    return spec;
  endfunction

  // Draw a frame of any supported shape
  function automatic frame_spec_t random_spec(int min_length, int max_length);
    frame_spec_t spec;
    int roll = random_range(0, 99);
    spec = make_spec(roll < 55 ? KIND_IPV4 : (roll < 80 ? KIND_IPV6 : KIND_OTHER), random_range(min_length, max_length));
    roll = random_range(0, 99);
    spec.tags = roll < 60 ? 0 : (roll < 80 ? 1 : (roll < 95 ? 2 : 3));
    spec.ihl = random_chance(70) ? 5 : random_range(6, 15);
    roll = random_range(0, 99);
    spec.protocol = roll < 45 ? 17 : (roll < 90 ? 6 : (roll < 95 ? 1 : 59));
    if (spec.length - 4 < 14 + 4 * spec.tags + 4 * spec.ihl) spec.ihl = 5;
    if (spec.length >= MIN_FRAME && spec.length - 4 < 14 + 4 * spec.tags + (spec.kind == KIND_IPV6 ? 40 : 20)) begin
      spec.length = 14 + 4 * spec.tags + (spec.kind == KIND_IPV6 ? 40 : 20) + 4;
    end
    case (random_range(0, 3))
      0: spec.ethertype = 16'h0806;
      1: spec.ethertype = 16'h88CC;
      2: spec.ethertype = 16'h8847;
      default: spec.ethertype = 16'h0801;
    endcase
    return spec;
  endfunction

  // An unfragmented datagram carries don't-fragment, a fragment carries more-fragments and its offset in 8-byte units.
  function automatic void push_ipv4_header(ref bytes_t frame, input int ihl, input int total_length, input int protocol,
                                           input int fragment_offset = 0, input bit more_fragments = 0);
    int start = frame.size();
    int words = (ihl < 5) ? 5 : ihl;
    bit fragment = more_fragments || fragment_offset != 0;
    frame.push_back({4'd4, 4'(ihl)});
    frame.push_back(random_byte());
    push16(frame, 16'(total_length));
    push16(frame, 16'(random32()));
    push16(frame, {1'b0, !fragment, more_fragments, 13'(fragment_offset)});
    frame.push_back(8'(random_range(1, 255)));
    frame.push_back(8'(protocol));
    push16(frame, 16'h0000);
    repeat (8 + 4 * (words - 5)) frame.push_back(random_byte());
    put16(frame, start + 10, ~ones_sum(frame, start, 4 * words));
  endfunction

  function automatic void push_ipv6_header(ref bytes_t frame, input int payload_length, input int next_header);
    frame.push_back(8'h60);
    repeat (3) frame.push_back(random_byte());
    push16(frame, 16'(payload_length));
    frame.push_back(8'(next_header));
    frame.push_back(8'(random_range(1, 255)));
    repeat (32) frame.push_back(random_byte());
  endfunction

  function automatic void push_l4_header(ref bytes_t frame, input int protocol, input int l4_bytes);
    if (protocol == 17) begin
      push16(frame, 16'(random32()));
      push16(frame, 16'(random32()));
      push16(frame, 16'(l4_bytes));
      push16(frame, 16'h0000);
    end else if (protocol == 6) begin
      push16(frame, 16'(random32()));
      push16(frame, 16'(random32()));
      repeat (8) frame.push_back(random_byte());
      push16(frame, 16'h5018);
      push16(frame, 16'(random32()));
      push16(frame, 16'h0000);
      push16(frame, 16'h0000);
    end
  endfunction

  // Build a whole frame with random addresses and payload and a correct FCS unless a flaw is asked for
  function automatic bytes_t build_frame(frame_spec_t spec);
    bytes_t frame;
    int l3_base;
    int l3_bytes;
    int body;

    // addresses and tags
    repeat (12) frame.push_back(random_byte());
    frame[0][0] = 1'b0;
    for (int t = 0; t < spec.tags; t++) begin
      push16(frame, (spec.tags >= 2 && t == 0) ? 16'h88A8 : 16'h8100);
      push16(frame, 16'(random32()) & 16'h0FFF);
    end
    l3_base = frame.size() + 2;
    l3_bytes = spec.length - 4 - l3_base;

    // network and transport headers
    case (spec.kind)
      KIND_IPV4: begin
        push16(frame, 16'h0800);
        push_ipv4_header(frame, spec.ihl, l3_bytes + spec.ip_length_delta, spec.protocol, spec.fragment_offset,
                         spec.more_fragments);
        if (spec.fragment_offset == 0) push_l4_header(frame, spec.protocol, l3_bytes - 4 * spec.ihl);
        if ((spec.flaws & FLAW_CHECKSUM) != 0) frame[l3_base+10] ^= 8'h01;
      end
      KIND_IPV6: begin
        push16(frame, 16'h86DD);
        push_ipv6_header(frame, l3_bytes - 40 + spec.ip_length_delta, spec.protocol);
        push_l4_header(frame, spec.protocol, l3_bytes - 40);
      end
      default: push16(frame, spec.ethertype);
    endcase

    // payload, or cut short for a runt
    body = (spec.length > 4) ? spec.length - 4 : 0;
    while (frame.size() < body) frame.push_back(random_byte());
    while (frame.size() > body) void'(frame.pop_back());
    append_fcs(frame);
    while (frame.size() > spec.length) void'(frame.pop_back());
    if ((spec.flaws & FLAW_FCS) != 0 && frame.size() >= 4) begin
      int index = frame.size() - 1 - random_range(0, 3);
      byte unsigned flip = 8'(1 << random_range(0, 7));
      frame[index] = frame[index] ^ flip;
    end
    return frame;
  endfunction

  // ---------------------------------------------------------------- parser

  // Read the IHL as zero behind a version other than 4, so that such a header fails as a short one
  // (Requirements for IP Version 4 Routers, section 5.2.2)
  function automatic int ipv4_ihl(const ref bytes_t frame, input int base);
    if (frame[base][7:4] != 4'd4) return 0;
    return int'(frame[base][3:0]);
  endfunction

  // Parse the bytes received so far, with ended set once no more will come
  function automatic parse_t parse_frame(const ref bytes_t frame, input bit ended);
    parse_t parse;
    int n = frame.size();
    int type_at = 12;
    int tags = 0;
    logic [15:0] ethertype;

    parse = '{default: 0};
    parse.l3_decision_byte = -1;
    parse.l4_decision_byte = -1;

    // walk up to two tags to the final EtherType
    forever begin
      if (n < type_at + 2) begin
        if (ended) begin
          parse.l3_decided = 1;
          parse.l4_decided = 1;
          parse.l3_decision_byte = n - 1;
          parse.l4_decision_byte = n - 1;
        end
        return parse;
      end
      ethertype = get16(frame, type_at);
      if ((ethertype == 16'h8100 || ethertype == 16'h88A8) && tags < 2) begin
        type_at += 4;
        tags++;
      end else begin
        break;
      end
    end

    // network layer
    parse.l3_decided = 1;
    parse.l3_decision_byte = type_at + 1;
    parse.l3_base = type_at + 2;
    parse.l3_present = (ethertype == 16'h0800 || ethertype == 16'h86DD);
    parse.l3_is_ipv4 = (ethertype == 16'h0800);
    if (!parse.l3_present) begin
      parse.l4_decided = 1;
      parse.l4_decision_byte = parse.l3_decision_byte;
      return parse;
    end

    // transport layer
    if (parse.l3_is_ipv4) begin
      int ihl;
      int protocol;
      int fragment_offset;
      if (n < parse.l3_base + 10) begin
        if (ended) begin
          parse.l4_decided = 1;
          parse.l4_decision_byte = n - 1;
        end
        return parse;
      end
      ihl = ipv4_ihl(frame, parse.l3_base);
      protocol = int'(frame[parse.l3_base+9]);
      fragment_offset = int'(get16(frame, parse.l3_base + 6) & 16'h1FFF);
      parse.l4_decided = 1;
      parse.l4_decision_byte = parse.l3_base + 9;
      parse.l4_present = (ihl >= 5) && (protocol == 6 || protocol == 17) && fragment_offset == 0;
      parse.l4_base = parse.l3_base + 4 * ihl;
    end else begin
      int next_header;
      if (n < parse.l3_base + 7) begin
        if (ended) begin
          parse.l4_decided = 1;
          parse.l4_decision_byte = n - 1;
        end
        return parse;
      end
      next_header = int'(frame[parse.l3_base+6]);
      parse.l4_decided = 1;
      parse.l4_decision_byte = parse.l3_base + 6;
      parse.l4_present = (next_header == 6 || next_header == 17);
      parse.l4_base = parse.l3_base + 40;
    end
    return parse;
  endfunction

  // An IPv4 fragment other than the first, which has no L4
  function automatic bit later_fragment(const ref bytes_t frame);
    parse_t parse = parse_frame(frame, 1);
    if (!parse.l3_present || !parse.l3_is_ipv4 || frame.size() < parse.l3_base + 8) return 0;
    return (get16(frame, parse.l3_base + 6) & 16'h1FFF) != 0;
  endfunction

  // ---------------------------------------------------------------- extractor slots and key

  function automatic slot_set_t reset_slots();
    slot_set_t slots;
    for (int k = 0; k < NUM_SLOTS; k++) slots[8*k +: 8] = {LAYER_L2, 6'(2 * k)};
    return slots;
  endfunction

  // Find the key and its completing beat from the bytes so far (complete stays clear while a slot waits)
  function automatic key_result_t frame_key(const ref bytes_t frame, input bit ended, input slot_set_t slots);
    key_result_t result;
    parse_t parse = parse_frame(frame, ended);
    int n = frame.size();
    int last_byte = 0;

    result.complete = 1;
    result.key = '0;
    for (int k = 0; k < NUM_SLOTS; k++) begin
      logic [1:0] layer = slots[8*k+6 +: 2];
      int offset = int'(slots[8*k +: 6]);
      bit decided;
      bit present;
      int base;
      int decision_byte;
      int done_byte;

      // layer presence and base
      case (layer)
        LAYER_L2: begin
          decided = 1;
          present = 1;
          base = 0;
          decision_byte = 0;
        end
        LAYER_L3: begin
          decided = parse.l3_decided;
          present = parse.l3_present;
          base = parse.l3_base;
          decision_byte = parse.l3_decision_byte;
        end
        LAYER_L4: begin
          decided = parse.l4_decided;
          present = parse.l4_present;
          base = parse.l4_base;
          decision_byte = parse.l4_decision_byte;
        end
        default: begin
          decided = 1;
          present = 0;
          base = 0;
          decision_byte = 0;
        end
      endcase

      // capture, absence or end of frame, whichever beat comes first
      if (!decided) begin
        done_byte = -1;
      end else if (!present) begin
        done_byte = (layer == LAYER_OFF) ? 0 : decision_byte;
      end else if (base + offset + 1 < n) begin
        done_byte = base + offset + 1;
        result.key[16*(k % KEY_WORDS) +: 16] ^= get16(frame, base + offset);
      end else begin
        done_byte = ended ? n - 1 : -1;
      end
      if (ended && (done_byte < 0 || done_byte > n - 1)) done_byte = n - 1;
      if (done_byte < 0) begin
        result.complete = 0;
      end else if (done_byte > last_byte) begin
        last_byte = done_byte;
      end
    end
    result.beat = last_byte / BEAT_BYTES;
    return result;
  endfunction

  // ---------------------------------------------------------------- frame checks

  function automatic checks_t check_frame(const ref bytes_t frame, input bit mac_error, input int max_length);
    checks_t checks;
    parse_t parse = parse_frame(frame, 1);
    int n = frame.size();

    checks = '{default: 0};
    checks.mac = mac_error;
    checks.fcs = (n < 4) || (crc32(frame, n - 4) != carried_fcs(frame));
    checks.runt = n < MIN_FRAME;
    checks.over_length = n > max_length;

    // IPv4 header and IP length
    if (parse.l3_present) begin
      int base = parse.l3_base;
      int expected;
      if (parse.l3_is_ipv4) begin
        int ihl = (n > base) ? ipv4_ihl(frame, base) : 0;
        if (ihl < 5 || n < base + 4 * ihl) checks.ipv4_header = 1;
        else checks.ipv4_header = ones_sum(frame, base, 4 * ihl) != 16'hFFFF;
        if (n < base + 4) begin
          checks.ip_length = 1;
        end else begin
          int total_length = int'(get16(frame, base + 2));
          expected = base + total_length + 4;
          checks.ip_length = (expected > n) || (n > MIN_FRAME && expected < n);

          // fail a total length below the header
          if (total_length < 4 * ihl) checks.ip_length = 1;
        end
      end else begin
        if (n < base + 6) begin
          checks.ip_length = 1;
        end else begin
          expected = base + 40 + int'(get16(frame, base + 4)) + 4;
          checks.ip_length = (expected > n) || (n > MIN_FRAME && expected < n);
        end
      end
    end
    return checks;
  endfunction

  function automatic bit has_error(checks_t checks);
    return checks.mac || checks.fcs || checks.ipv4_header || checks.runt || checks.over_length || checks.ip_length;
  endfunction

  function automatic string checks_text(checks_t checks);
    string text = "";
    if (checks.mac) text = {text, " mac"};
    if (checks.fcs) text = {text, " fcs"};
    if (checks.ipv4_header) text = {text, " ipv4"};
    if (checks.runt) text = {text, " runt"};
    if (checks.over_length) text = {text, " over"};
    if (checks.ip_length) text = {text, " iplen"};
    if (text == "") text = " none";
    return text;
  endfunction

  // ---------------------------------------------------------------- release and outcome

  // Bytes of a stomped frame: the FCS replaced by the inverse of the correct one
  function automatic bytes_t stomped_bytes(const ref bytes_t frame);
    bytes_t result = frame;
    int n = frame.size();
    logic [31:0] fcs;
    if (n < 4) return result;
    fcs = ~crc32(frame, n - 4);
    for (int i = 0; i < 4; i++) result[n-4+i] = fcs[8*i +: 8];
    return result;
  endfunction

  // Outcomes that the specification allows for a frame from what is known of it
  function automatic int allowed_outcomes(bit error, bit answered, bit drop_verdict, bit cancelled, bit resource);
    int mask;
    if (answered && drop_verdict) return OUTCOME_DROP;
    mask = error ? (OUTCOME_DROP | OUTCOME_STOMP) : OUTCOME_FORWARD;
    if (cancelled) mask = (mask & ~OUTCOME_FORWARD) | OUTCOME_DROP;
    if (resource) mask |= OUTCOME_DROP | OUTCOME_TRUNCATE;
    if (!answered) mask = OUTCOME_DROP;
    return mask;
  endfunction

  // Drop counters (as a mask of counter indices) that may count a dropped frame
  function automatic int allowed_drop_counters(bit error, bit drop_verdict, bit resource);
    int mask = 0;
    if (error) mask |= 1 << COUNT_DROP_ERROR;
    if (drop_verdict) mask |= 1 << COUNT_DROP_VERDICT;
    if (resource) mask |= 1 << COUNT_DROP_RESOURCE;
    return mask;
  endfunction

  function automatic string outcome_text(int mask);
    string text = "";
    if ((mask & OUTCOME_FORWARD) != 0) text = {text, " forward"};
    if ((mask & OUTCOME_DROP) != 0) text = {text, " drop"};
    if ((mask & OUTCOME_STOMP) != 0) text = {text, " stomp"};
    if ((mask & OUTCOME_TRUNCATE) != 0) text = {text, " truncate"};
    return text;
  endfunction

  // ---------------------------------------------------------------- registers

  // Whether an offset holds a register
  function automatic bit register_mapped(logic [11:0] address);
    int offset = int'(address);
    if (address[1:0] != 2'b00) return 0;
    if (offset <= int'(REG_COMMIT)) return 1;
    if (offset >= int'(REG_SLOT) && offset < int'(REG_SLOT) + 4 * NUM_SLOTS) return 1;
    if (offset >= int'(REG_SLOT_ACTIVE) && offset < int'(REG_SLOT_ACTIVE) + 4 * NUM_SLOTS) return 1;
    if (offset >= int'(REG_COUNT) && offset < int'(REG_COUNT) + 32 * NUM_PORTS) return 1;
    return 0;
  endfunction

  function automatic logic [11:0] counter_address(int port, int counter);
    return REG_COUNT + 12'(32 * port + 4 * counter);
  endfunction

  function automatic string counter_name(int counter);
    case (counter)
      COUNT_FRAMES_IN: return "frames_in";
      COUNT_FRAMES_OUT: return "frames_out";
      COUNT_LOOKUPS: return "lookups";
      COUNT_CANCELS: return "cancels";
      COUNT_STOMPED: return "stomped";
      COUNT_DROP_ERROR: return "drop_error";
      COUNT_DROP_RESOURCE: return "drop_resource";
      default: return "drop_verdict";
    endcase
  endfunction

endpackage
