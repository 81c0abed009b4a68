--- a/rtl/lzd_csr.sv
+++ b/rtl/lzd_csr.sv
@@ -268,17 +268,22 @@
     end
   end
 
+  // ECO 1: a write of CONTROL.CLEAR clears ERROR too, in the cycle in which it
+  // clears the counters
+  logic clear_error_any;
+  assign clear_error_any = clear_error || clear_counters;
+
   // first error since the last clear, and a new error wins over a clear
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       error_valid_q <= 1'b0;
       error_source_q <= '0;
       error_code_q <= '0;
-    end else if (error_valid && (!error_valid_q || clear_error)) begin
+    end else if (error_valid && (!error_valid_q || clear_error_any)) begin
       error_valid_q <= 1'b1;
       error_source_q <= error_source;
       error_code_q <= error_code;
-    end else if (clear_error) begin
+    end else if (clear_error_any) begin
       error_valid_q <= 1'b0;
       error_source_q <= '0;
       error_code_q <= '0;
