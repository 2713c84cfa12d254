// Arbiter against its reference
module arbiter_tb;
  import ctp_pkg::*;

  localparam int CHANNEL_ENTRIES = 4;
  localparam int PHASE_CYCLES = 2000;
  localparam int REPORT_CYCLES = 100000;
  localparam int MISMATCH_LIMIT = 8;

  // A grant passes the lane register and the channel register before
  // sent_valid can report it, so a request leaves three cycles after its
  // grant at the earliest
  localparam int EARLIEST_LEAVE = 3;

  logic                              clk = 1'b0;
  logic                              rst_n = 1'b0;
  logic [NUM_PORTS-1:0]              req_valid = '0;
  logic [NUM_PORTS*SLOT_BITS-1:0]    req_slot = '0;
  logic [NUM_CHANNELS-1:0]           sent_valid = '0;
  logic [NUM_CHANNELS*PORT_BITS-1:0] sent_port = '0;

  logic [NUM_PORTS-1:0]              req_grant;
  logic [NUM_CHANNELS*NUM_PORTS-1:0] lane_grant;
  logic [NUM_PORTS-1:0]              in_flight;
  logic [NUM_PORTS*SLOT_BITS-1:0]    in_flight_slot;

  logic [NUM_PORTS-1:0]              reference_req_grant;
  logic [NUM_CHANNELS*NUM_PORTS-1:0] reference_lane_grant;
  logic [NUM_PORTS-1:0]              reference_in_flight;
  logic [NUM_PORTS*SLOT_BITS-1:0]    reference_in_flight_slot;

  ctp_lookup_arbiter #(
    .CHANNEL_ENTRIES (CHANNEL_ENTRIES)
  ) u_arbiter (
    .clk            (clk),
    .rst_n          (rst_n),
    .req_valid      (req_valid),
    .req_slot       (req_slot),
    .req_grant      (req_grant),
    .lane_grant     (lane_grant),
    .sent_valid     (sent_valid),
    .sent_port      (sent_port),
    .in_flight      (in_flight),
    .in_flight_slot (in_flight_slot)
  );

  arbiter_reference #(
    .CHANNEL_ENTRIES (CHANNEL_ENTRIES)
  ) u_reference (
    .clk            (clk),
    .rst_n          (rst_n),
    .req_valid      (req_valid),
    .req_slot       (req_slot),
    .req_grant      (reference_req_grant),
    .lane_grant     (reference_lane_grant),
    .sent_valid     (sent_valid),
    .sent_port      (sent_port),
    .in_flight      (reference_in_flight),
    .in_flight_slot (reference_in_flight_slot)
  );

  always #1 clk = !clk;

  // Random numbers from a seed of the run
  longint unsigned state = 64'h9e37_79b9_7f4a_7c15;

  function automatic int unsigned draw(int unsigned range);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return int'(state % longint'(range));
  endfunction

  // Ports and lanes as the partitions and the channel stage behave
  int          hold_left [NUM_PORTS];
  bit          seen_grant [NUM_PORTS];
  int unsigned lane_port [NUM_CHANNELS][$];
  longint      lane_cycle [NUM_CHANNELS][$];

  // Phase of the traffic
  int          request_percent;
  int          ready_percent;
  int          hold_percent;
  int          minimum_latency;

  // What the run has covered
  longint      grants [NUM_PORTS];
  longint      two_grant_cycles;
  longint      lane_one_alone;
  longint      full_cycles;
  longint      regrant_on_leave;
  longint      extra_hold_grants;
  longint      resets;
  longint      mismatches;

  task automatic clear_environment();
    req_valid = '0;
    sent_valid = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      hold_left[p] = 0;
      seen_grant[p] = 1'b0;
    end
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      lane_port[c].delete();
      lane_cycle[c].delete();
    end
  endtask

  task automatic choose_phase();
    int percents [4] = '{3, 20, 60, 100};
    request_percent = percents[draw(4)];
    ready_percent = percents[draw(4)];
    hold_percent = draw(3) == 0 ? 30 : 0;
    minimum_latency = EARLIEST_LEAVE + draw(3);
  endtask

  // Compare every output of the two arbiters. A port's in_flight_slot is
  // read only while the port is in flight, and the new arbiter lets it follow
  // req_slot at other times, so it is compared only then.
  task automatic compare(longint cycle);
    bit differ;
    differ = req_grant !== reference_req_grant
          || lane_grant !== reference_lane_grant
          || in_flight !== reference_in_flight;
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (reference_in_flight[p] && in_flight_slot[p*SLOT_BITS +: SLOT_BITS] !== reference_in_flight_slot[p*SLOT_BITS +: SLOT_BITS]) begin
        differ = 1'b1;
      end
    end
    if (differ) begin
      mismatches++;
      if (mismatches <= MISMATCH_LIMIT) begin
        $display("arbiter: mismatch in cycle %0d: req_grant %b/%b lane_grant %b/%b in_flight %b/%b in_flight_slot %h/%h (new/reference)",
                 cycle, req_grant, reference_req_grant, lane_grant, reference_lane_grant, in_flight, reference_in_flight,
                 in_flight_slot, reference_in_flight_slot);
      end
    end
  endtask

  // Count the cases that the run must reach
  task automatic count_coverage();
    if ($countones(reference_req_grant) == 2) begin
      two_grant_cycles++;
    end
    if (reference_lane_grant[NUM_PORTS +: NUM_PORTS] != '0 && reference_lane_grant[NUM_PORTS-1:0] == '0) begin
      lane_one_alone++;
    end
    if (lane_port[0].size() == CHANNEL_ENTRIES && lane_port[1].size() == CHANNEL_ENTRIES) begin
      full_cycles++;
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (reference_req_grant[p]) begin
        grants[p]++;
        for (int c = 0; c < NUM_CHANNELS; c++) begin
          if (sent_valid[c] && sent_port[c*PORT_BITS +: PORT_BITS] == PORT_BITS'(p)) begin
            regrant_on_leave++;
          end
        end
      end
    end
  endtask

  // Drive the partitions' requests, holding each until one edge after its grant is seen
  task automatic drive_ports();
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (req_valid[p] && seen_grant[p]) begin
        if (hold_left[p] == 0) begin
          req_valid[p] = 1'b0;
          seen_grant[p] = 1'b0;
        end else begin
          hold_left[p]--;
        end
      end else if (req_valid[p] && reference_req_grant[p]) begin
        seen_grant[p] = 1'b1;
        hold_left[p] = int'(draw(100) < hold_percent) * (1 + draw(3));
        if (hold_left[p] != 0) begin
          extra_hold_grants++;
        end
      end else if (!req_valid[p]) begin
        req_slot[p*SLOT_BITS +: SLOT_BITS] = SLOT_BITS'(draw(32));
        if (draw(100) < request_percent) begin
          req_valid[p] = 1'b1;
        end
      end
    end
  endtask

  // Queue each grant on its lane and let the oldest leave after its latency
  task automatic drive_lanes(longint cycle);
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (reference_lane_grant[c*NUM_PORTS + p]) begin
          lane_port[c].push_back(p);
          lane_cycle[c].push_back(cycle);
        end
      end
      sent_port[c*PORT_BITS +: PORT_BITS] = PORT_BITS'(draw(NUM_PORTS));
      sent_valid[c] = 1'b0;
      if (lane_port[c].size() != 0 && cycle - lane_cycle[c][0] >= minimum_latency && draw(100) < ready_percent) begin
        sent_valid[c] = 1'b1;
        sent_port[c*PORT_BITS +: PORT_BITS] = PORT_BITS'(lane_port[c].pop_front());
        void'(lane_cycle[c].pop_front());
      end
    end
  endtask

  initial begin
    longint total = 1000000;
    longint seed = 1;
    longint reset_left = 5;
    bit     covered;

    void'($value$plusargs("cycles=%d", total));
    void'($value$plusargs("seed=%d", seed));
    state ^= 64'(seed) * 64'h2545_f491_4f6c_dd1d;
    $display("arbiter: %0d cycles from seed %0d", total, seed);
    clear_environment();
    choose_phase();

    for (longint cycle = 0; cycle < total; cycle++) begin
      @(negedge clk);

      // Check and count the edge just taken
      if (cycle != 0) begin
        compare(cycle);
        if (mismatches >= MISMATCH_LIMIT) begin
          break;
        end
      end
      if (rst_n) begin
        count_coverage();
      end

      // Reset now and then, mid-traffic
      if (reset_left == 0 && draw(50000) == 0) begin
        reset_left = 4 + draw(3);
        resets++;
      end
      if (reset_left != 0) begin
        rst_n = 1'b0;
        reset_left--;
        clear_environment();
        continue;
      end
      rst_n = 1'b1;

      if (cycle % PHASE_CYCLES == 0) begin
        choose_phase();
      end
      drive_ports();
      drive_lanes(cycle);

      if ((cycle + 1) % REPORT_CYCLES == 0) begin
        $display("arbiter: %0d cycles, %0d two-grant cycles, %0d resets, %0d mismatches", cycle + 1, two_grant_cycles, resets, mismatches);
      end
    end

    $display("arbiter: grants by port %0d %0d %0d %0d %0d %0d %0d %0d", grants[0], grants[1], grants[2], grants[3],
             grants[4], grants[5], grants[6], grants[7]);
    $display("arbiter: %0d two-grant cycles, %0d on lane 1 alone, %0d with both lanes full, %0d grants at the request's leaving edge, %0d grants held longer, %0d resets",
             two_grant_cycles, lane_one_alone, full_cycles, regrant_on_leave, extra_hold_grants, resets);

    covered = two_grant_cycles != 0 && lane_one_alone != 0 && full_cycles != 0 && regrant_on_leave != 0
           && extra_hold_grants != 0 && resets != 0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      covered = covered && grants[p] != 0;
    end

    if (mismatches != 0) begin
      $display("arbiter: FAIL %0d mismatches", mismatches);
      $fatal(1);
    end
    if (!covered) begin
      $display("arbiter: FAIL a case was never reached");
      $fatal(1);
    end
    $display("arbiter: PASS");
    $finish;
  end

endmodule
