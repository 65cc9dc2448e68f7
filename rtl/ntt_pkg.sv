// Engine parameters

package ntt_pkg;

  // field
  localparam logic [31:0] MODULUS = 32'h7800_0001;
  localparam logic [31:0] MONTGOMERY_ONE = 32'h0FFF_FFFE;
  localparam logic [31:0] MONTGOMERY_R2 = 32'h45DD_DDE3;

  // eighth roots of unity in Montgomery form (w8, w8^2, w8^3)
  localparam logic [31:0] W8_MONT = 32'h3D85_298F;
  localparam logic [31:0] W4_MONT = 32'h1C38_D511;
  localparam logic [31:0] W8_CUBED_MONT = 32'h7513_F80E;

  // lanes and schedule
  localparam int LANES = 4;
  localparam int WINDOW_CYCLES = 16 / LANES;
  localparam int POSITION_CYCLES = 2 * WINDOW_CYCLES;
  localparam int TRANSFORM_CYCLES = 192 * POSITION_CYCLES;

  // pipeline depths
  localparam int MULTIPLIER_LATENCY = 4;
  localparam int BUTTERFLY_LATENCY = 9;

  // configuration packet types
  localparam logic [3:0] PACKET_TWIDDLE = 4'd1;
  localparam logic [3:0] PACKET_COSET = 4'd2;
  localparam logic [3:0] PACKET_GEOMETRY = 4'd3;

endpackage
