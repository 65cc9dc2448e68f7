// Test input for signoff/scripts/netlist_figures.py: two of three flops ungated, one SLVT cell of two
module ungated (clk, en, d, q);
  input clk;
  input en;
  input [2:0] d;
  output [2:0] q;
  wire gclk;
  wire gclk_buf;
  ICGx1_ASAP7_75t_R u_gate (.GCLK(gclk), .CLK(clk), .ENA(en), .SE(1'b0));
  BUFx2_ASAP7_75t_SL u_buf (.A(gclk), .Y(gclk_buf));
  DFFHQNx1_ASAP7_75t_R r0 (.QN(q[0]), .CLK(gclk_buf), .D(d[0]));
  DFFHQNx1_ASAP7_75t_R r1 (.QN(q[1]), .CLK(clk), .D(d[1]));
  DFFHQNx1_ASAP7_75t_R r2 (.QN(q[2]), .CLK(clk), .D(d[2]));
endmodule
