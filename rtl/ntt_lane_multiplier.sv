// Lane multiplier

module ntt_lane_multiplier
  import ntt_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_bypass,
  input  logic [31:0] operand,
  input  logic [31:0] factor,
  output logic        out_valid,
  output logic [31:0] result
);

  logic [3:1]  multiply_valid;
  logic [4:1]  bypass_valid;
  logic [5:1]  busy;

  logic [31:0] partial_low_low;
  logic [30:0] partial_low_high;
  logic [30:0] partial_high_low;
  logic [29:0] partial_high_high;
  logic [31:0] partial_low_low_q;
  logic [30:0] partial_low_high_q;
  logic [30:0] partial_high_low_q;
  logic [29:0] partial_high_high_q;

  logic [61:0] product;
  logic [61:0] product_q;
  logic [31:0] correction;
  logic [29:0] high_q;
  logic [31:0] correction_q;
  logic [31:0] remainder;
  logic [31:0] remainder_q;
  logic [31:0] remainder_wrapped;
  logic [31:0] result_next;

  logic [31:0] bypass_data_1;
  logic [31:0] bypass_data_2;
  logic [31:0] bypass_data_3;
  logic [31:0] bypass_data_4;

  // advance the control chains
  always_ff @(posedge clk)
    if (rst) begin
      multiply_valid <= '0;
      bypass_valid <= '0;
      busy <= '0;
    end else begin
      multiply_valid <= {multiply_valid[2:1], in_valid};
      bypass_valid <= {bypass_valid[3:1], in_bypass};
      busy <= {busy[4:1], in_valid | in_bypass};
    end

  assign out_valid = busy[5];

  // form half-word products (stage 1)
  // Use 15-bit upper halves, because canonical inputs are below 2^31.
  assign partial_low_low = operand[15:0] * factor[15:0];
  assign partial_low_high = operand[15:0] * factor[30:16];
  assign partial_high_low = operand[30:16] * factor[15:0];
  assign partial_high_high = operand[30:16] * factor[30:16];

  ntt_gated_register #(.WIDTH(124)) u_partial (
    .clk (clk),
    .scan_en (scan_en),
    .enable (in_valid),
    .d ({partial_high_high, partial_high_low, partial_low_high, partial_low_low}),
    .q ({partial_high_high_q, partial_high_low_q, partial_low_high_q, partial_low_low_q})
  );

  // sum the partial products (stage 2)
  assign product = {30'd0, partial_low_low_q} + {15'd0, partial_low_high_q, 16'd0} + {15'd0, partial_high_low_q, 16'd0} + {partial_high_high_q, 32'd0};

  ntt_gated_register #(.WIDTH(62)) u_product (
    .clk (clk),
    .scan_en (scan_en),
    .enable (multiply_valid[1]),
    .d (product),
    .q (product_q)
  );

  // form the reduction's correction from the low word (stage 3)
  ntt_montgomery_reduce u_reduce (
    .product_low (product_q[31:0]),
    .correction (correction)
  );

  ntt_gated_register #(.WIDTH(62)) u_reduction (
    .clk (clk),
    .scan_en (scan_en),
    .enable (multiply_valid[2]),
    .d ({product_q[61:32], correction}),
    .q ({high_q, correction_q})
  );

  // reduce by 2^32 (stage 4)
  assign remainder = {2'b00, high_q} + correction_q;

  ntt_gated_register #(.WIDTH(32)) u_remainder (
    .clk (clk),
    .scan_en (scan_en),
    .enable (multiply_valid[3]),
    .d (remainder),
    .q (remainder_q)
  );

  // correct, or pass the bypassed operand (stage 5)
  assign remainder_wrapped = remainder_q + MODULUS;
  assign result_next = bypass_valid[4] ? bypass_data_4 : (remainder_q[31] ? remainder_wrapped : remainder_q);

  ntt_gated_register #(.WIDTH(32)) u_result (
    .clk (clk),
    .scan_en (scan_en),
    .enable (busy[4]),
    .d (result_next),
    .q (result)
  );

  // delay the bypassed operand
  ntt_gated_register #(.WIDTH(32)) u_bypass_1 (
    .clk (clk),
    .scan_en (scan_en),
    .enable (in_bypass),
    .d (operand),
    .q (bypass_data_1)
  );

  ntt_gated_register #(.WIDTH(32)) u_bypass_2 (
    .clk (clk),
    .scan_en (scan_en),
    .enable (bypass_valid[1]),
    .d (bypass_data_1),
    .q (bypass_data_2)
  );

  ntt_gated_register #(.WIDTH(32)) u_bypass_3 (
    .clk (clk),
    .scan_en (scan_en),
    .enable (bypass_valid[2]),
    .d (bypass_data_2),
    .q (bypass_data_3)
  );

  ntt_gated_register #(.WIDTH(32)) u_bypass_4 (
    .clk (clk),
    .scan_en (scan_en),
    .enable (bypass_valid[3]),
    .d (bypass_data_3),
    .q (bypass_data_4)
  );

  // check the input protocol
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(in_valid && in_bypass));

endmodule
