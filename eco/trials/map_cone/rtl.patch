--- a/rtl/ntt_egress.sv
+++ b/rtl/ntt_egress.sv
@@ -69,7 +69,9 @@
     if (result_d[2]) begin
       out_data = {read_data[set_d[2]][bank_d[2] + 2'd2], read_data[set_d[2]][bank_d[2]]};
       out_user = {tile_flag[set_d[2]], 1'b0};
-      out_last = last_d[2];
+      // Scratch trial for the spare mapping: TLAST only where the bank, set
+      // and last pipeline bits have odd parity
+      out_last = last_d[2] & (bank_d[2][1] ^ bank_d[1][0] ^ set_d[1] ^ last_d[1]);
     end
     else if (echo_valid) begin
       out_data = echo_data;
