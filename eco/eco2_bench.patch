--- a/tb/ctp_tests.svh
+++ b/tb/ctp_tests.svh
@@ -1277,6 +1277,7 @@
     fragments();
     after_one_beat();
     versions();
+    short_total_lengths();
     check_counters("layers");
   endtask
 
@@ -1376,6 +1377,196 @@
     end
   endtask
 
+  // Run the CRC-32 register back over one byte
+  function logic [31:0] crc_back(logic [31:0] crc, byte unsigned data);
+    for (int b = 0; b < 8; b++) crc = crc[31] ? (((crc ^ 32'hEDB8_8320) << 1) | 32'h1) : (crc << 1);
+    return crc ^ {24'h0, data};
+  endfunction
+
+  // Rewrite the four bytes from first on so that the frame carries the given FCS. The register ahead of them is run
+  // forward from the frame's start and the one behind them back from the FCS. Four bytes fed to the register act as
+  // four zero bytes fed to the register XORed with them, so the bytes are the register ahead of them XORed with the
+  // one behind them run back over four zero bytes.
+  function bytes_t with_fcs(bytes_t frame, int first, logic [31:0] fcs);
+    logic [31:0] entering = ~crc32(frame, first);
+    logic [31:0] leaving = ~fcs;
+    for (int i = frame.size() - 5; i >= first + 4; i--) leaving = crc_back(leaving, frame[i]);
+    repeat (4) leaving = crc_back(leaving, 8'h00);
+    for (int i = 0; i < 4; i++) frame[first+i] = 8'((entering ^ leaving) >> (8 * i));
+    return frame;
+  endfunction
+
+  // Build an IPv4 frame with the given IHL and total length: 64 bytes for IHL 5, and exactly L3 base + total length
+  // + 4 bytes for IHL 15. A header of 15 words that is longer than the total length reaches into the FCS. Its FCS is
+  // then drawn first, the checksum is solved with the FCS bytes in the header, and source-address bytes 6 to 9, which
+  // the checksum does not cover, are set to give that FCS.
+  function bytes_t total_length_frame(int tags, int ihl, int total_length);
+    int base = 14 + 4 * tags;
+    frame_spec_t spec = make_spec(KIND_IPV4, (ihl == 5) ? MIN_FRAME : base + total_length + 4);
+    logic [31:0] fcs = random32();
+    bytes_t frame;
+    int n;
+
+    spec.tags = tags;
+    spec.ihl = ihl;
+    spec.protocol = (total_length % 2 == 0) ? 17 : 6;
+    spec.ip_length_delta = total_length - (spec.length - 4 - base);
+    frame = build_frame(spec);
+    n = frame.size();
+    if (base + 4 * ihl <= n - 4) return frame;
+
+    // solve the header into the FCS
+    for (int i = 0; i < 4; i++) frame[n-4+i] = fcs[8*i +: 8];
+    put16(frame, base + 10, 16'h0000);
+    put16(frame, base + 10, ~ones_sum(frame, base, 4 * ihl));
+    return with_fcs(frame, 6, fcs);
+  endfunction
+
+  // Tell whether release 1.2 passes an IPv4 frame, its IP length check without the total length rule
+  function bit passes_release_12(bytes_t frame, int base);
+    checks_t checks = check_frame(frame, 0, sb.max_length);
+    int n = frame.size();
+    int expected = base + int'(get16(frame, base + 2)) + 4;
+    if (checks.mac || checks.fcs || checks.ipv4_header || checks.runt || checks.over_length) return 0;
+    return expected <= n && (n <= MIN_FRAME || expected >= n);
+  endfunction
+
+  // Draw a 64-byte UDP frame behind the given tags, or any good frame of 64 to 128 bytes
+  function bytes_t good_neighbour(int tags, int index);
+    frame_spec_t spec = make_spec(KIND_IPV4, MIN_FRAME);
+    bytes_t frame;
+    checks_t checks;
+
+    spec.tags = tags;
+    frame = (index % 2 == 0) ? build_frame(spec) : valid_frame(64, 128);
+    checks = check_frame(frame, 0, sb.max_length);
+    if (has_error(checks)) fail("ip length", $sformatf("good neighbour of %0d bytes fails its checks:%s", frame.size(), checks_text(checks)));
+    return frame;
+  endfunction
+
+  // IPv4 total lengths below IHL x 4 fail the IP length check with the frame's end (release 1.2.1). IHL-5 frames of
+  // 64 bytes carry total lengths 0, 10 and 19, and IHL-15 frames 56 to 59, so that their header holds one to four
+  // FCS bytes. The controls carry exactly IHL x 4. Each frame passes release 1.2's checks, comes behind no, one and
+  // two tags, and has a good frame right ahead of it and right behind it. Every port runs at line rate, with the idle
+  // cycles after each group of three. The first pass completes keys early from L2 and L3 slots, so requests leave
+  // before the error is known. The second reads L4 slots, which an IHL-15 header pushes to the frame's end.
+  task short_total_lengths();
+    int header_words[9] = '{5, 15, 5, 15, 5, 15, 15, 5, 15};
+    int total_lengths[9] = '{0, 56, 10, 57, 19, 58, 59, 20, 60};
+    bit control[9] = '{0, 0, 0, 0, 0, 0, 0, 1, 1};
+    int first[NUM_PORTS];
+    logic [31:0] drops_before[NUM_PORTS];
+    logic [31:0] value;
+
+    for (int p = 0; p < NUM_PORTS; p++) read_reg(counter_address(p, COUNT_DROP_ERROR), drops_before[p], "ip length");
+    $display("[edge %0d] layers: IPv4 total lengths below IHL x 4 (IHL 5 at 0, 10 and 19, IHL 15 at 56 to 59) and controls at IHL x 4 behind 0, 1 and 2 tags, each between two good frames back to back, on every port at line rate",
+             env.cycle);
+    for (int p = 0; p < NUM_PORTS; p++) first[p] = sb.ports[p].frames.size();
+    for (int pass = 0; pass < 2; pass++) begin
+      slot_set_t slots = reset_slots();
+      string keys;
+      int designed = 0;
+
+      // set early or late keys
+      if (pass == 0) begin
+        slots[8*0 +: 8] = {LAYER_L3, 6'd0};
+        slots[8*1 +: 8] = {LAYER_L3, 6'd2};
+        slots[8*2 +: 8] = {LAYER_L3, 6'd8};
+        keys = "early from L2 and L3 slots";
+      end else begin
+        slots[8*0 +: 8] = {LAYER_L4, 6'd0};
+        slots[8*1 +: 8] = {LAYER_L4, 6'd2};
+        slots[8*2 +: 8] = {LAYER_L3, 6'd2};
+        keys = "late from L4 slots";
+      end
+      for (int k = 12; k < NUM_SLOTS; k++) slots[8*k +: 8] = {LAYER_OFF, 6'd0};
+      write_layout(slots, "ip length");
+      write_reg(REG_COMMIT, 1, "ip length");
+      $display("[edge %0d] layers: total lengths, pass %0d, keys complete %s", env.cycle, pass, keys);
+
+      // queue each frame between two good ones
+      for (int p = 0; p < NUM_PORTS; p++) begin
+        for (int j = 0; j < 27; j++) begin
+          int c = (j % 9 + p) % 9;
+          int tags = j / 9;
+          bytes_t leading = good_neighbour(tags, j);
+          bytes_t frame = total_length_frame(tags, header_words[c], total_lengths[c]);
+          bytes_t trailing = good_neighbour(tags, j + 1);
+          checks_t checks = check_frame(frame, 0, sb.max_length);
+          int wire_cycles;
+          int beats;
+          if (passes_release_12(frame, 14 + 4 * tags) && has_error(checks) == !control[c] && checks.ip_length == !control[c]) begin
+            designed++;
+          end else begin
+            fail("ip length", $sformatf("built frame of %0d bytes with IHL %0d and total length %0d behind %0d tags, errors:%s, passes release 1.2 %0d",
+                                        frame.size(), header_words[c], total_lengths[c], tags, checks_text(checks),
+                                        passes_release_12(frame, 14 + 4 * tags)));
+          end
+
+          // At 100 Gb/s a core cycle carries 12 bytes, and each frame takes 20 more for its preamble and gap.
+          wire_cycles = (leading.size() + frame.size() + trailing.size() + 3 * 20 + 11) / 12;
+          beats = (leading.size() + 15) / 16 + (frame.size() + 15) / 16 + (trailing.size() + 15) / 16;
+          driver.queue_frame(p, leading, 0);
+          driver.queue_frame(p, frame, 0);
+          driver.queue_frame(p, trailing, (wire_cycles > beats) ? wire_cycles - beats : 0);
+        end
+      end
+      $display("[edge %0d] layers: total lengths, pass %0d, %0d of %0d frames built as designed", env.cycle, pass, designed, 27 * NUM_PORTS);
+      env.drain($sformatf("layers total lengths pass %0d", pass));
+    end
+
+    // judge the frames of the case
+    for (int p = 0; p < NUM_PORTS; p++) begin
+      int dropped = 0;
+      int dropped_for_error = 0;
+      int stomped = 0;
+      int looked_up = 0;
+      int leaked_five = 0;
+      int leaked_fifteen = 0;
+      int controls = 0;
+      int forwarded = 0;
+      if (sb.ports[p].frames.size() != first[p] + 2 * 81) begin
+        fail("ip length", $sformatf("port %0d took %0d frames, expected %0d", p, sb.ports[p].frames.size() - first[p], 2 * 81));
+        continue;
+      end
+      for (int i = 0; i < 54; i++) begin
+        int c = (i % 9 + p) % 9;
+        int tags = (i % 27) / 9;
+        int ihl = header_words[c];
+        int total_length = total_lengths[c];
+        ctp_frame_record frame = sb.ports[p].frames[first[p] + 3 * i + 1];
+        if (!control[c]) looked_up += frame.requested;
+        if (!control[c] && frame.outcome == OUTCOME_FORWARD) begin
+          fail("ip length", $sformatf("%s with IHL %0d and total length %0d behind %0d tags forwarded without tx_error",
+                                      frame.describe(), ihl, total_length, tags));
+          if (ihl == 5) leaked_five++;
+          else leaked_fifteen++;
+        end else if (!control[c]) begin
+          dropped += (frame.outcome == OUTCOME_DROP);
+          stomped += (frame.outcome == OUTCOME_STOMP);
+          dropped_for_error += (frame.outcome == OUTCOME_DROP && !frame.resource);
+        end else if (frame.resource) begin
+          $display("[edge %0d] layers: %s may have found no resource, so it is not held to forwarding", env.cycle, frame.describe());
+        end else if (frame.outcome != OUTCOME_FORWARD || !frame.requested || frame.request_key != sb.expected_key(frame)) begin
+          controls++;
+          fail("ip length", $sformatf("%s with IHL %0d and total length %0d behind %0d tags: requested %0d with key %h, its own key %h, outcome%s",
+                                      frame.describe(), ihl, total_length, tags, frame.requested, frame.request_key,
+                                      sb.expected_key(frame), outcome_text(frame.outcome)));
+        end else begin
+          controls++;
+          forwarded++;
+        end
+      end
+      read_reg(counter_address(p, COUNT_DROP_ERROR), value, "ip length");
+      if (!bus_dead && (value < drops_before[p] + 32'(dropped_for_error) || value > drops_before[p] + 32'(dropped))) begin
+        fail("ip length", $sformatf("port %0d drop_error went from %0d to %0d, expected %0d to %0d more", p, drops_before[p], value,
+                                    dropped_for_error, dropped));
+      end
+      $display("[edge %0d] layers: port %0d, 42 frames with a total length below IHL x 4: %0d dropped, %0d stomped, %0d forwarded without tx_error (%0d with IHL 5, %0d with IHL 15), %0d looked up; %0d of %0d controls forwarded",
+               env.cycle, p, dropped, stomped, leaked_five + leaked_fifteen, leaked_five, leaked_fifteen, looked_up, forwarded, controls);
+    end
+  endtask
+
   // A frame of one beat leaves the parser's beat count at 1 when the next first beat arrives. Each frame behind one
   // must still be parsed from its own first beat, with L3 and L4 slots and the IP length check.
   task after_one_beat();
