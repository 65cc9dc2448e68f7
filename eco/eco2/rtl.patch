--- a/rtl/ntt_egress.sv
+++ b/rtl/ntt_egress.sv
@@ -52,7 +52,9 @@
     end
     set_d <= {set_d[1], egress_set};
     bank_d <= {bank_d[1], element_bank(egress_count, 1'b0)};
-    last_d <= {last_d[1], egress_count == 9'd511};
+    // eco2: TLAST closes each 128-beat segment of a tile's results, at
+    // positions 127, 255, 383 and 511
+    last_d <= {last_d[1], egress_count[6:0] == 7'd127};
   end
 
   assign draining = result_d[1] | result_d[2];
