--- a/model/ctp_ref_pkg.sv
+++ b/model/ctp_ref_pkg.sv
@@ -526,8 +526,12 @@
         if (n < base + 4) begin
           checks.ip_length = 1;
         end else begin
-          expected = base + int'(get16(frame, base + 2)) + 4;
+          int total_length = int'(get16(frame, base + 2));
+          expected = base + total_length + 4;
           checks.ip_length = (expected > n) || (n > MIN_FRAME && expected < n);
+
+          // fail a total length below the header
+          if (total_length < 4 * ihl) checks.ip_length = 1;
         end
       end else begin
         if (n < base + 6) begin
