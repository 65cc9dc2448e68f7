// Constant multiplier

module ntt_constant_multiplier
  import ntt_pkg::*;
#(
  parameter logic [31:0] CONSTANT_0 = MONTGOMERY_ONE,
  parameter logic [31:0] CONSTANT_1 = MONTGOMERY_ONE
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

  localparam logic [61:0] CORRECTION_0 = 62'(digit_count(CONSTANT_0, 1'b1));
  localparam logic [61:0] CORRECTION_1 = 62'(digit_count(CONSTANT_1, 1'b1));

  logic [2:1]          valid;
  logic [ROWS:0][61:0] rows;
  logic [61:0]         partial_sum;
  logic [61:0]         partial_carry;
  logic [61:0]         partial_sum_q;
  logic [61:0]         partial_carry_q;
  logic [61:0]         product;
  logic [61:0]         product_q;
  logic [31:0]         remainder;
  logic [31:0]         remainder_wrapped;
  logic [31:0]         result_next;

  // advance the control chain
  always_ff @(posedge clk)
    if (rst)
      valid <= '0;
    else
      valid <= {valid[1], in_valid};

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

  // add the rows down to two
  ntt_carry_save_tree #(
    .TERMS (ROWS + 1),
    .WIDTH (62)
  ) u_tree (
    .terms (rows),
    .sum (partial_sum),
    .carry (partial_carry)
  );

  ntt_gated_register #(.WIDTH(124)) u_partial (
    .clk (clk),
    .scan_en (scan_en),
    .enable (in_valid),
    .d ({partial_carry, partial_sum}),
    .q ({partial_carry_q, partial_sum_q})
  );

  // add sum and carry (stage 2)
  assign product = partial_sum_q + partial_carry_q;

  ntt_gated_register #(.WIDTH(62)) u_product (
    .clk (clk),
    .scan_en (scan_en),
    .enable (valid[1]),
    .d (product),
    .q (product_q)
  );

  // reduce to a canonical result (stage 3)
  ntt_montgomery_reduce u_reduce (
    .product_low (product_q[31:0]),
    .product_high (product_q[61:32]),
    .remainder (remainder)
  );

  assign remainder_wrapped = remainder + MODULUS;
  assign result_next = remainder[31] ? remainder_wrapped : remainder;

  ntt_gated_register #(.WIDTH(32)) u_result (
    .clk (clk),
    .scan_en (scan_en),
    .enable (valid[2]),
    .d (result_next),
    .q (result)
  );

endmodule
