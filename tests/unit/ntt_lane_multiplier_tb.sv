// Lane multiplier unit bench

`timescale 1ns / 1ps

module ntt_lane_multiplier_tb;

  import ntt_pkg::*;

  localparam longint unsigned P = 64'h7800_0001;
  localparam int CYCLES = 20000;
  localparam int LATENCY = MULTIPLIER_LATENCY;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        scan_en = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_bypass = 1'b0;
  logic [31:0] operand = '0;
  logic [31:0] factor = '0;
  logic        out_valid;
  logic [31:0] result;

  // expected output, by the cycle in which it must appear
  logic        expect_valid [0:CYCLES+LATENCY];
  logic [31:0] expect_result [0:CYCLES+LATENCY];

  int errors = 0;
  int products = 0;
  int bypasses = 0;

  ntt_lane_multiplier dut (
    .clk (clk),
    .rst (rst),
    .scan_en (scan_en),
    .in_valid (in_valid),
    .in_bypass (in_bypass),
    .operand (operand),
    .factor (factor),
    .out_valid (out_valid),
    .result (result)
  );

  always #0.46875 clk = ~clk;

  function automatic logic [31:0] pick_element();
    case ($urandom_range(9))
      0: return 32'd0;
      1: return 32'd1;
      2: return 32'(P - 1);
      3: return 32'(P - 2);
      4: return 32'h4000_0000;
      5: return 32'h77FF_FFFF;
      default: return 32'($urandom_range(32'h7800_0000));
    endcase
  endfunction

  task automatic report_error(input int cycle, input string text);
    errors++;
    if (errors <= 10)
      $display("lane multiplier: cycle %0d: %s", cycle, text);
  endtask

  // watchdog
  initial begin
    #100000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // Inputs change and outputs are checked at the falling edge, so cycle k
  // runs from the rising edge before it to the one after it.
  initial begin
    logic [31:0] plain;
    logic [31:0] value;
    logic [31:0] last_result;
    int mode;
    int burst;

    for (int index = 0; index <= CYCLES + LATENCY; index++) begin
      expect_valid[index] = 1'b0;
      expect_result[index] = '0;
    end

    $display("lane multiplier: reset");
    repeat (4) @(negedge clk);
    rst = 1'b0;

    burst = 0;
    mode = 0;
    last_result = '0;
    for (int cycle = 0; cycle < CYCLES + LATENCY; cycle++) begin
      @(negedge clk);

      // check this cycle's output
      if (out_valid !== expect_valid[cycle])
        report_error(cycle, $sformatf("out_valid %b, expected %b", out_valid, expect_valid[cycle]));
      else if (out_valid && result !== expect_result[cycle])
        report_error(cycle, $sformatf("result %h, expected %h", result, expect_result[cycle]));
      else if (!out_valid && cycle > LATENCY && result !== last_result)
        report_error(cycle, "result changed in an empty slot");
      last_result = result;

      // choose a burst of products, bypasses or idle slots
      if (burst == 0) begin
        mode = $urandom_range(3);
        burst = $urandom_range(12) + 1;
      end
      burst--;

      // drive the next slot
      plain = pick_element();
      value = pick_element();
      in_valid = 1'b0;
      in_bypass = 1'b0;
      operand = value;
      factor = 32'((longint'(plain) << 32) % P);

      if (cycle >= CYCLES) begin
        operand = '0;
      end else if (mode <= 1) begin
        in_valid = 1'b1;
        expect_valid[cycle + LATENCY] = 1'b1;
        expect_result[cycle + LATENCY] = 32'((longint'(value) * longint'(plain)) % P);
        products++;
      end else if (mode == 2) begin
        operand = $urandom;
        in_bypass = 1'b1;
        expect_valid[cycle + LATENCY] = 1'b1;
        expect_result[cycle + LATENCY] = operand;
        bypasses++;
      end

      if (cycle % 5000 == 0)
        $display("lane multiplier: cycle %0d, %0d products, %0d bypasses, %0d errors", cycle, products, bypasses, errors);
    end

    $display("lane multiplier: %0d products and %0d bypasses checked, %0d errors", products, bypasses, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
