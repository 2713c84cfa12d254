--- a/rtl/ctp_length_check.sv
+++ b/rtl/ctp_length_check.sv
@@ -60,6 +60,7 @@
   logic                       over_early;
   logic                       early_error;
   logic                       flagged;
+  logic                       ip_header_short;
 
   logic                       end_q;
   logic [SLOT_BITS-1:0]       slot_q;
@@ -136,6 +137,11 @@
       end_q <= chk_valid && chk_end;
   end
 
+  // An IPv4 total length below the header length that the IHL gives fails the IP
+  // length check (RFC 1812, section 5.2.2). The frame fields are the ending frame's
+  // only up to its end beat, so the condition joins the frame's flags with that beat.
+  assign ip_header_short = frame_ipv4 && frame_ip_length < {10'd0, frame_ihl, 2'b00};
+
   // Take the frame's figures with its end beat
   ctp_clock_gate u_end_gate (
     .clk         (clk),
@@ -149,7 +155,7 @@
     length_q <= frame_length;
     limit_q <= max_len_q;
     ip_q <= frame_ipv4 || frame_ipv6;
-    flagged_end_q <= flagged;
+    flagged_end_q <= flagged || ip_header_short;
   end
 
   // Compare the lengths
