--- a/rtl/pic_estimate_in.sv
+++ b/rtl/pic_estimate_in.sv
@@ -222,7 +222,9 @@
               record_index <= index;
               record_length <= length_clamped;
               if (drop) begin
-                dropped <= dropped + 16'd1;
+                if (dropped != 16'hffff) begin
+                  dropped <= dropped + 16'd1;
+                end
                 kind_event <= (kind == 2'd3);
               end else begin
                 range_event <= (length_clamped != length);
