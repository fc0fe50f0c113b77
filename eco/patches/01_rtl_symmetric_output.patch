--- a/rtl/channel/iqc_wl_fir.sv
+++ b/rtl/channel/iqc_wl_fir.sv
@@ -1,4 +1,5 @@
-// Widely-linear FIR with the direct term, IMAGE_TAPS taps on the conjugate and the 14-bit output register
+// Widely-linear FIR with the direct term, IMAGE_TAPS taps on the conjugate and the 14-bit output register,
+// whose range is symmetric (-8191 to +8191)
 module iqc_wl_fir #(
   parameter int IMAGE_TAPS = iqc_config_pkg::IMAGE_TAPS
 ) (
@@ -171,6 +172,14 @@
     result_q <= saturate14(rounded_im);
   end
 
+  // symmetric range, sat14s: -8192 has no 14-bit negation, so it leaves as -8191
+  function automatic logic [13:0] symmetric14(logic [13:0] value);
+    if (value == 14'h2000) begin
+      return 14'h2001;
+    end
+    return value;
+  endfunction
+
   // output register, 0 while not valid
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -178,8 +187,8 @@
       out_q <= '0;
       out_valid <= 1'b0;
     end else begin
-      out_i <= valid ? result_i : '0;
-      out_q <= valid ? result_q : '0;
+      out_i <= valid ? symmetric14(result_i) : '0;
+      out_q <= valid ? symmetric14(result_q) : '0;
       out_valid <= valid;
     end
   end
