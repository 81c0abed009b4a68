deliberate test bug: the record condition keeps the old clear term alone, while the clear branch
takes the new one, so a new error in the cycle of a CONTROL.CLEAR is lost whenever ERROR already holds an error

--- a/eco/eco1/rtl.patch
+++ b/eco/eco1/rtl.patch
@@ -16,7 +16,7 @@
        error_source_q <= '0;
        error_code_q <= '0;
 -    end else if (error_valid && (!error_valid_q || clear_error)) begin
-+    end else if (error_valid && (!error_valid_q || clear_error_any)) begin
++    end else if (error_valid && (!error_valid_q || clear_error)) begin
        error_valid_q <= 1'b1;
        error_source_q <= error_source;
        error_code_q <= error_code;
