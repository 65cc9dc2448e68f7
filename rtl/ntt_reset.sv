// Reset stages

module ntt_reset (
  input  logic clk,
  input  logic rst_n,
  output logic reset_early,
  output logic rst
);

  // register the port reset twice for fan-out
  always_ff @(posedge clk) begin
    reset_early <= ~rst_n;
    rst <= reset_early;
  end

endmodule
