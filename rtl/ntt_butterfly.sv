// Radix-8 butterfly

module ntt_butterfly
  import ntt_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             inverse,
  input  logic             in_valid,
  input  logic             in_phase,
  input  logic [3:0][31:0] in_data,
  output logic             out_valid,
  output logic             out_phase,
  output logic [3:0][31:0] out_data
);

  logic [9:1]       valid;
  logic [9:1]       phase;
  logic             first_half_3;
  logic             first_half_4;

  logic [1:0][31:0] sum_1;
  logic [1:0][31:0] difference_1;
  logic [1:0][31:0] sum_1_q;
  logic [1:0][31:0] difference_1_q;
  logic [1:0][31:0] sum_2;
  logic [1:0][31:0] sum_3;
  logic [1:0][31:0] sum_4;
  logic [1:0][31:0] rotated;
  logic [1:0][31:0] rotated_held;

  logic [3:0][31:0] second_in;
  logic [3:0][31:0] second_out;
  logic [2:0][31:0] pass_5;
  logic [2:0][31:0] pass_6;
  logic [2:0][31:0] pass_7;
  logic [2:0][31:0] pass_8;
  logic [31:0]      twiddle_in;
  logic [31:0]      twiddle_out;

  logic [3:0][31:0] third_out;
  logic [3:0][31:0] out_next;

  // advance the control chains
  // Hold each phase flop through idle slots, so the selects below stay still there.
  always_ff @(posedge clk)
    if (rst) begin
      valid <= '0;
      phase <= '0;
      first_half_3 <= 1'b0;
      first_half_4 <= 1'b0;
    end else begin
      valid <= {valid[8:1], in_valid};
      if (in_valid)
        phase[1] <= in_phase;
      for (int stage = 2; stage <= 9; stage++)
        if (valid[stage-1])
          phase[stage] <= phase[stage-1];
      first_half_3 <= valid[2] && !phase[2];
      first_half_4 <= valid[3] && !phase[3];
    end

  assign out_valid = valid[9];
  assign out_phase = phase[9];

  // add and subtract input pairs (stage 1)
  for (genvar unit = 0; unit < 2; unit++) begin : g_first
    ntt_mod_add_sub u_add_sub (
      .first (in_data[unit]),
      .second (in_data[unit+2]),
      .sum (sum_1[unit]),
      .difference (difference_1[unit])
    );
  end

  ntt_gated_register #(.WIDTH(64)) u_sum_1 (
    .clk (clk),
    .scan_en (scan_en),
    .enable (in_valid),
    .d (sum_1),
    .q (sum_1_q)
  );

  ntt_gated_register #(.WIDTH(64)) u_difference_1 (
    .clk (clk),
    .scan_en (scan_en),
    .enable (in_valid),
    .d (difference_1),
    .q (difference_1_q)
  );

  // rotate differences by 1 or w4, and by w8 or w8^3
  ntt_constant_multiplier #(
    .CONSTANT_0 (MONTGOMERY_ONE),
    .CONSTANT_1 (W4_MONT)
  ) u_rotate_even (
    .clk (clk),
    .rst (rst),
    .scan_en (scan_en),
    .in_valid (valid[1]),
    .in_select (phase[1]),
    .operand (difference_1_q[0]),
    .result (rotated[0])
  );

  ntt_constant_multiplier #(
    .CONSTANT_0 (W8_MONT),
    .CONSTANT_1 (W8_CUBED_MONT)
  ) u_rotate_odd (
    .clk (clk),
    .rst (rst),
    .scan_en (scan_en),
    .in_valid (valid[1]),
    .in_select (phase[1]),
    .operand (difference_1_q[1]),
    .result (rotated[1])
  );

  // delay sums alongside the rotation
  ntt_gated_register #(.WIDTH(64)) u_sum_2 (
    .clk (clk),
    .scan_en (scan_en),
    .enable (valid[1]),
    .d (sum_1_q),
    .q (sum_2)
  );

  ntt_gated_register #(.WIDTH(64)) u_sum_3 (
    .clk (clk),
    .scan_en (scan_en),
    .enable (valid[2]),
    .d (sum_2),
    .q (sum_3)
  );

  ntt_gated_register #(.WIDTH(64)) u_sum_4 (
    .clk (clk),
    .scan_en (scan_en),
    .enable (first_half_3),
    .d (sum_3),
    .q (sum_4)
  );

  // hold b4, b5 for one cycle
  ntt_gated_register #(.WIDTH(64)) u_rotated_held (
    .clk (clk),
    .scan_en (scan_en),
    .enable (first_half_4),
    .d (rotated),
    .q (rotated_held)
  );

  // combine b0 to b3, then b4 to b7 (stage 2)
  // Take b2, b3 from the register behind b0, b1 in the first half, because the
  // phase-1 sums arrive one cycle later. In the second half b6, b7 come straight
  // from the multipliers.
  assign second_in = phase[4] ? {rotated, rotated_held} : {sum_3, sum_4};

  for (genvar unit = 0; unit < 2; unit++) begin : g_second
    ntt_mod_add_sub u_add_sub (
      .first (second_in[unit]),
      .second (second_in[unit+2]),
      .sum (second_out[unit]),
      .difference (second_out[unit+2])
    );
  end

  ntt_gated_register #(.WIDTH(96)) u_pass_5 (
    .clk (clk),
    .scan_en (scan_en),
    .enable (valid[4]),
    .d (second_out[2:0]),
    .q (pass_5)
  );

  ntt_gated_register #(.WIDTH(32)) u_twiddle_in (
    .clk (clk),
    .scan_en (scan_en),
    .enable (valid[4]),
    .d (second_out[3]),
    .q (twiddle_in)
  );

  // rotate c3 and c7 by w4
  ntt_constant_multiplier #(
    .CONSTANT_0 (W4_MONT),
    .CONSTANT_1 (W4_MONT)
  ) u_rotate_second (
    .clk (clk),
    .rst (rst),
    .scan_en (scan_en),
    .in_valid (valid[5]),
    .in_select (1'b0),
    .operand (twiddle_in),
    .result (twiddle_out)
  );

  // delay c_h to c_h+2 alongside the rotation
  ntt_gated_register #(.WIDTH(96)) u_pass_6 (
    .clk (clk),
    .scan_en (scan_en),
    .enable (valid[5]),
    .d (pass_5),
    .q (pass_6)
  );

  ntt_gated_register #(.WIDTH(96)) u_pass_7 (
    .clk (clk),
    .scan_en (scan_en),
    .enable (valid[6]),
    .d (pass_6),
    .q (pass_7)
  );

  ntt_gated_register #(.WIDTH(96)) u_pass_8 (
    .clk (clk),
    .scan_en (scan_en),
    .enable (valid[7]),
    .d (pass_7),
    .q (pass_8)
  );

  // combine neighbouring pairs (stage 3)
  ntt_mod_add_sub u_third_low (
    .first (pass_8[0]),
    .second (pass_8[1]),
    .sum (third_out[0]),
    .difference (third_out[1])
  );

  ntt_mod_add_sub u_third_high (
    .first (pass_8[2]),
    .second (twiddle_out),
    .sum (third_out[2]),
    .difference (third_out[3])
  );

  // exchange frequencies f and 8 - f for the inverse
  always_comb begin
    out_next = third_out;
    if (inverse && phase[8])
      out_next = {third_out[0], third_out[1], third_out[2], third_out[3]};
    else if (inverse)
      out_next = {third_out[2], third_out[3], third_out[1], third_out[0]};
  end

  ntt_gated_register #(.WIDTH(128)) u_out (
    .clk (clk),
    .scan_en (scan_en),
    .enable (valid[8]),
    .d (out_next),
    .q (out_data)
  );

  // check group framing
  assert property (@(posedge clk) disable iff (rst !== 1'b0) in_valid && !in_phase |=> in_valid && in_phase);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) in_valid && in_phase |-> $past(in_valid && !in_phase));

endmodule
