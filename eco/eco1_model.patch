--- a/model/ctp_ref_pkg.sv
+++ b/model/ctp_ref_pkg.sv
@@ -331,6 +331,13 @@
 
   // ---------------------------------------------------------------- parser
 
+  // Read the IHL as zero behind a version other than 4, so that such a header fails as a short one
+  // (Requirements for IP Version 4 Routers, section 5.2.2)
+  function automatic int ipv4_ihl(const ref bytes_t frame, input int base);
+    if (frame[base][7:4] != 4'd4) return 0;
+    return int'(frame[base][3:0]);
+  endfunction
+
   // Parse the bytes received so far, with ended set once no more will come
   function automatic parse_t parse_frame(const ref bytes_t frame, input bit ended);
     parse_t parse;
@@ -387,7 +394,7 @@
         end
         return parse;
       end
-      ihl = int'(frame[parse.l3_base][3:0]);
+      ihl = ipv4_ihl(frame, parse.l3_base);
       protocol = int'(frame[parse.l3_base+9]);
       fragment_offset = int'(get16(frame, parse.l3_base + 6) & 16'h1FFF);
       parse.l4_decided = 1;
@@ -513,7 +520,7 @@
       int base = parse.l3_base;
       int expected;
       if (parse.l3_is_ipv4) begin
-        int ihl = (n > base) ? int'(frame[base][3:0]) : 0;
+        int ihl = (n > base) ? ipv4_ihl(frame, base) : 0;
         if (ihl < 5 || n < base + 4 * ihl) checks.ipv4_header = 1;
         else checks.ipv4_header = ones_sum(frame, base, 4 * ihl) != 16'hFFFF;
         if (n < base + 4) begin
