// NTT engine top level

module ntt_engine
  import ntt_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tlast,

  output logic         m_axis_tvalid,
  output logic [127:0] m_axis_tdata,
  output logic [1:0]   m_axis_tuser,
  output logic         m_axis_tlast,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic                  reset_early;
  logic                  rst;
  logic                  write_request;
  logic                  write_set;
  logic [8:0]            write_index;
  logic [127:0]          stage_data;
  logic                  tile_end;
  logic                  tile_end_set;
  logic [1:0]            tile_flag;
  logic                  ingress_busy;
  logic                  conversion_valid;
  logic                  conversion_coset;
  logic [7:0]            conversion_word;
  logic [127:0]          conversion_entries;
  logic                  conversion_pending;
  logic                  echo_valid;
  logic                  echo_last;
  logic                  echo_flag;
  logic                  inverse;
  logic                  engine_busy;
  logic                  egress_draining;
  logic                  table_active;
  logic [10:0]           table_count;
  logic                  read_active;
  logic                  read_set;
  logic [10:0]           read_count;
  logic                  output_active;
  logic [10:0]           output_count;
  logic                  write_active;
  logic                  transform_write_set;
  logic [10:0]           write_count;
  logic                  egress_active;
  logic                  egress_set;
  logic [8:0]            egress_count;
  logic [1:0][3:0]       bank_enable;
  logic [1:0][3:0]       bank_write;
  logic [1:0][3:0]       bank_from_transform;
  logic [1:0][3:0]       bank_upper_word;
  logic [1:0][3:0][7:0]  bank_address;
  logic [1:0][3:0][63:0] read_data;
  logic [3:0][63:0]      transform_word;
  logic [3:0][31:0]      lane_operand;
  logic [3:0][31:0]      lane_factor;
  logic [3:0]            lane_valid;
  logic [3:0]            lane_bypass;
  logic [3:0][31:0]      lane_result;
  logic [3:0]            lane_result_valid;
  logic                  lane_load;
  logic                  lane_load_phase;
  logic                  lane_load_bypass;
  logic                  factor_transfer;
  logic                  butterfly_valid;
  logic                  butterfly_phase;
  logic                  butterfly_out_valid;
  logic                  butterfly_out_phase;
  logic [3:0][31:0]      butterfly_data;

  // the flow stitches the scan chains
  assign scan_out = 8'd0;

  ntt_reset u_reset (
    .clk (clk),
    .rst_n (rst_n),
    .reset_early (reset_early),
    .rst (rst)
  );

  ntt_ingress u_ingress (
    .clk (clk),
    .rst (rst),
    .reset_early (reset_early),
    .rst_n (rst_n),
    .scan_en (scan_en),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tuser (s_axis_tuser),
    .s_axis_tlast (s_axis_tlast),
    .engine_busy (engine_busy),
    .write_request (write_request),
    .write_set (write_set),
    .write_index (write_index),
    .stage_data (stage_data),
    .tile_end (tile_end),
    .tile_end_set (tile_end_set),
    .tile_flag (tile_flag),
    .ingress_busy (ingress_busy),
    .conversion_valid (conversion_valid),
    .conversion_coset (conversion_coset),
    .conversion_word (conversion_word),
    .conversion_entries (conversion_entries),
    .conversion_pending (conversion_pending),
    .echo_valid (echo_valid),
    .echo_last (echo_last),
    .echo_flag (echo_flag),
    .inverse (inverse)
  );

  ntt_sequencer u_sequencer (
    .clk (clk),
    .rst (rst),
    .tile_end (tile_end),
    .tile_end_set (tile_end_set),
    .egress_draining (egress_draining),
    .table_active (table_active),
    .table_count (table_count),
    .read_active (read_active),
    .read_set (read_set),
    .read_count (read_count),
    .output_active (output_active),
    .output_count (output_count),
    .write_active (write_active),
    .write_set (transform_write_set),
    .write_count (write_count),
    .egress_active (egress_active),
    .egress_set (egress_set),
    .egress_count (egress_count),
    .engine_busy (engine_busy)
  );

  ntt_address_gen u_address_gen (
    .clk (clk),
    .rst (rst),
    .ingress_write (write_request),
    .ingress_set (write_set),
    .ingress_index (write_index),
    .read_active (read_active),
    .read_set (read_set),
    .read_count (read_count),
    .write_active (write_active),
    .write_set (transform_write_set),
    .write_count (write_count),
    .egress_active (egress_active),
    .egress_set (egress_set),
    .egress_count (egress_count),
    .bank_enable (bank_enable),
    .bank_write (bank_write),
    .bank_from_transform (bank_from_transform),
    .bank_upper_word (bank_upper_word),
    .bank_address (bank_address)
  );

  ntt_data_buffer u_data_buffer (
    .clk (clk),
    .rst (rst),
    .scan_en (scan_en),
    .bank_enable (bank_enable),
    .bank_write (bank_write),
    .bank_from_transform (bank_from_transform),
    .bank_upper_word (bank_upper_word),
    .bank_address (bank_address),
    .stage_data (stage_data),
    .transform_word (transform_word),
    .read_data (read_data)
  );

  ntt_read_crossbar u_read_crossbar (
    .clk (clk),
    .rst (rst),
    .scan_en (scan_en),
    .read_active (read_active),
    .read_set (read_set),
    .read_count (read_count),
    .read_data (read_data),
    .conversion_pending (conversion_pending),
    .conversion_valid (conversion_valid),
    .conversion_entries (conversion_entries),
    .lane_operand (lane_operand),
    .lane_valid (lane_valid),
    .lane_bypass (lane_bypass),
    .butterfly_valid (butterfly_valid),
    .butterfly_phase (butterfly_phase),
    .lane_load (lane_load),
    .lane_load_phase (lane_load_phase),
    .lane_load_bypass (lane_load_bypass),
    .factor_transfer (factor_transfer)
  );

  ntt_table_store u_table_store (
    .clk (clk),
    .rst (rst),
    .scan_en (scan_en),
    .table_active (table_active),
    .table_count (table_count),
    .conversion_pending (conversion_pending),
    .conversion_valid (conversion_valid),
    .conversion_coset (conversion_coset),
    .conversion_word (conversion_word),
    .lane_result (lane_result),
    .lane_load (lane_load),
    .lane_load_phase (lane_load_phase),
    .lane_load_bypass (lane_load_bypass),
    .factor_transfer (factor_transfer),
    .lane_factor (lane_factor)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    ntt_lane_multiplier u_multiplier (
      .clk (clk),
      .rst (rst),
      .scan_en (scan_en),
      .in_valid (lane_valid[lane]),
      .in_bypass (lane_bypass[lane]),
      .operand (lane_operand[lane]),
      .factor (lane_factor[lane]),
      .out_valid (lane_result_valid[lane]),
      .result (lane_result[lane])
    );
  end

  ntt_butterfly u_butterfly (
    .clk (clk),
    .rst (rst),
    .scan_en (scan_en),
    .inverse (inverse),
    .in_valid (butterfly_valid),
    .in_phase (butterfly_phase),
    .in_data (lane_result),
    .out_valid (butterfly_out_valid),
    .out_phase (butterfly_out_phase),
    .out_data (butterfly_data)
  );

  ntt_output_staging u_output_staging (
    .clk (clk),
    .rst (rst),
    .scan_en (scan_en),
    .output_active (output_active),
    .output_count (output_count),
    .butterfly_data (butterfly_data),
    .write_count (write_count),
    .transform_word (transform_word)
  );

  ntt_egress u_egress (
    .clk (clk),
    .rst (rst),
    .reset_early (reset_early),
    .rst_n (rst_n),
    .scan_en (scan_en),
    .egress_active (egress_active),
    .egress_set (egress_set),
    .egress_count (egress_count),
    .tile_flag (tile_flag),
    .read_data (read_data),
    .echo_valid (echo_valid),
    .echo_last (echo_last),
    .echo_flag (echo_flag),
    .echo_data (stage_data),
    .draining (egress_draining),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tuser (m_axis_tuser),
    .m_axis_tlast (m_axis_tlast)
  );

endmodule
