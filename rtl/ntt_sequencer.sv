// Tile sequencer

module ntt_sequencer
  import ntt_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        tile_end,
  input  logic        tile_end_set,
  input  logic        egress_draining,

  output logic        table_active,
  output logic [10:0] table_count,
  output logic        read_active,
  output logic        read_set,
  output logic [10:0] read_count,
  output logic        output_active,
  output logic [10:0] output_count,
  output logic        write_active,
  output logic        write_set,
  output logic [10:0] write_count,
  output logic        egress_active,
  output logic        egress_set,
  output logic [8:0]  egress_count,

  output logic        engine_busy
);

  logic table_set;
  logic table_last;
  logic read_last;
  logic output_set;
  logic output_last;
  logic write_last;
  logic egress_last;
  logic read_start;
  logic output_start;
  logic write_start;

  // factor reads start the cycle after the tile's ingress ends
  ntt_stage_counter u_table_stage (
    .clk (clk),
    .rst (rst),
    .start (tile_end),
    .start_set (tile_end_set),
    .active (table_active),
    .set (table_set),
    .count (table_count),
    .last (table_last)
  );

  // bank reads follow five cycles later, so that factors lead the data
  assign read_start = table_active & (table_count == 11'd4);

  ntt_stage_counter u_read_stage (
    .clk (clk),
    .rst (rst),
    .start (read_start),
    .start_set (table_set),
    .active (read_active),
    .set (read_set),
    .count (read_count),
    .last (read_last)
  );

  // butterfly results reach output staging OUTPUT_OFFSET + 1 cycles after the read request
  assign output_start = read_active & (read_count == 11'(OUTPUT_OFFSET));

  ntt_stage_counter u_output_stage (
    .clk (clk),
    .rst (rst),
    .start (output_start),
    .start_set (read_set),
    .active (output_active),
    .set (output_set),
    .count (output_count),
    .last (output_last)
  );

  // bank writes of a window follow its capture
  assign write_start = output_active & (output_count == 11'd4);

  ntt_stage_counter u_write_stage (
    .clk (clk),
    .rst (rst),
    .start (write_start),
    .start_set (output_set),
    .active (write_active),
    .set (write_set),
    .count (write_count),
    .last (write_last)
  );

  // egress reads the set once its last write is done
  ntt_stage_counter #(
    .LENGTH (512),
    .WIDTH (9)
  ) u_egress_stage (
    .clk (clk),
    .rst (rst),
    .start (write_last),
    .start_set (write_set),
    .active (egress_active),
    .set (egress_set),
    .count (egress_count),
    .last (egress_last)
  );

  assign engine_busy = table_active | read_active | output_active | write_active | egress_active | egress_draining;

  // two transforms never share a stage, and a read never overtakes the write it depends on
  logic [1:0] read_pass;
  logic [5:0] read_group;
  logic [10:0] depends_on;

  assign read_pass = read_count[10:9];
  assign read_group = read_count[8:3];
  assign depends_on = (read_pass == 2'd1) ? {5'd0, read_group[2:0], 3'd7}
                                          : {5'd1, read_group[5:3], 3'd7};

  always_ff @(posedge clk) begin
    if (!rst && read_active && (read_pass != 2'd0)) begin
      assert (write_active && (write_set == read_set) && (write_count[10:3] > depends_on[7:0]))
        else $error("pass dependency read before its write");
    end
    if (!rst && read_active && write_active) begin
      assert ((write_set != read_set) || (read_count - write_count == 11'(READ_TO_WRITE_CYCLES)))
        else $error("read and write stages out of step");
    end
  end

endmodule
