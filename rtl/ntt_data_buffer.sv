// Data buffer: two sets of four banks

module ntt_data_buffer (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic [1:0][3:0]       bank_enable,
  input  logic [1:0][3:0]       bank_write,
  input  logic [1:0][3:0]       bank_from_transform,
  input  logic [1:0][3:0]       bank_upper_word,
  input  logic [1:0][3:0][7:0]  bank_address,

  input  logic [127:0]          stage_data,
  input  logic [3:0][63:0]      transform_word,

  output logic [1:0][3:0][63:0] read_data
);

  logic [1:0][3:0]      enable_q;
  logic [1:0][3:0]      write_q;
  logic [1:0][3:0]      from_transform_q;
  logic [1:0][3:0]      upper_q;
  logic [1:0][3:0][7:0] address_q;

  // register each bank's request ahead of its access
  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= '0;
      write_q <= '0;
    end
    else begin
      enable_q <= bank_enable;
      write_q <= bank_write;
    end
  end

  // address and data select load only for a set with a request
  for (genvar set = 0; set < 2; set++) begin : g_request
    logic request_clk;

    ntt_clock_gate u_gate (
      .clk (clk),
      .enable (|bank_enable[set]),
      .scan_en (scan_en),
      .gated_clk (request_clk)
    );

    logic [3:0]      from_transform_set;
    logic [3:0]      upper_set;
    logic [3:0][7:0] address_set;

    always_ff @(posedge request_clk) begin
      from_transform_set <= bank_from_transform[set];
      upper_set <= bank_upper_word[set];
      address_set <= bank_address[set];
    end

    assign from_transform_q[set] = from_transform_set;
    assign upper_q[set] = upper_set;
    assign address_q[set] = address_set;
  end

  for (genvar set = 0; set < 2; set++) begin : g_set
    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      logic [63:0] write_data;

      // choose the transform result or the ingress word
      assign write_data = from_transform_q[set][bank] ? transform_word[bank]
                        : upper_q[set][bank] ? stage_data[127:64] : stage_data[63:0];

      ntt_sram u_sram (
        .clk (clk),
        .enable (enable_q[set][bank]),
        .write (write_q[set][bank]),
        .address (address_q[set][bank]),
        .write_data (write_data),
        .read_data (read_data[set][bank])
      );
    end
  end

endmodule
