// Twiddle and coset table store

module ntt_table_store
  import ntt_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             table_active,
  input  logic [10:0]      table_count,

  input  logic             conversion_pending,
  input  logic             conversion_valid,
  input  logic             conversion_coset,
  input  logic [7:0]       conversion_word,
  input  logic [3:0][31:0] lane_result,

  input  logic             lane_load,
  input  logic             lane_load_phase,
  input  logic             lane_load_bypass,
  input  logic             factor_transfer,
  output logic [3:0][31:0] lane_factor
);

  logic [1:0]  read_pass;
  logic [5:0]  read_group;
  logic [2:0]  read_k;
  logic [8:0]  read_entry;
  logic        read_request;
  localparam int CONVERT_LAST = MULTIPLIER_LATENCY + 2;

  logic [CONVERT_LAST:1]  convert_d;
  logic [CONVERT_LAST:1]  convert_coset_d;
  logic [CONVERT_LAST:1][7:0] convert_word_d;
  logic        write_request;
  logic        write_coset;
  logic [7:0]  write_word;
  logic [1:0]  enable_q;
  logic [1:0]  write_q;
  logic [1:0][7:0] address_q;
  logic [63:0] write_data_q;
  logic [1:0][63:0] table_data;
  logic [2:1]  fetch_d;
  logic [2:1][2:0] fetch_k_d;
  logic [2:1]  fetch_high_d;
  logic [2:1]  fetch_coset_d;
  logic [7:0]  next_enable;
  logic [7:0][31:0] next_factor;
  logic [7:0][31:0] current_factor;
  logic        write_data_clk;
  logic        current_clk;
  logic        lane_clk;

  // factor k of the next position; input 0 of passes 2 and 3 needs none
  assign read_pass = table_count[10:9];
  assign read_group = table_count[8:3];
  assign read_k = table_count[2:0];
  assign read_entry = factor_entry(read_pass, read_group, read_k);
  assign read_request = table_active & ((read_pass == 2'd0) | (read_k != 3'd0));

  // converted entries are written two words over two cycles
  assign write_request = convert_d[CONVERT_LAST-1] | convert_d[CONVERT_LAST];
  assign write_coset = convert_d[CONVERT_LAST-1] ? convert_coset_d[CONVERT_LAST-1] : convert_coset_d[CONVERT_LAST];
  assign write_word = convert_d[CONVERT_LAST-1] ? convert_word_d[CONVERT_LAST-1] : (convert_word_d[CONVERT_LAST] + 8'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      convert_d <= '0;
      enable_q <= '0;
      write_q <= '0;
      fetch_d <= '0;
      next_enable <= '0;
    end
    else begin
      convert_d <= {convert_d[CONVERT_LAST-1:1], conversion_valid};
      enable_q[0] <= (read_request & (read_pass != 2'd0)) | (write_request & ~write_coset);
      enable_q[1] <= (read_request & (read_pass == 2'd0)) | (write_request & write_coset);
      write_q[0] <= write_request & ~write_coset;
      write_q[1] <= write_request & write_coset;
      fetch_d <= {fetch_d[1], read_request};
      for (int k = 0; k < 8; k++) begin
        next_enable[k] <= fetch_d[1] & (fetch_k_d[1] == 3'(k));
      end
    end
    address_q[0] <= write_request ? write_word : read_entry[8:1];
    address_q[1] <= write_request ? write_word : read_entry[8:1];
    fetch_k_d <= {fetch_k_d[1], read_k};
    fetch_high_d <= {fetch_high_d[1], read_entry[0]};
    fetch_coset_d <= {fetch_coset_d[1], read_pass == 2'd0};
  end

  // table write address and table select, carried beside the conversion
  logic convert_clk;

  ntt_clock_gate u_convert_gate (
    .clk (clk),
    .enable (conversion_pending | (|convert_d)),
    .scan_en (scan_en),
    .gated_clk (convert_clk)
  );

  always_ff @(posedge convert_clk) begin
    convert_coset_d <= {convert_coset_d[CONVERT_LAST-1:1], conversion_coset};
    convert_word_d <= {convert_word_d[CONVERT_LAST-1:1], conversion_word};
  end

  // hold the write word for its access cycle
  ntt_clock_gate u_write_data_gate (
    .clk (clk),
    .enable (write_request),
    .scan_en (scan_en),
    .gated_clk (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_data_q <= convert_d[CONVERT_LAST-1] ? {lane_result[1], lane_result[0]} : {lane_result[3], lane_result[2]};
  end

  // twiddle table in 0, coset table in 1
  for (genvar table_id = 0; table_id < 2; table_id++) begin : g_table
    ntt_sram u_sram (
      .clk (clk),
      .enable (enable_q[table_id]),
      .write (write_q[table_id]),
      .address (address_q[table_id]),
      .write_data (write_data_q),
      .read_data (table_data[table_id])
    );
  end

  // next-position factors
  for (genvar k = 0; k < 8; k++) begin : g_next
    logic next_clk;
    logic [63:0] word;
    logic [31:0] factor_q;

    ntt_clock_gate u_gate (
      .clk (clk),
      .enable (next_enable[k]),
      .scan_en (scan_en),
      .gated_clk (next_clk)
    );

    assign word = table_data[fetch_coset_d[2]];

    always_ff @(posedge next_clk) begin
      factor_q <= fetch_high_d[2] ? word[63:32] : word[31:0];
    end

    assign next_factor[k] = factor_q;
  end

  // current-position factors
  ntt_clock_gate u_current_gate (
    .clk (clk),
    .enable (factor_transfer),
    .scan_en (scan_en),
    .gated_clk (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_factor <= next_factor;
  end

  // lane factors, or the conversion constant while a table loads
  ntt_clock_gate u_lane_gate (
    .clk (clk),
    .enable (lane_load | conversion_pending),
    .scan_en (scan_en),
    .gated_clk (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (conversion_valid) begin
        lane_factor[lane] <= MONTGOMERY_R2;
      end
      else if ((lane != 0) || !lane_load_bypass) begin
        lane_factor[lane] <= current_factor[{1'(lane >> 1), lane_load_phase, 1'(lane)}];
      end
    end
  end

  // factor reads and table writes never meet
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(read_request && write_request)) else $error("table read and write in one cycle");
    end
  end

endmodule
