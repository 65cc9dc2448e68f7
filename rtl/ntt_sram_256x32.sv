// Single-port SRAM wrapper, 256x32 macros

// Body of ntt_sram for ntt_engine_256x32: each 64-bit word is held by two
// 32-bit macros that see every access together.
module ntt_sram (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // Low half: bits 31 to 0, column 2P
  fakeram7_256x32 u_ram_low (
    .clk (clk),
    .ce_in (enable),
    .we_in (write),
    .addr_in (address),
    .wd_in (write_data[31:0]),
    .rd_out (read_data[31:0])
  );

  // High half: bits 63 to 32, column 2P+1
  fakeram7_256x32 u_ram_high (
    .clk (clk),
    .ce_in (enable),
    .we_in (write),
    .addr_in (address),
    .wd_in (write_data[63:32]),
    .rd_out (read_data[63:32])
  );

endmodule
