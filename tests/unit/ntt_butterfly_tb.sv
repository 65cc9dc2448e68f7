// Butterfly unit bench

`timescale 1ns / 1ps

module ntt_butterfly_tb;

  import ntt_pkg::*;

  localparam longint unsigned P = 64'h7800_0001;
  localparam longint unsigned W8 = 64'h5EE9_9486;
  localparam int GROUPS = 6000;
  localparam int LATENCY = BUTTERFLY_LATENCY;
  localparam int CYCLES = 4 * GROUPS + 64;

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic             scan_en = 1'b0;
  logic             inverse = 1'b0;
  logic             in_valid = 1'b0;
  logic             in_phase = 1'b0;
  logic [3:0][31:0] in_data = '0;
  logic             out_valid;
  logic             out_phase;
  logic [3:0][31:0] out_data;

  // expected output, by the cycle in which it must appear
  logic             expect_valid [0:CYCLES+LATENCY];
  logic             expect_phase [0:CYCLES+LATENCY];
  logic [3:0][31:0] expect_data [0:CYCLES+LATENCY];

  longint unsigned  power [0:7];
  logic [3:0][31:0] last_data;
  int errors = 0;
  int groups = 0;
  int cycle = 0;

  ntt_butterfly dut (
    .clk (clk),
    .rst (rst),
    .scan_en (scan_en),
    .inverse (inverse),
    .in_valid (in_valid),
    .in_phase (in_phase),
    .in_data (in_data),
    .out_valid (out_valid),
    .out_phase (out_phase),
    .out_data (out_data)
  );

  always #0.46875 clk = ~clk;

  function automatic logic [31:0] pick_element(input int flavour);
    if (flavour == 0)
      return 32'(P - 1 - longint'($urandom_range(3)));
    case ($urandom_range(9))
      0: return 32'd0;
      1: return 32'd1;
      2: return 32'(P - 1);
      3: return 32'(P - 2);
      default: return 32'($urandom_range(32'h7800_0000));
    endcase
  endfunction

  function automatic int reverse(input int slot);
    return ((slot & 1) << 2) | (slot & 2) | ((slot >> 2) & 1);
  endfunction

  task automatic report_error(input string text);
    errors++;
    if (errors <= 10)
      $display("butterfly: cycle %0d: %s", cycle, text);
  endtask

  // Check the output at the falling edge, then drive the next slot.
  task automatic step(input logic valid, input logic phase, input logic [3:0][31:0] data);
    @(negedge clk);
    if (out_valid !== expect_valid[cycle])
      report_error($sformatf("out_valid %b, expected %b", out_valid, expect_valid[cycle]));
    else if (out_valid && out_phase !== expect_phase[cycle])
      report_error($sformatf("out_phase %b, expected %b", out_phase, expect_phase[cycle]));
    else if (out_valid && out_data !== expect_data[cycle])
      report_error($sformatf("out_data %h, expected %h", out_data, expect_data[cycle]));
    else if (!out_valid && cycle > LATENCY && out_data !== last_data)
      report_error("out_data changed in an empty slot");
    last_data = out_data;

    in_valid = valid;
    in_phase = valid ? phase : 1'($urandom);
    in_data = valid ? data : {$urandom, $urandom, $urandom, $urandom};
    cycle++;
  endtask

  // Send one group, and enter its eight results by slot.
  task automatic send_group(input int flavour);
    longint unsigned element [0:7];
    longint unsigned slot_value [0:7];
    longint unsigned total;
    int frequency;
    int partner;

    for (int k = 0; k < 8; k++)
      element[k] = longint'(pick_element(flavour));

    // direct transform, in bit-reversed slots
    for (int slot = 0; slot < 8; slot++) begin
      frequency = reverse(slot);
      total = 0;
      for (int k = 0; k < 8; k++)
        total = (total + element[k] * power[(k * frequency) % 8]) % P;
      slot_value[slot] = total;
    end

    // the inverse takes frequency 8 - f in the slot of f
    if (inverse) begin
      for (int slot = 0; slot < 8; slot++) begin
        frequency = reverse(slot);
        partner = reverse((8 - frequency) % 8);
        if (partner > slot) begin
          total = slot_value[slot];
          slot_value[slot] = slot_value[partner];
          slot_value[partner] = total;
        end
      end
    end

    for (int half = 0; half < 2; half++) begin
      expect_valid[cycle + LATENCY + half] = 1'b1;
      expect_phase[cycle + LATENCY + half] = 1'(half);
      for (int j = 0; j < 4; j++)
        expect_data[cycle + LATENCY + half][j] = 32'(slot_value[4 * half + j]);
    end

    step(1'b1, 1'b0, {32'(element[5]), 32'(element[4]), 32'(element[1]), 32'(element[0])});
    step(1'b1, 1'b1, {32'(element[7]), 32'(element[6]), 32'(element[3]), 32'(element[2])});
    groups++;
  endtask

  task automatic idle(input int count);
    for (int index = 0; index < count; index++)
      step(1'b0, 1'b0, '0);
  endtask

  // watchdog
  initial begin
    #100000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    string direction;
    string spacing;

    power[0] = 1;
    for (int k = 1; k < 8; k++)
      power[k] = (power[k-1] * W8) % P;
    if (power[4] != P - 1)
      $display("BENCH FAIL w8 is not a primitive eighth root");

    for (int index = 0; index <= CYCLES + LATENCY; index++) begin
      expect_valid[index] = 1'b0;
      expect_phase[index] = 1'b0;
      expect_data[index] = '0;
    end

    $display("butterfly: reset");
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // forward and inverse, back to back, gapped and near p
    for (int pass = 0; pass < 4; pass++) begin
      inverse = pass[0];
      direction = inverse ? "inverse" : "forward";
      spacing = pass < 2 ? "back to back" : "gapped";
      $display("butterfly: %s groups, %s, from cycle %0d", direction, spacing, cycle);
      for (int group = 0; group < GROUPS / 4; group++) begin
        send_group(group % 16 == 0 ? 0 : 1);
        if (pass >= 2)
          idle($urandom_range(3));
        else if (group % 64 == 63)
          idle($urandom_range(2));
      end
      idle(LATENCY + 2);
    end

    $display("butterfly: %0d groups checked, %0d errors", groups, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
