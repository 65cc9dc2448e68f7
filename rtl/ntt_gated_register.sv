// Gated register bank

module ntt_gated_register #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gated_clk;

  ntt_clock_gate u_gate (
    .clk (clk),
    .enable (enable),
    .scan_en (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk)
    q <= d;

endmodule
