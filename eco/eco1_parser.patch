--- a/rtl/ctp_parser.sv
+++ b/rtl/ctp_parser.sv
@@ -87,6 +87,7 @@
   logic [3:0]       ihl;
   logic [15:0]      ip_length;
   logic [2:0]       base_word;
+  logic [3:0]       first_ihl;
 
   assign octet = in_data;
 
@@ -101,6 +102,10 @@
   assign beat_index = in_start ? 4'd0 : count_q;
   assign second_beat = !in_start && count_q == 4'd1;
 
+  // Take the IHL as zero behind a version other than 4, so that the header
+  // fails as one with a short IHL wherever the IHL is read
+  assign first_ihl = octet[14][7:4] == 4'd4 ? octet[14][3:0] : 4'd0;
+
   // Read the beat-1 header fields for each L3 base, then pick one
   assign base_ipv4[0] = ipv4_q;
   assign base_ipv6[0] = ipv6_q;
@@ -113,7 +118,7 @@
 
   assign base_ipv4[1] = inner_type == TYPE_IPV4;
   assign base_ipv6[1] = inner_type == TYPE_IPV6;
-  assign base_ihl[1] = octet[2][3:0];
+  assign base_ihl[1] = octet[2][7:4] == 4'd4 ? octet[2][3:0] : 4'd0;
   assign base_total_length[1] = {octet[4], octet[5]};
   assign base_payload_length[1] = {octet[6], octet[7]};
   assign base_next_header[1] = octet[8];
@@ -122,7 +127,7 @@
 
   assign base_ipv4[2] = last_type == TYPE_IPV4;
   assign base_ipv6[2] = last_type == TYPE_IPV6;
-  assign base_ihl[2] = octet[6][3:0];
+  assign base_ihl[2] = octet[6][7:4] == 4'd4 ? octet[6][3:0] : 4'd0;
   assign base_total_length[2] = {octet[8], octet[9]};
   assign base_payload_length[2] = {octet[10], octet[11]};
   assign base_next_header[2] = octet[12];
@@ -205,8 +210,8 @@
     l4_absent_q <= l4_absent;
     if (in_start) begin
       tagged_q <= first_tagged;
-      ihl_q <= octet[14][3:0];
-      header_end_q <= 5'd3 + {1'b0, octet[14][3:0]};
+      ihl_q <= first_ihl;
+      header_end_q <= 5'd3 + {1'b0, first_ihl};
       l4_present_q <= 1'b0;
     end
     if (second_beat) begin
