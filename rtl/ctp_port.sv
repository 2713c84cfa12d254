// Port partition
module ctp_port
  import ctp_pkg::*;
(
  input  logic                             clk_core,
  input  logic                             rst_core_n,
  input  logic                             scan_en,
  input  logic [PORT_CHAINS-1:0]           scan_in,
  output logic [PORT_CHAINS-1:0]           scan_out,

  // MAC ingress
  input  logic                             mac_valid,
  input  logic                             mac_start,
  input  logic                             mac_end,
  input  logic                             mac_error,
  input  logic [3:0]                       mac_bytes,
  input  logic [BEAT_BITS-1:0]             mac_data,

  // frame stream to the fabric
  output logic                             tx_valid,
  output logic                             tx_start,
  output logic                             tx_end,
  output logic                             tx_error,
  output logic [3:0]                       tx_bytes,
  output logic [BEAT_BITS-1:0]             tx_data,
  output logic [DESC_BITS-1:0]             tx_desc,

  // lookup request to the arbiter
  output logic                             req_valid,
  output logic [SLOT_BITS-1:0]             req_slot,
  output logic [KEY_BITS-1:0]              req_key,
  input  logic                             req_grant,

  // cancel to the cancel merge
  output logic                             cancel_valid,
  output logic [SLOT_BITS-1:0]             cancel_slot,
  input  logic                             cancel_done,

  // responses on the two broadcast buses
  input  logic [NUM_CHANNELS-1:0]          rsp_valid,
  input  logic [NUM_CHANNELS*SLOT_BITS-1:0] rsp_slot,
  input  logic [NUM_CHANNELS*VERDICT_BITS-1:0] rsp_verdict,

  // active configuration
  input  logic                             cfg_enable,
  input  logic [LEN_BITS-1:0]              cfg_max_len,
  input  logic [NUM_SLOTS*SLOT_CFG_BITS-1:0] cfg_slots,

  // counter events
  output logic [NUM_EVENTS-1:0]            event_pulse
);

  // partition reset and configuration
  logic                               rst_q;
  logic                               cfg_enable_q;
  logic [LEN_BITS-1:0]                cfg_max_len_q;
  logic [NUM_SLOTS*SLOT_CFG_BITS-1:0] cfg_slots_q;
  logic                               req_grant_q;
  logic                               cancel_done_q;

  // beat stream
  logic                               in_valid;
  logic                               in_start;
  logic                               in_end;
  logic                               in_error;
  logic [3:0]                         in_bytes;
  logic [BEAT_BITS-1:0]               in_data;
  logic [SLOT_BITS-1:0]               in_slot;
  logic [SLOT_BITS-1:0]               frame_slot;

  // layers
  logic [3:0]                         beat_index;
  logic                               l3_present;
  logic                               l3_absent;
  logic [2:0]                         l3_base;
  logic                               l4_ready;
  logic                               l4_absent;
  logic [6:0]                         l4_delta;

  // check stream
  logic                               chk_valid;
  logic                               chk_start;
  logic                               chk_end;
  logic [3:0]                         chk_bytes;
  logic [BEAT_BITS-1:0]               chk_data;
  logic                               chk_error;
  logic [SLOT_BITS-1:0]               chk_slot;
  logic [3:0]                         chk_index;
  logic                               frame_ipv4;
  logic                               frame_ipv6;
  logic [4:0]                         frame_l3_base;
  logic [3:0]                         frame_ihl;
  logic [15:0]                        frame_ip_length;
  logic [6:0]                         frame_header_end;

  // check results
  logic                               fcs_bad;
  logic [31:0]                        fcs;
  logic                               header_bad;
  logic                               header_early_valid;
  logic                               header_early_due;
  logic [SLOT_BITS-1:0]               header_early_slot;
  logic                               error_valid;
  logic [SLOT_BITS-1:0]               error_slot;
  logic                               final_valid;
  logic [SLOT_BITS-1:0]               final_slot;
  logic [31:0]                        final_fcs;

  // lookup progress
  logic                               bank_free;
  logic                               issue_valid;
  logic [SLOT_BITS-1:0]               issue_slot;
  logic                               skip_valid;
  logic [SLOT_BITS-1:0]               skip_slot;
  logic                               granted_valid;
  logic [SLOT_BITS-1:0]               granted_slot;

  // tracker, buffer and egress
  logic                               slot_free;
  logic [SLOT_BITS-1:0]               alloc_slot;
  logic                               write_valid;
  logic [BUFFER_ADDR_BITS:0]          write_ptr;
  logic                               buffer_full;
  logic                               read_enable;
  logic [BUFFER_ADDR_BITS:0]          read_ptr;
  logic [BEAT_BITS-1:0]               read_data;
  logic                               head_valid;
  logic [SLOT_BITS-1:0]               head_slot;
  logic                               start_now;
  logic                               drop_now;
  logic                               arriving_open;
  logic [TRACKER_SLOTS-1:0][BUFFER_ADDR_BITS:0] entry_tail;
  logic [TRACKER_SLOTS-1:0][3:0]      entry_last_bytes;
  logic [TRACKER_SLOTS-1:0]           entry_ovf;
  logic [TRACKER_SLOTS-1:0]           entry_final;
  logic [TRACKER_SLOTS-1:0]           entry_error;
  logic [DESC_BITS-1:0]               head_desc;
  logic                               cur_active;
  logic                               cur_busy;
  logic [SLOT_BITS-1:0]               cur_slot;
  logic                               prefetch_ok;

  // counter events
  logic                               frame_in_event;
  logic                               ingress_drop_event;
  logic                               frame_out_event;
  logic                               stomp_event;
  logic                               drop_error_event;
  logic                               drop_verdict_event;
  logic                               overflow_drop_event;
  logic                               cancel_event;
  logic [NUM_EVENTS-1:0]              event_next;

  // Register the reset at the boundary
  always_ff @(posedge clk_core) begin
    rst_q <= rst_core_n;
  end

  // Register the configuration at the boundary. It takes its reset values
  // with the core, because after a one-cycle reset a frame at E+3 would
  // otherwise be parsed with the set from before the reset.
  always_ff @(posedge clk_core) begin
    if (!rst_q) begin
      cfg_enable_q <= 1'b1;
      cfg_max_len_q <= MAX_LENGTH_RESET;
      cfg_slots_q <= slots_reset();
    end else begin
      cfg_enable_q <= cfg_enable;
      cfg_max_len_q <= cfg_max_len;
      cfg_slots_q <= cfg_slots;
    end
  end

  // Register the grant and the cancel handshake
  always_ff @(posedge clk_core) begin
    if (!rst_q) begin
      req_grant_q <= 1'b0;
      cancel_done_q <= 1'b0;
    end else begin
      req_grant_q <= req_grant;
      cancel_done_q <= cancel_done;
    end
  end

  // Tie the scan outputs, since the chains are stitched in the layout
  assign scan_out = '0;

  ctp_ingress u_ingress (
    .clk            (clk_core),
    .rst_n          (rst_q),
    .mac_valid      (mac_valid),
    .mac_start      (mac_start),
    .mac_end        (mac_end),
    .mac_error      (mac_error),
    .mac_bytes      (mac_bytes),
    .mac_data       (mac_data),
    .cfg_enable_q   (cfg_enable_q),
    .slot_free      (slot_free),
    .alloc_slot     (alloc_slot),
    .bank_free      (bank_free),
    .in_valid       (in_valid),
    .in_start       (in_start),
    .in_end         (in_end),
    .in_error       (in_error),
    .in_bytes       (in_bytes),
    .in_data        (in_data),
    .in_slot        (in_slot),
    .frame_slot     (frame_slot),
    .frame_in_event (frame_in_event),
    .drop_event     (ingress_drop_event)
  );

  ctp_parser u_parser (
    .clk              (clk_core),
    .rst_n            (rst_q),
    .scan_en          (scan_en),
    .in_valid         (in_valid),
    .in_start         (in_start),
    .in_end           (in_end),
    .in_bytes         (in_bytes),
    .in_data          (in_data),
    .in_error         (in_error),
    .in_slot          (in_slot),
    .beat_index       (beat_index),
    .l3_present       (l3_present),
    .l3_absent        (l3_absent),
    .l3_base          (l3_base),
    .l4_ready         (l4_ready),
    .l4_absent        (l4_absent),
    .l4_delta         (l4_delta),
    .chk_valid        (chk_valid),
    .chk_start        (chk_start),
    .chk_end          (chk_end),
    .chk_bytes        (chk_bytes),
    .chk_data         (chk_data),
    .chk_error        (chk_error),
    .chk_slot         (chk_slot),
    .chk_index        (chk_index),
    .frame_ipv4       (frame_ipv4),
    .frame_ipv6       (frame_ipv6),
    .frame_l3_base    (frame_l3_base),
    .frame_ihl        (frame_ihl),
    .frame_header_end (frame_header_end),
    .frame_ip_length  (frame_ip_length)
  );

  ctp_keygen u_keygen (
    .clk           (clk_core),
    .rst_n         (rst_q),
    .scan_en       (scan_en),
    .in_valid      (in_valid),
    .in_start      (in_start),
    .in_end        (in_end),
    .in_bytes      (in_bytes),
    .in_data       (in_data),
    .in_error      (in_error),
    .in_slot       (in_slot),
    .cfg_slots_q   (cfg_slots_q),
    .bank_free     (bank_free),
    .beat_index    (beat_index),
    .l3_present    (l3_present),
    .l3_absent     (l3_absent),
    .l3_base       (l3_base),
    .l4_ready      (l4_ready),
    .l4_absent     (l4_absent),
    .l4_delta      (l4_delta),
    .error_valid   (error_valid),
    .error_slot    (error_slot),
    .req_valid     (req_valid),
    .req_slot      (req_slot),
    .req_key       (req_key),
    .req_grant     (req_grant_q),
    .issue_valid   (issue_valid),
    .issue_slot    (issue_slot),
    .skip_valid    (skip_valid),
    .skip_slot     (skip_slot),
    .granted_valid (granted_valid),
    .granted_slot  (granted_slot)
  );

  ctp_crc32 u_crc32 (
    .clk       (clk_core),
    .rst_n     (rst_q),
    .scan_en   (scan_en),
    .in_end    (in_end),
    .in_bytes  (in_bytes),
    .chk_valid (chk_valid),
    .chk_start (chk_start),
    .chk_end   (chk_end),
    .chk_bytes (chk_bytes),
    .chk_data  (chk_data),
    .fcs_bad   (fcs_bad),
    .fcs       (fcs)
  );

  ctp_ipv4_csum u_ipv4_csum (
    .clk              (clk_core),
    .rst_n            (rst_q),
    .scan_en          (scan_en),
    .chk_valid        (chk_valid),
    .chk_start        (chk_start),
    .chk_end          (chk_end),
    .chk_bytes        (chk_bytes),
    .chk_data         (chk_data),
    .chk_slot         (chk_slot),
    .chk_index        (chk_index),
    .frame_ipv4       (frame_ipv4),
    .frame_l3_base    (frame_l3_base),
    .frame_ihl        (frame_ihl),
    .frame_header_end (frame_header_end),
    .header_bad       (header_bad),
    .early_valid      (header_early_valid),
    .early_slot       (header_early_slot),
    .early_due        (header_early_due)
  );

  ctp_length_check u_length_check (
    .clk                (clk_core),
    .rst_n              (rst_q),
    .scan_en            (scan_en),
    .in_valid           (in_valid),
    .in_start           (in_start),
    .cfg_max_len_q      (cfg_max_len_q),
    .chk_valid          (chk_valid),
    .chk_start          (chk_start),
    .chk_end            (chk_end),
    .chk_bytes          (chk_bytes),
    .chk_error          (chk_error),
    .chk_slot           (chk_slot),
    .frame_ipv4         (frame_ipv4),
    .frame_ipv6         (frame_ipv6),
    .frame_l3_base      (frame_l3_base),
    .frame_ihl          (frame_ihl),
    .frame_ip_length    (frame_ip_length),
    .fcs_bad            (fcs_bad),
    .fcs                (fcs),
    .header_bad         (header_bad),
    .header_early_valid (header_early_valid),
    .header_early_slot  (header_early_slot),
    .header_early_due   (header_early_due),
    .error_valid        (error_valid),
    .error_slot         (error_slot),
    .final_valid        (final_valid),
    .final_slot         (final_slot),
    .final_fcs          (final_fcs)
  );

  ctp_tracker u_tracker (
    .clk                 (clk_core),
    .rst_n               (rst_q),
    .scan_en             (scan_en),
    .in_valid            (in_valid),
    .in_start            (in_start),
    .in_end              (in_end),
    .in_bytes            (in_bytes),
    .in_slot             (in_slot),
    .frame_slot          (frame_slot),
    .slot_free           (slot_free),
    .alloc_slot          (alloc_slot),
    .write_ptr           (write_ptr),
    .buffer_full         (buffer_full),
    .write_valid         (write_valid),
    .issue_valid         (issue_valid),
    .issue_slot          (issue_slot),
    .skip_valid          (skip_valid),
    .skip_slot           (skip_slot),
    .granted_valid       (granted_valid),
    .granted_slot        (granted_slot),
    .error_valid         (error_valid),
    .error_slot          (error_slot),
    .final_valid         (final_valid),
    .final_slot          (final_slot),
    .rsp_valid           (rsp_valid),
    .rsp_slot            (rsp_slot),
    .rsp_verdict         (rsp_verdict),
    .cancel_done         (cancel_done_q),
    .cancel_valid        (cancel_valid),
    .cancel_slot         (cancel_slot),
    .cur_active          (cur_active),
    .cur_busy            (cur_busy),
    .cur_slot            (cur_slot),
    .prefetch_ok         (prefetch_ok),
    .head_valid          (head_valid),
    .head_slot           (head_slot),
    .start_now           (start_now),
    .drop_now            (drop_now),
    .arriving_open       (arriving_open),
    .entry_tail          (entry_tail),
    .entry_last_bytes    (entry_last_bytes),
    .entry_ovf           (entry_ovf),
    .entry_final         (entry_final),
    .entry_error         (entry_error),
    .head_desc           (head_desc),
    .drop_error_event    (drop_error_event),
    .drop_verdict_event  (drop_verdict_event),
    .drop_resource_event (overflow_drop_event),
    .cancel_event        (cancel_event)
  );

  ctp_holdbuf u_holdbuf (
    .clk         (clk_core),
    .rst_n       (rst_q),
    .write_valid (write_valid),
    .write_data  (in_data),
    .write_ptr   (write_ptr),
    .full        (buffer_full),
    .read_enable (read_enable),
    .read_ptr    (read_ptr),
    .read_data   (read_data)
  );

  ctp_egress u_egress (
    .clk              (clk_core),
    .rst_n            (rst_q),
    .scan_en          (scan_en),
    .head_valid       (head_valid),
    .head_slot        (head_slot),
    .start_now        (start_now),
    .drop_now         (drop_now),
    .arriving_open    (arriving_open),
    .frame_slot       (frame_slot),
    .entry_tail       (entry_tail),
    .entry_last_bytes (entry_last_bytes),
    .entry_ovf        (entry_ovf),
    .entry_final      (entry_final),
    .entry_error      (entry_error),
    .head_desc        (head_desc),
    .cur_active       (cur_active),
    .cur_busy         (cur_busy),
    .cur_slot         (cur_slot),
    .prefetch_ok      (prefetch_ok),
    .write_ptr        (write_ptr),
    .read_enable      (read_enable),
    .read_ptr         (read_ptr),
    .read_data        (read_data),
    .final_valid      (final_valid),
    .final_slot       (final_slot),
    .final_fcs        (final_fcs),
    .tx_valid         (tx_valid),
    .tx_start         (tx_start),
    .tx_end           (tx_end),
    .tx_error         (tx_error),
    .tx_bytes         (tx_bytes),
    .tx_data          (tx_data),
    .tx_desc          (tx_desc),
    .frame_out_event  (frame_out_event),
    .stomp_event      (stomp_event)
  );

  // Register the counter events. A resource drop is seen at a first beat or at an overflow,
  // and one beat never has both.
  always_comb begin
    event_next = '0;
    event_next[EVENT_FRAME_IN] = frame_in_event;
    event_next[EVENT_FRAME_OUT] = frame_out_event;
    event_next[EVENT_LOOKUP] = issue_valid;
    event_next[EVENT_CANCEL] = cancel_event;
    event_next[EVENT_STOMP] = stomp_event;
    event_next[EVENT_DROP_ERROR] = drop_error_event;
    event_next[EVENT_DROP_RESOURCE] = ingress_drop_event || overflow_drop_event;
    event_next[EVENT_DROP_VERDICT] = drop_verdict_event;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_q) begin
      event_pulse <= '0;
    end else begin
      event_pulse <= event_next;
    end
  end

  // Judge assertions only after four reset cycles in a row. A netlist run
  // starts from random register values, so the reset pipeline can show a
  // false low for up to three cycles before the real reset arrives.
  bit [3:0] reset_history = '0;
  bit       reset_seen = 1'b0;

  always @(posedge clk_core) begin
    reset_history <= {reset_history[2:0], rst_q !== 1'b1};
    if (&reset_history) begin
      reset_seen <= 1'b1;
    end
  end

  // Check that no two resource drops meet
  always_ff @(posedge clk_core) begin
    if (rst_q && reset_seen) begin
      a_one_resource_drop: assert (!(ingress_drop_event && overflow_drop_event));
    end
  end

endmodule
