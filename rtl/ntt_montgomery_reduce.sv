// Montgomery reduction by 2^32

module ntt_montgomery_reduce (
  input  logic [31:0] product_low,
  output logic [31:0] correction
);

  logic [6:0]  quotient_top;
  logic [31:0] quotient;
  logic [1:0]  quotient_wrap;

  // form q = low * p^-1 mod 2^32, with p^-1 = 1 + 2^27 + 2^31
  assign quotient_top = {2'b00, product_low[31:27]} + {2'b00, product_low[4:0]} + {2'b00, product_low[0], 4'b0000};
  assign quotient = {quotient_top[4:0], product_low[26:0]};
  assign quotient_wrap = quotient_top[6:5];

  // form the correction that the high word takes
  // Skip the low word of q * p, because it equals product_low. For
  // p = 2^31 - 2^27 + 1 the high word of q * p is (q >> 1) - (q >> 5) + q[0]
  // - wrap, where wrap is the carry dropped from the top of q. The high word of
  // the product plus this correction is a signed word in (-p, p), and the
  // correction needs only the low word, so a pipeline can form it a stage early.
  assign correction = {5'b00000, quotient[31:5]} + {30'd0, quotient_wrap} - {1'b0, quotient[31:1]} - {31'd0, quotient[0]};

endmodule
