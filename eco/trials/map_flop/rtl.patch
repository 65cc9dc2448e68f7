--- a/rtl/ntt_egress.sv
+++ b/rtl/ntt_egress.sv
@@ -32,6 +32,7 @@
   logic [2:1]      set_d;
   logic [2:1][1:0] bank_d;
   logic [2:1]      last_d;
+  logic            result_late;
   logic            out_valid;
   logic            out_kept;
   logic [127:0]    data_kept;
@@ -57,6 +58,11 @@
     last_d <= {last_d[1], egress_count[6:0] == 7'd127};
   end
 
+  // Scratch trial for the spare flop: the result beat before this one
+  always_ff @(posedge clk) begin
+    result_late <= result_d[2];
+  end
+
   assign draining = result_d[1] | result_d[2];
 
   // results and echoes never meet, since configuration waits for an empty engine
@@ -68,7 +74,7 @@
     out_last = 1'b0;
     if (result_d[2]) begin
       out_data = {read_data[set_d[2]][bank_d[2] + 2'd2], read_data[set_d[2]][bank_d[2]]};
-      out_user = {tile_flag[set_d[2]], 1'b0};
+      out_user = {tile_flag[set_d[2]], ~result_late};
       out_last = last_d[2];
     end
     else if (echo_valid) begin
