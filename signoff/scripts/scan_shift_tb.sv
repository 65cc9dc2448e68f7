// Scan shift bench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int DEPTH = 65536;

  logic         clk;
  logic         rst_n;
  logic         s_axis_tvalid;
  wire          s_axis_tready;
  logic [127:0] s_axis_tdata;
  logic         s_axis_tuser;
  logic         s_axis_tlast;
  wire          m_axis_tvalid;
  wire  [127:0] m_axis_tdata;
  wire  [1:0]   m_axis_tuser;
  wire          m_axis_tlast;
  logic         scan_en;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;

  ntt_engine dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  logic [7:0] pattern [0:DEPTH-1];
  string      pattern_file;
  int         cycles;

  // Shift clock, 10 ns
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Shift the pattern in, one bit a chain a cycle, and print scan_out before every rising edge
  initial begin
    rst_n         = 1'b1;
    s_axis_tvalid = 1'b0;
    s_axis_tdata  = '0;
    s_axis_tuser  = 1'b0;
    s_axis_tlast  = 1'b0;
    scan_en       = 1'b1;
    scan_in       = '0;
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)
        || cycles <= 0 || cycles > DEPTH) begin
      $display("SHIFT FAIL: give +pattern and +cycles");
      $finish;
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      $display("shift %0d %b", cycle, scan_out);
      scan_in = pattern[cycle];
      @(negedge clk);
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
