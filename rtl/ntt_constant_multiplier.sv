// Constant multiplier

module ntt_constant_multiplier
  import ntt_pkg::*;
#(
  parameter logic [31:0] CONSTANT_0 = MONTGOMERY_ONE,
  parameter logic [31:0] CONSTANT_1 = MONTGOMERY_ONE,
  parameter bit          SPLIT_REDUCTION = 1'b0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_select,
  input  logic [31:0] operand,
  output logic [31:0] result
);

  // recode a constant in non-adjacent form, one mask per digit sign
  function automatic logic [33:0] digits(input logic [31:0] value, input logic negative);
    logic [33:0] rest;
    logic [33:0] positive_digits;
    logic [33:0] negative_digits;
    rest = {2'b00, value};
    positive_digits = '0;
    negative_digits = '0;
    for (int position = 0; position < 34; position++) begin
      if (rest[0] && rest[1]) begin
        negative_digits[position] = 1'b1;
        rest = rest + 34'd1;
      end else if (rest[0]) begin
        positive_digits[position] = 1'b1;
        rest = rest - 34'd1;
      end
      rest = rest >> 1;
    end
    return negative ? negative_digits : positive_digits;
  endfunction

  // count nonzero or negative digits
  function automatic int digit_count(input logic [31:0] value, input logic negative_only);
    logic [33:0] selected;
    int count;
    selected = negative_only ? digits(value, 1'b1) : digits(value, 1'b0) | digits(value, 1'b1);
    count = 0;
    for (int position = 0; position < 34; position++)
      count += int'(selected[position]);
    return count;
  endfunction

  // find the digit of a given rank
  // Return -1 past the last digit, which leaves that row empty.
  function automatic int digit_position(input logic [31:0] value, input int rank);
    logic [33:0] nonzero;
    int seen;
    nonzero = digits(value, 1'b0) | digits(value, 1'b1);
    seen = 0;
    for (int position = 0; position < 34; position++) begin
      if (nonzero[position]) begin
        if (seen == rank)
          return position;
        seen++;
      end
    end
    return -1;
  endfunction

  function automatic logic digit_negative(input logic [31:0] value, input int rank);
    logic [33:0] negative_digits;
    int position;
    negative_digits = digits(value, 1'b1);
    position = digit_position(value, rank);
    return position >= 0 && negative_digits[position];
  endfunction

  localparam int COUNT_0 = digit_count(CONSTANT_0, 1'b0);
  localparam int COUNT_1 = digit_count(CONSTANT_1, 1'b0);
  localparam int ROWS = COUNT_0 > COUNT_1 ? COUNT_0 : COUNT_1;
  localparam int LATENCY = SPLIT_REDUCTION ? 4 : 3;

  localparam logic [61:0] CORRECTION_0 = 62'(digit_count(CONSTANT_0, 1'b1));
  localparam logic [61:0] CORRECTION_1 = 62'(digit_count(CONSTANT_1, 1'b1));

  logic [LATENCY-1:1]  valid;
  logic [ROWS:0][61:0] rows;
  logic [3:0][61:0]    partial;
  logic [3:0][61:0]    partial_q;
  logic [1:0][61:0]    sum_carry;
  logic [61:0]         product;
  logic [61:0]         product_q;
  logic [31:0]         correction;
  logic [29:0]         high_q;
  logic [31:0]         correction_q;
  logic [31:0]         remainder;
  logic [31:0]         remainder_wrapped;
  logic [31:0]         result_next;

  // advance the control chain
  always_ff @(posedge clk)
    if (rst)
      valid <= '0;
    else begin
      valid[1] <= in_valid;
      for (int stage = 2; stage < LATENCY; stage++)
        valid[stage] <= valid[stage-1];
    end

  // select signed-digit rows of either constant (stage 1)
  // Add the complement of the shifted operand for a negative digit. The
  // complement is one short of the negative, so the last row adds the count of
  // negative digits.
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    localparam int POSITION_0 = digit_position(CONSTANT_0, row);
    localparam int POSITION_1 = digit_position(CONSTANT_1, row);
    localparam logic NEGATIVE_0 = digit_negative(CONSTANT_0, row);
    localparam logic NEGATIVE_1 = digit_negative(CONSTANT_1, row);

    logic [61:0] term_0;
    logic [61:0] term_1;

    if (POSITION_0 < 0) begin : g_empty_0
      assign term_0 = '0;
    end else begin : g_term_0
      assign term_0 = ({30'd0, operand} << POSITION_0) ^ {62{NEGATIVE_0}};
    end

    if (POSITION_1 < 0) begin : g_empty_1
      assign term_1 = '0;
    end else begin : g_term_1
      assign term_1 = ({30'd0, operand} << POSITION_1) ^ {62{NEGATIVE_1}};
    end

    assign rows[row] = in_select ? term_1 : term_0;
  end

  assign rows[ROWS] = in_select ? CORRECTION_1 : CORRECTION_0;

  // add the rows down to four
  // The tree stops at four rows, so that its last two levels fall into stage 2
  // beside the carry-propagate add and the first stage fits the faster clock.
  ntt_carry_save_tree #(
    .TERMS (ROWS + 1),
    .WIDTH (62),
    .ROWS_OUT (4)
  ) u_tree (
    .terms (rows),
    .rows_out (partial)
  );

  ntt_gated_register #(.WIDTH(248)) u_partial (
    .clk (clk),
    .scan_en (scan_en),
    .enable (in_valid),
    .d (partial),
    .q (partial_q)
  );

  // add the four rows (stage 2)
  ntt_carry_save_tree #(
    .TERMS (4),
    .WIDTH (62),
    .ROWS_OUT (2)
  ) u_final_tree (
    .terms (partial_q),
    .rows_out (sum_carry)
  );

  assign product = sum_carry[0] + sum_carry[1];

  ntt_gated_register #(.WIDTH(62)) u_product (
    .clk (clk),
    .scan_en (scan_en),
    .enable (valid[1]),
    .d (product),
    .q (product_q)
  );

  // form the reduction's correction (stage 3)
  ntt_montgomery_reduce u_reduce (
    .product_low (product_q[31:0]),
    .correction (correction)
  );

  // register the correction beside the high word where a stage is split off
  if (SPLIT_REDUCTION) begin : g_split
    ntt_gated_register #(.WIDTH(62)) u_reduction (
      .clk (clk),
      .scan_en (scan_en),
      .enable (valid[2]),
      .d ({product_q[61:32], correction}),
      .q ({high_q, correction_q})
    );
  end else begin : g_direct
    assign high_q = product_q[61:32];
    assign correction_q = correction;
  end

  // reduce to a canonical result (last stage)
  assign remainder = {2'b00, high_q} + correction_q;
  assign remainder_wrapped = remainder + MODULUS;
  assign result_next = remainder[31] ? remainder_wrapped : remainder;

  ntt_gated_register #(.WIDTH(32)) u_result (
    .clk (clk),
    .scan_en (scan_en),
    .enable (valid[LATENCY-1]),
    .d (result_next),
    .q (result)
  );

endmodule
