// Modular add and subtract unit bench

`timescale 1ns / 1ps

module ntt_mod_add_sub_tb;

  localparam longint unsigned P = 64'h7800_0001;
  localparam int TRIALS = 200000;

  logic [31:0] first;
  logic [31:0] second;
  logic [31:0] sum;
  logic [31:0] difference;

  int errors = 0;

  ntt_mod_add_sub dut (
    .first (first),
    .second (second),
    .sum (sum),
    .difference (difference)
  );

  function automatic logic [31:0] pick_element();
    case ($urandom_range(7))
      0: return 32'd0;
      1: return 32'd1;
      2: return 32'(P - 1);
      3: return 32'(P - 2);
      4: return 32'(P / 2);
      5: return 32'(P / 2 + 1);
      default: return 32'($urandom_range(32'h7800_0000));
    endcase
  endfunction

  initial begin
    logic [31:0] expect_sum;
    logic [31:0] expect_difference;

    $display("mod add/sub: %0d trials", TRIALS);
    for (int trial = 0; trial < TRIALS; trial++) begin
      first = pick_element();
      second = pick_element();
      #1;

      // compare with 64-bit arithmetic
      expect_sum = 32'((longint'(first) + longint'(second)) % P);
      expect_difference = 32'((longint'(first) + P - longint'(second)) % P);
      if (sum !== expect_sum || difference !== expect_difference) begin
        errors++;
        if (errors <= 10)
          $display("mod add/sub: %h, %h gave %h, %h, expected %h, %h", first, second, sum, difference, expect_sum, expect_difference);
      end

      if (trial % 50000 == 0)
        $display("mod add/sub: trial %0d, %0d errors", trial, errors);
    end

    $display("mod add/sub: %0d trials checked, %0d errors", TRIALS, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
