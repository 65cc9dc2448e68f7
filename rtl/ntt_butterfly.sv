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

  // stage numbers
  localparam int ROTATE_LATENCY = 4;
  localparam int SECOND_LATENCY = 3;
  localparam int SECOND_STAGE = ROTATE_LATENCY + 1;
  localparam int THIRD_STAGE = SECOND_STAGE + 1 + SECOND_LATENCY;
  localparam int LATENCY = THIRD_STAGE + 1;

  logic [LATENCY:1]   valid;
  logic [LATENCY:1]   phase;
  logic               first_half_rotated;
  logic               first_half_second;

  logic [1:0][31:0] sum_1;
  logic [1:0][31:0] difference_1;
  logic [1:0][31:0] difference_1_q;
  logic [ROTATE_LATENCY:1][1:0][31:0] sum_delayed;
  logic [1:0][31:0] sum_held;
  logic [1:0][31:0] rotated;
  logic [1:0][31:0] rotated_held;

  logic [3:0][31:0] second_in;
  logic [3:0][31:0] second_out;
  logic [THIRD_STAGE:SECOND_STAGE+1][2:0][31:0] pass;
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
      first_half_rotated <= 1'b0;
      first_half_second <= 1'b0;
    end else begin
      valid <= {valid[LATENCY-1:1], in_valid};
      if (in_valid)
        phase[1] <= in_phase;
      for (int stage = 2; stage <= LATENCY; stage++)
        if (valid[stage-1])
          phase[stage] <= phase[stage-1];
      first_half_rotated <= valid[ROTATE_LATENCY-1] && !phase[ROTATE_LATENCY-1];
      first_half_second <= valid[ROTATE_LATENCY] && !phase[ROTATE_LATENCY];
    end

  assign out_valid = valid[LATENCY];
  assign out_phase = phase[LATENCY];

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
    .q (sum_delayed[1])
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
    .CONSTANT_1 (W4_MONT),
    .SPLIT_REDUCTION (1'b1)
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
    .CONSTANT_1 (W8_CUBED_MONT),
    .SPLIT_REDUCTION (1'b1)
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
  for (genvar stage = 2; stage <= ROTATE_LATENCY; stage++) begin : g_sum
    ntt_gated_register #(.WIDTH(64)) u_sum (
      .clk (clk),
      .scan_en (scan_en),
      .enable (valid[stage-1]),
      .d (sum_delayed[stage-1]),
      .q (sum_delayed[stage])
    );
  end

  ntt_gated_register #(.WIDTH(64)) u_sum_held (
    .clk (clk),
    .scan_en (scan_en),
    .enable (first_half_rotated),
    .d (sum_delayed[ROTATE_LATENCY]),
    .q (sum_held)
  );

  // hold b4, b5 for one cycle
  ntt_gated_register #(.WIDTH(64)) u_rotated_held (
    .clk (clk),
    .scan_en (scan_en),
    .enable (first_half_second),
    .d (rotated),
    .q (rotated_held)
  );

  // combine b0 to b3, then b4 to b7 (stage 2)
  // Take b2, b3 from the register behind b0, b1 in the first half, because the
  // phase-1 sums arrive one cycle later. In the second half b6, b7 come straight
  // from the multipliers.
  assign second_in = phase[SECOND_STAGE] ? {rotated, rotated_held} : {sum_delayed[ROTATE_LATENCY], sum_held};

  for (genvar unit = 0; unit < 2; unit++) begin : g_second
    ntt_mod_add_sub u_add_sub (
      .first (second_in[unit]),
      .second (second_in[unit+2]),
      .sum (second_out[unit]),
      .difference (second_out[unit+2])
    );
  end

  ntt_gated_register #(.WIDTH(96)) u_pass_first (
    .clk (clk),
    .scan_en (scan_en),
    .enable (valid[SECOND_STAGE]),
    .d (second_out[2:0]),
    .q (pass[SECOND_STAGE+1])
  );

  ntt_gated_register #(.WIDTH(32)) u_twiddle_in (
    .clk (clk),
    .scan_en (scan_en),
    .enable (valid[SECOND_STAGE]),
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
    .in_valid (valid[SECOND_STAGE+1]),
    .in_select (1'b0),
    .operand (twiddle_in),
    .result (twiddle_out)
  );

  // delay c_h to c_h+2 alongside the rotation
  for (genvar stage = SECOND_STAGE + 2; stage <= THIRD_STAGE; stage++) begin : g_pass
    ntt_gated_register #(.WIDTH(96)) u_pass (
      .clk (clk),
      .scan_en (scan_en),
      .enable (valid[stage-1]),
      .d (pass[stage-1]),
      .q (pass[stage])
    );
  end

  // combine neighbouring pairs (stage 3)
  ntt_mod_add_sub u_third_low (
    .first (pass[THIRD_STAGE][0]),
    .second (pass[THIRD_STAGE][1]),
    .sum (third_out[0]),
    .difference (third_out[1])
  );

  ntt_mod_add_sub u_third_high (
    .first (pass[THIRD_STAGE][2]),
    .second (twiddle_out),
    .sum (third_out[2]),
    .difference (third_out[3])
  );

  // exchange frequencies f and 8 - f for the inverse
  always_comb begin
    out_next = third_out;
    if (inverse && phase[THIRD_STAGE])
      out_next = {third_out[0], third_out[1], third_out[2], third_out[3]};
    else if (inverse)
      out_next = {third_out[2], third_out[3], third_out[1], third_out[0]};
  end

  ntt_gated_register #(.WIDTH(128)) u_out (
    .clk (clk),
    .scan_en (scan_en),
    .enable (valid[THIRD_STAGE]),
    .d (out_next),
    .q (out_data)
  );

  // check group framing
  assert property (@(posedge clk) disable iff (rst !== 1'b0) in_valid && !in_phase |=> in_valid && in_phase);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) in_valid && in_phase |-> $past(in_valid && !in_phase));

endmodule
