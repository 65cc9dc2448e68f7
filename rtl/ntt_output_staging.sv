// Output staging and write crossbar

module ntt_output_staging
  import ntt_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             output_active,
  input  logic [10:0]      output_count,
  input  logic [3:0][31:0] butterfly_data,

  input  logic [10:0]      write_count,
  output logic [3:0][63:0] transform_word
);

  logic [1:0][1:0][1:0] capture_enable;
  logic [1:0][7:0][1:0][31:0] result;
  logic       write_pair_q;
  logic       write_half_q;
  logic [1:0] write_rotation_q;

  // open the result slots of the next cycle: column pair, column and half
  always_ff @(posedge clk) begin
    if (rst) begin
      capture_enable <= '0;
    end
    else begin
      for (int pair = 0; pair < 2; pair++) begin
        for (int column = 0; column < 2; column++) begin
          for (int half = 0; half < 2; half++) begin
            capture_enable[pair][column][half] <= output_active & (output_count[2] == pair[0])
                                                & (output_count[1] == column[0]) & (output_count[0] == half[0]);
          end
        end
      end
    end
  end

  // result slots, four a cycle
  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    for (genvar column = 0; column < 2; column++) begin : g_column
      for (genvar half = 0; half < 2; half++) begin : g_half
        logic slot_clk;
        logic [3:0][31:0] result_q;

        ntt_clock_gate u_gate (
          .clk (clk),
          .enable (capture_enable[pair][column][half]),
          .scan_en (scan_en),
          .gated_clk (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
          result_q <= butterfly_data;
        end

        for (genvar j = 0; j < 4; j++) begin : g_element
          assign result[pair][4 * half + j][column] = result_q[j];
        end
      end
    end
  end

  // register the write selection for the access cycle
  always_ff @(posedge clk) begin
    write_pair_q <= write_count[2];
    write_half_q <= write_count[1];
    write_rotation_q <= group_rotation(write_count[8:3], write_count[2]);
  end

  // word k of the group goes to bank (k + rotation) mod 4
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic [2:0] k;
      k = {write_half_q, 2'(bank) - write_rotation_q};
      transform_word[bank] = {result[write_pair_q][k][1], result[write_pair_q][k][0]};
    end
  end

endmodule
