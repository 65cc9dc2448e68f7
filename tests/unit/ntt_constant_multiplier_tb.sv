// Constant multiplier unit bench

`timescale 1ns / 1ps

module ntt_constant_multiplier_tb;

  import ntt_pkg::*;

  localparam longint unsigned P = 64'h7800_0001;
  localparam int CYCLES = 20000;
  localparam int LATENCY = 4;
  localparam int UNITS = 3;

  // plain values of the constants, as pairs selected by in_select
  localparam longint unsigned W8 = 64'h5EE9_9486;
  localparam longint unsigned W4 = 64'h6705_5C21;
  localparam longint unsigned W8_CUBED = 64'h0C9E_A3BA;

  logic                  clk = 1'b0;
  logic                  rst = 1'b1;
  logic                  scan_en = 1'b0;
  logic                  in_valid = 1'b0;
  logic                  in_select = 1'b0;
  logic [31:0]           operand = '0;
  logic [UNITS-1:0][31:0] result;
  logic [31:0]           fixed_result;

  logic        expect_valid [0:CYCLES+LATENCY];
  logic [UNITS-1:0][31:0] expect_result [0:CYCLES+LATENCY];

  int errors = 0;
  int products = 0;

  // even and odd units as the butterfly builds them, with the reduction split
  ntt_constant_multiplier #(
    .CONSTANT_0 (MONTGOMERY_ONE),
    .CONSTANT_1 (W4_MONT),
    .SPLIT_REDUCTION (1'b1)
  ) dut_even (
    .clk (clk),
    .rst (rst),
    .scan_en (scan_en),
    .in_valid (in_valid),
    .in_select (in_select),
    .operand (operand),
    .result (result[0])
  );

  ntt_constant_multiplier #(
    .CONSTANT_0 (W8_MONT),
    .CONSTANT_1 (W8_CUBED_MONT),
    .SPLIT_REDUCTION (1'b1)
  ) dut_odd (
    .clk (clk),
    .rst (rst),
    .scan_en (scan_en),
    .in_valid (in_valid),
    .in_select (in_select),
    .operand (operand),
    .result (result[1])
  );

  // fixed unit in three stages, delayed here by one cycle to line up with the others
  ntt_constant_multiplier #(
    .CONSTANT_0 (W4_MONT),
    .CONSTANT_1 (W4_MONT)
  ) dut_fixed (
    .clk (clk),
    .rst (rst),
    .scan_en (scan_en),
    .in_valid (in_valid),
    .in_select (in_select),
    .operand (operand),
    .result (fixed_result)
  );

  always_ff @(posedge clk)
    result[2] <= fixed_result;

  always #0.46875 clk = ~clk;

  function automatic logic [31:0] pick_element();
    case ($urandom_range(9))
      0: return 32'd0;
      1: return 32'd1;
      2: return 32'(P - 1);
      3: return 32'(P - 2);
      4: return 32'h7000_0000;
      5: return 32'h77FF_FFFF;
      default: return 32'($urandom_range(32'h7800_0000));
    endcase
  endfunction

  function automatic logic [31:0] times(input logic [31:0] value, input longint unsigned constant);
    return 32'((longint'(value) * constant) % P);
  endfunction

  // watchdog
  initial begin
    #100000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    logic [UNITS-1:0][31:0] last_result;
    logic [31:0] value;

    for (int index = 0; index <= CYCLES + LATENCY; index++)
      expect_valid[index] = 1'b0;

    $display("constant multiplier: reset");
    repeat (4) @(negedge clk);
    rst = 1'b0;

    last_result = result;
    for (int cycle = 0; cycle < CYCLES + LATENCY; cycle++) begin
      @(negedge clk);

      // check this cycle's results, which hold between products
      for (int unit = 0; unit < UNITS; unit++) begin
        if (expect_valid[cycle] && result[unit] !== expect_result[cycle][unit]) begin
          errors++;
          if (errors <= 10)
            $display("constant multiplier %0d: cycle %0d: result %h, expected %h", unit, cycle, result[unit], expect_result[cycle][unit]);
        end else if (!expect_valid[cycle] && cycle > LATENCY && result[unit] !== last_result[unit]) begin
          errors++;
          if (errors <= 10)
            $display("constant multiplier %0d: cycle %0d: result changed in an empty slot", unit, cycle);
        end
      end
      last_result = result;

      // drive the next slot
      value = pick_element();
      in_valid = cycle < CYCLES && $urandom_range(3) != 0;
      in_select = $urandom_range(1);
      operand = value;
      if (in_valid) begin
        expect_valid[cycle + LATENCY] = 1'b1;
        expect_result[cycle + LATENCY][0] = times(value, in_select ? W4 : 64'd1);
        expect_result[cycle + LATENCY][1] = times(value, in_select ? W8_CUBED : W8);
        expect_result[cycle + LATENCY][2] = times(value, W4);
        products++;
      end

      if (cycle % 5000 == 0)
        $display("constant multiplier: cycle %0d, %0d products, %0d errors", cycle, products, errors);
    end

    $display("constant multiplier: %0d products checked on each of %0d units, %0d errors", products, UNITS, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
