--- a/rtl/ntt_egress.sv
+++ b/rtl/ntt_egress.sv
@@ -58,13 +58,15 @@
   assign draining = result_d[1] | result_d[2];
 
   // results and echoes never meet, since configuration waits for an empty engine
+  // A flagged tile carries its flag on every result beat, and an echoed packet
+  // on the echo of its last beat only.
   always_comb begin
     out_data = '0;
     out_user = 2'b00;
     out_last = 1'b0;
     if (result_d[2]) begin
       out_data = {read_data[set_d[2]][bank_d[2] + 2'd2], read_data[set_d[2]][bank_d[2]]};
-      out_user = {last_d[2] & tile_flag[set_d[2]], 1'b0};
+      out_user = {tile_flag[set_d[2]], 1'b0};
       out_last = last_d[2];
     end
     else if (echo_valid) begin
