// Simulation model of the 256x32 SRAM macro

module fakeram7_256x32 (
  output reg  [31:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [31:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [31:0] mem [0:255];

  // Replace the word on a write, return the old word, and read unknown data
  // when idle. The kit's own model ORs a written word into the one it holds,
  // so the project's simulations take this model in its place.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end
    else begin
      rd_out <= {32{1'bx}};
    end
  end

endmodule
