--- a/tb/ctp_tests.svh
+++ b/tb/ctp_tests.svh
@@ -1276,9 +1276,106 @@
     end
     fragments();
     after_one_beat();
+    versions();
     check_counters("layers");
   endtask
 
+  // Rewrite the IP version of an IPv4 header of five words, then its checksum and the FCS
+  function bytes_t with_version(bytes_t frame, int base, int version);
+    frame[base] = {4'(version), frame[base][3:0]};
+    put16(frame, base + 10, 16'h0000);
+    put16(frame, base + 10, ~ones_sum(frame, base, 20));
+    repeat (4) void'(frame.pop_back());
+    append_fcs(frame);
+    return frame;
+  endfunction
+
+  // IPv4 headers of versions 0, 5, 6 and 15 fail the header check as an IHL below 5 does, and have no L4. Each comes
+  // with IHL 5 and a correct checksum behind no, one and two tags, so that all three L3 bases are read, followed by a
+  // good frame, and a version-4 header is the control. Every port sends them back to back. Slots 0 and 1 read the
+  // L4 ports and slots 12 to 15 are off, so key words 0 and 1 are zero in a request for a header without L4.
+  task versions();
+    int ip_versions[5] = '{0, 5, 6, 15, 4};
+    slot_set_t slots = reset_slots();
+    int first[NUM_PORTS];
+    logic [31:0] drops_before[NUM_PORTS];
+    logic [31:0] value;
+
+    slots[8*0 +: 8] = {LAYER_L4, 6'd0};
+    slots[8*1 +: 8] = {LAYER_L4, 6'd2};
+    slots[8*2 +: 8] = {LAYER_L3, 6'd0};
+    slots[8*3 +: 8] = {LAYER_L3, 6'd8};
+    for (int k = 12; k < NUM_SLOTS; k++) slots[8*k +: 8] = {LAYER_OFF, 6'd0};
+    write_layout(slots, "version");
+    write_reg(REG_COMMIT, 1, "version");
+    for (int p = 0; p < NUM_PORTS; p++) read_reg(counter_address(p, COUNT_DROP_ERROR), drops_before[p], "version");
+    $display("[edge %0d] layers: IPv4 versions 0, 5, 6 and 15 and a version-4 control behind 0, 1 and 2 tags, back to back with good frames on every port",
+             env.cycle);
+    for (int p = 0; p < NUM_PORTS; p++) begin
+      first[p] = sb.ports[p].frames.size();
+      for (int tags = 0; tags < 3; tags++) begin
+        foreach (ip_versions[v]) begin
+          frame_spec_t spec = make_spec(KIND_IPV4, random_range(64, 128));
+          bytes_t frame;
+          spec.tags = tags;
+          spec.protocol = (v % 2 == 0) ? 17 : 6;
+          frame = with_version(build_frame(spec), 14 + 4 * tags, ip_versions[v]);
+          driver.queue_frame(p, frame, 0);
+          frame = valid_frame(96, 160);
+          driver.queue_frame(p, frame, 0);
+        end
+      end
+    end
+    env.drain("layers versions");
+
+    // every other version dropped or stomped and counted as an error, every control forwarded with its L4 fields
+    for (int p = 0; p < NUM_PORTS; p++) begin
+      int dropped = 0;
+      int dropped_for_error = 0;
+      int stomped = 0;
+      int looked_up = 0;
+      int leaked = 0;
+      int forwarded = 0;
+      if (sb.ports[p].frames.size() != first[p] + 30) begin
+        fail("version", $sformatf("port %0d took %0d frames, expected 30", p, sb.ports[p].frames.size() - first[p]));
+        continue;
+      end
+      for (int i = 0; i < 15; i++) begin
+        ctp_frame_record frame = sb.ports[p].frames[first[p] + 2 * i];
+        int version = ip_versions[i % 5];
+        int tags = i / 5;
+        if (version != 4 && frame.outcome == OUTCOME_FORWARD) begin
+          fail("version", $sformatf("%s with IP version %0d behind %0d tags forwarded without tx_error", frame.describe(), version, tags));
+          leaked++;
+        end else if (version != 4) begin
+          if (frame.requested && frame.request_key[31:0] != 32'h0) begin
+            fail("version", $sformatf("%s with IP version %0d behind %0d tags looked up with L4 slots %h", frame.describe(), version,
+                                      tags, frame.request_key[31:0]));
+          end
+          looked_up += frame.requested;
+          dropped += (frame.outcome == OUTCOME_DROP);
+          stomped += (frame.outcome == OUTCOME_STOMP);
+          dropped_for_error += (frame.outcome == OUTCOME_DROP && !frame.resource);
+        end else if (frame.resource) begin
+          $display("[edge %0d] layers: %s may have found no resource, so it is not held to forwarding", env.cycle, frame.describe());
+        end else if (frame.outcome != OUTCOME_FORWARD || !frame.requested || frame.request_key != sb.expected_key(frame)) begin
+          fail("version", $sformatf("%s with IP version 4 behind %0d tags: requested %0d with key %h, its own key %h, outcome%s",
+                                    frame.describe(), tags, frame.requested, frame.request_key, sb.expected_key(frame),
+                                    outcome_text(frame.outcome)));
+        end else begin
+          forwarded++;
+        end
+      end
+      read_reg(counter_address(p, COUNT_DROP_ERROR), value, "version");
+      if (!bus_dead && (value < drops_before[p] + 32'(dropped_for_error) || value > drops_before[p] + 32'(dropped))) begin
+        fail("version", $sformatf("port %0d drop_error went from %0d to %0d, expected %0d to %0d more", p, drops_before[p], value,
+                                  dropped_for_error, dropped));
+      end
+      $display("[edge %0d] layers: port %0d, 12 frames with IP versions 0, 5, 6 and 15: %0d dropped, %0d stomped, %0d forwarded, %0d looked up without L4; %0d of 3 controls forwarded",
+               env.cycle, p, dropped, stomped, leaked, looked_up, forwarded);
+    end
+  endtask
+
   // A frame of one beat leaves the parser's beat count at 1 when the next first beat arrives. Each frame behind one
   // must still be parsed from its own first beat, with L3 and L4 slots and the IP length check.
   task after_one_beat();
