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
  localparam int MULTIPLIER_LATENCY = 5;
  localparam int BUTTERFLY_LATENCY = 10;

  // stage offsets from the bank read request
  // The operands reach the lanes 7 cycles after the read request. The
  // read-to-write distance must stay even, so that reads and writes of one set
  // fall on opposite bank halves in every cycle.
  localparam int OUTPUT_OFFSET = 5 + MULTIPLIER_LATENCY + BUTTERFLY_LATENCY;
  localparam int READ_TO_WRITE_CYCLES = OUTPUT_OFFSET + 6;

  // configuration packet types
  localparam logic [3:0] PACKET_TWIDDLE = 4'd1;
  localparam logic [3:0] PACKET_COSET = 4'd2;
  localparam logic [3:0] PACKET_GEOMETRY = 4'd3;

  // three-bit reversal
  function automatic logic [2:0] reverse3(input logic [2:0] value);
    return {value[0], value[1], value[2]};
  endfunction

  // bank rotation of a group: the bank of input k is (k + rotation) mod 4
  function automatic logic [1:0] group_rotation(input logic [5:0] group, input logic pair);
    return group[4:3] + group[1:0] + {pair, 1'b0};
  endfunction

  // word address of input k of a group
  function automatic logic [7:0] group_address(input logic [1:0] pass, input logic [5:0] group,
                                               input logic pair, input logic [2:0] k);
    case (pass)
      2'd0: return {pair, k, group[2:0], group[5]};
      2'd1: return {pair, group[5:3], k, group[2]};
      default: return {pair, group[5:3], group[2:0], k[2]};
    endcase
  endfunction

  // bank of element i of column pair P
  function automatic logic [1:0] element_bank(input logic [8:0] index, input logic pair);
    return index[1:0] + index[4:3] + index[7:6] + {pair, 1'b0};
  endfunction

  // word address of element i of column pair P
  function automatic logic [7:0] element_address(input logic [8:0] index, input logic pair);
    return {pair, index[8:6], index[5:3], index[2]};
  endfunction

  // table entry that holds factor k of a group
  function automatic logic [8:0] factor_entry(input logic [1:0] pass, input logic [5:0] group,
                                              input logic [2:0] k);
    logic [5:0] step;
    case (pass)
      2'd0: return {k, group[2:0], group[5:3]};
      2'd1: begin
        step = {reverse3(group[5:3]), 3'd0};
        return 9'(step * k);
      end
      default: begin
        step = {reverse3(group[2:0]), reverse3(group[5:3])};
        return 9'(step * k);
      end
    endcase
  endfunction

endpackage
