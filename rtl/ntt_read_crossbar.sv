// Read crossbar and input staging

module ntt_read_crossbar
  import ntt_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  read_active,
  input  logic                  read_set,
  input  logic [10:0]           read_count,
  input  logic [1:0][3:0][63:0] read_data,

  input  logic                  conversion_pending,
  input  logic                  conversion_valid,
  input  logic [127:0]          conversion_entries,

  output logic [3:0][31:0]      lane_operand,
  output logic [3:0]            lane_valid,
  output logic [3:0]            lane_bypass,
  output logic                  butterfly_valid,
  output logic                  butterfly_phase,

  output logic                  lane_load,
  output logic                  lane_load_phase,
  output logic                  lane_load_bypass,
  output logic                  factor_transfer
);

  // schedule of a read request, delayed to the stages that use it
  logic [6:1]       valid_d;
  logic [6:1]       pair_d;
  logic [6:1][1:0]  phase_d;
  logic [6:1]       multiply_all_d;
  logic [2:1]       set_d;
  logic [2:1][1:0]  rotation_d;
  logic [1:0][7:0]  capture_enable;
  logic [1:0][7:0][63:0] stage_word;
  logic [MULTIPLIER_LATENCY:0] chain_valid;
  logic [MULTIPLIER_LATENCY:0] chain_phase;
  logic             lane_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_d <= '0;
      capture_enable <= '0;
    end
    else begin
      valid_d <= {valid_d[5:1], read_active};

      // open the staging slots that the next cycle's read data fills
      for (int pair = 0; pair < 2; pair++) begin
        for (int k = 0; k < 8; k++) begin
          logic [1:0] bank;
          bank = 2'(k) + rotation_d[1];
          capture_enable[pair][k] <= valid_d[1] & (pair_d[1] == pair[0])
                                   & (phase_d[1][1] == 1'(k >> 2)) & (bank[1] == phase_d[1][0]);
        end
      end
    end
    pair_d <= {pair_d[5:1], read_count[2]};
    phase_d <= {phase_d[5:1], read_count[1:0]};
    multiply_all_d <= {multiply_all_d[5:1], read_count[10:9] == 2'd0};
    set_d <= {set_d[1], read_set};
    rotation_d <= {rotation_d[1], group_rotation(read_count[8:3], read_count[2])};
  end

  // staging slots: word k of the group of each column pair
  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    for (genvar k = 0; k < 8; k++) begin : g_slot
      logic       slot_clk;
      logic [1:0] bank;
      logic [63:0] pair_word_low;
      logic [63:0] pair_word_high;
      logic [63:0] word_q;

      ntt_clock_gate u_gate (
        .clk (clk),
        .enable (capture_enable[pair][k]),
        .scan_en (scan_en),
        .gated_clk (slot_clk)
      );

      // take word k from bank (k + rotation) mod 4 of the set being read
      assign bank = 2'(k) + rotation_d[2];
      assign pair_word_low = read_data[set_d[2]][{phase_d[2][0], 1'b0}];
      assign pair_word_high = read_data[set_d[2]][{phase_d[2][0], 1'b1}];

      always_ff @(posedge slot_clk) begin
        word_q <= bank[0] ? pair_word_high : pair_word_low;
      end

      assign stage_word[pair][k] = word_q;
    end
  end

  // lane operands: one column's elements k = {0, 1, 4, 5} or {2, 3, 6, 7} a cycle
  logic lane_clk;

  assign lane_enable = valid_d[6] | conversion_pending;

  ntt_clock_gate u_lane_gate (
    .clk (clk),
    .enable (lane_enable),
    .scan_en (scan_en),
    .gated_clk (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [2:0] k;
      k = {1'(lane >> 1), phase_d[6][0], 1'(lane)};
      if (conversion_valid) begin
        lane_operand[lane] <= conversion_entries[32 * lane +: 32];
      end
      else begin
        lane_operand[lane] <= stage_word[pair_d[6]][k][32 * phase_d[6][1] +: 32];
      end
    end
  end

  // input 0 of passes 2 and 3 bypasses its multiplier with factor 1
  assign lane_load = valid_d[6];
  assign lane_load_phase = phase_d[6][0];
  assign lane_load_bypass = ~multiply_all_d[6] & ~phase_d[6][0];

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= '0;
      lane_bypass <= '0;
      chain_valid <= '0;
      factor_transfer <= 1'b0;
    end
    else begin
      lane_valid <= {4{conversion_valid}} | ({4{valid_d[6]}} & {3'b111, ~lane_load_bypass});
      lane_bypass <= {3'b000, valid_d[6] & lane_load_bypass};
      chain_valid <= {chain_valid[MULTIPLIER_LATENCY-1:0], valid_d[6]};
      factor_transfer <= valid_d[4] & ~pair_d[4] & (phase_d[4] == 2'd0);
    end
    chain_phase <= {chain_phase[MULTIPLIER_LATENCY-1:0], phase_d[6][0]};
  end

  // the group's phase travels beside the multipliers
  assign butterfly_valid = chain_valid[MULTIPLIER_LATENCY];
  assign butterfly_phase = chain_phase[MULTIPLIER_LATENCY];

endmodule
