Scratch change for CI, never released: bit 7 of the I output register loads inverted.

--- a/rtl/channel/iqc_wl_fir.sv
+++ b/rtl/channel/iqc_wl_fir.sv
@@ -187,7 +187,7 @@
       out_q <= '0;
       out_valid <= 1'b0;
     end else begin
-      out_i <= valid ? symmetric14(result_i) : '0;
+      out_i <= valid ? symmetric14(result_i) ^ 14'h0080 : '0;
       out_q <= valid ? symmetric14(result_q) : '0;
       out_valid <= valid;
     end
