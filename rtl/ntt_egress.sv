// Egress

module ntt_egress
  import ntt_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  reset_early,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  egress_active,
  input  logic                  egress_set,
  input  logic [8:0]            egress_count,
  input  logic [1:0]            tile_flag,
  input  logic [1:0][3:0][63:0] read_data,

  input  logic                  echo_valid,
  input  logic                  echo_last,
  input  logic                  echo_flag,
  input  logic [127:0]          echo_data,

  output logic                  draining,

  output logic                  m_axis_tvalid,
  output logic [127:0]          m_axis_tdata,
  output logic [1:0]            m_axis_tuser,
  output logic                  m_axis_tlast
);

  logic [2:1]      result_d;
  logic [2:1]      set_d;
  logic [2:1][1:0] bank_d;
  logic [2:1]      last_d;
  logic            out_valid;
  logic            out_kept;
  logic [127:0]    data_kept;
  logic [1:0]      user_kept;
  logic            last_kept;
  logic            out_clk;
  logic [127:0]    out_data;
  logic [1:0]      out_user;
  logic            out_last;

  // follow each readout request to its data
  always_ff @(posedge clk) begin
    if (rst) begin
      result_d <= '0;
    end
    else begin
      result_d <= {result_d[1], egress_active};
    end
    set_d <= {set_d[1], egress_set};
    bank_d <= {bank_d[1], element_bank(egress_count, 1'b0)};
    // eco2: TLAST closes each 128-beat segment of a tile's results, at
    // positions 127, 255, 383 and 511
    last_d <= {last_d[1], egress_count[6:0] == 7'd127};
  end

  assign draining = result_d[1] | result_d[2];

  // results and echoes never meet, since configuration waits for an empty engine
  // A flagged tile carries its flag on every result beat, and an echoed packet
  // on the echo of its last beat only.
  always_comb begin
    out_data = '0;
    out_user = 2'b00;
    out_last = 1'b0;
    if (result_d[2]) begin
      out_data = {read_data[set_d[2]][bank_d[2] + 2'd2], read_data[set_d[2]][bank_d[2]]};
      out_user = {tile_flag[set_d[2]], 1'b0};
      out_last = last_d[2];
    end
    else if (echo_valid) begin
      out_data = echo_data;
      out_user = {echo_flag, 1'b1};
      out_last = echo_last;
    end
  end

  assign out_valid = result_d[2] | echo_valid;

  // qualify the outputs by the registered resets
  // The port reset enters last, through one AND gate at each output flop,
  // because it has only the part of the cycle that the input budget leaves.
  assign out_kept = ~reset_early & ~rst & out_valid;
  assign data_kept = out_kept ? out_data : 128'd0;
  assign user_kept = out_kept ? out_user : 2'b00;
  assign last_kept = out_kept & out_last;

  // output registers, cleared while idle
  // The egress output gate also opens on the port reset, at the first edge of
  // reset, since the registered stages may start in any state. It is the one
  // clock gate whose enable does not come from a flop a cycle early.
  ntt_clock_gate u_out_gate (
    .clk (clk),
    .enable (out_valid | m_axis_tvalid | ~rst_n),
    .scan_en (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge clk) begin
    m_axis_tvalid <= rst_n & out_kept;
  end

  always_ff @(posedge out_clk) begin
    m_axis_tdata <= {128{rst_n}} & data_kept;
    m_axis_tuser <= {2{rst_n}} & user_kept;
    m_axis_tlast <= rst_n & last_kept;
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(result_d[2] && echo_valid)) else $error("result and echo in one cycle");
    end
  end

endmodule
