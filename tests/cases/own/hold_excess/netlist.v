module tiny (clk, d, q);
 input clk;
 input d;
 output q;
 DFFHQNx1_ASAP7_75t_R first_q (.CLK(clk), .D(d), .QN(n1));
 HB1xp67_ASAP7_75t_R hold1 (.A(n1), .Y(n2));
 HB1xp67_ASAP7_75t_R hold2 (.A(n2), .Y(n3));
 HB2xp67_ASAP7_75t_R hold3 (.A(d), .Y(n4));
 BUFx2_ASAP7_75t_R hold4 (.A(n4), .Y(n5));
 SDFHx1_ASAP7_75t_R next_q (.CLK(clk), .D(n5), .SI(n3), .SE(1'b0), .QN(q));
endmodule
