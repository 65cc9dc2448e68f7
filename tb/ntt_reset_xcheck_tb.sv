// Four-state reset check

module ntt_reset_xcheck_tb;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         s_axis_tready;
  logic         m_axis_tvalid;
  logic [127:0] m_axis_tdata;
  logic [1:0]   m_axis_tuser;
  logic         m_axis_tlast;
  logic [7:0]   scan_out;
  int           reset_cycles;
  int           unknown_cycles;

  ntt_engine dut (
    .clk (clk),
    .rst_n (rst_n),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata (128'd0),
    .s_axis_tuser (1'b0),
    .s_axis_tlast (1'b0),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tuser (m_axis_tuser),
    .m_axis_tlast (m_axis_tlast),
    .scan_en (1'b0),
    .scan_in (8'd0),
    .scan_out (scan_out)
  );

  always #1 clk = ~clk;

  // hold reset for the specified minimum from an unknown start, then watch the outputs
  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
      reset_cycles = 5;
    end
    $display("reset held for %0d cycles from an unknown state", reset_cycles);
    rst_n = (reset_cycles == 0);
    unknown_cycles = 0;

    // from the first edge in reset, the ports must be known and idle
    repeat (reset_cycles) begin
      @(posedge clk);
      #0.5;
      if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tuser, m_axis_tlast, m_axis_tdata})
          || s_axis_tready || m_axis_tvalid || (m_axis_tdata != '0) || (m_axis_tuser != '0) || m_axis_tlast) begin
        $display("cycle in reset with an unknown or active port: s_axis_tready %b m_axis_tvalid %b m_axis_tuser %b m_axis_tlast %b",
                 s_axis_tready, m_axis_tvalid, m_axis_tuser, m_axis_tlast);
        unknown_cycles++;
      end
    end
    rst_n = 1'b1;
    repeat (200) begin
      @(negedge clk);
      if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tuser, m_axis_tlast, m_axis_tdata, scan_out})) begin
        unknown_cycles++;
      end
    end
    $display("cycles in or after reset with an unknown control output: %0d of %0d", unknown_cycles, reset_cycles + 200);
    if (unknown_cycles != 0) begin
      $error("RESET CHECK FAIL");
    end
    else begin
      $display("RESET CHECK PASS");
    end
    $finish;
  end

endmodule
