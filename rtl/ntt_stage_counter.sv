// Schedule stage counter

module ntt_stage_counter #(
  parameter int LENGTH = 1536,
  parameter int WIDTH = 11
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             start,
  input  logic             start_set,
  output logic             active,
  output logic             set,
  output logic [WIDTH-1:0] count,
  output logic             last
);

  assign last = active & (count == WIDTH'(LENGTH - 1));

  // run for LENGTH cycles from the cycle after start
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      set <= 1'b0;
      count <= '0;
    end
    else if (start) begin
      active <= 1'b1;
      set <= start_set;
      count <= '0;
    end
    else if (last) begin
      active <= 1'b0;
      count <= '0;
    end
    else if (active) begin
      count <= count + WIDTH'(1);
    end
  end

  // a stage never restarts while it runs
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(start && active && !last)) else $error("stage restarted while running");
    end
  end

endmodule
