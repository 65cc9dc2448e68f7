// Modular add and subtract

module ntt_mod_add_sub
  import ntt_pkg::*;
(
  input  logic [31:0] first,
  input  logic [31:0] second,
  output logic [31:0] sum,
  output logic [31:0] difference
);

  logic [31:0] sum_raw;
  logic [32:0] sum_less_modulus;
  logic [32:0] difference_raw;
  logic [31:0] difference_wrapped;

  // form sum and sum minus p in parallel
  assign sum_raw = first + second;
  assign sum_less_modulus = {1'b0, first} + {1'b0, second} - {1'b0, MODULUS};
  assign sum = sum_less_modulus[32] ? sum_raw : sum_less_modulus[31:0];

  // form difference and difference plus p in parallel
  assign difference_raw = {1'b0, first} - {1'b0, second};
  assign difference_wrapped = first - second + MODULUS;
  assign difference = difference_raw[32] ? difference_wrapped : difference_raw[31:0];

endmodule
