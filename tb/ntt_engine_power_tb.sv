// Activity window around the engine testbench

`timescale 1ns / 1ps

module ntt_engine_power_tb;

  ntt_engine_tb bench ();

  longint from_cycle;
  longint to_cycle;
  string  activity_file;
  longint cycle;
  real    opened_ns;

  initial begin
    if (!$value$plusargs("window_from=%d", from_cycle) || !$value$plusargs("window_to=%d", to_cycle)
        || !$value$plusargs("activity=%s", activity_file) || to_cycle <= from_cycle) begin
      $display("POWER WINDOW FAIL: give +window_from, +window_to and +activity");
      $finish;
    end
    cycle = 0;
  end

  // Count edges as the testbench does, so that its printed cycles name the window
  always @(posedge bench.clk) begin
    cycle++;
    if (cycle == from_cycle) begin
      opened_ns = $realtime;
      $dumpfile(activity_file);
      $dumpvars(0, bench.dut);
      $display("POWER WINDOW open cycle %0d at %0.3f ns", cycle, $realtime);
    end
    if (cycle == to_cycle) begin
      $display("POWER WINDOW close cycle %0d at %0.3f ns, %0.3f ns long, %0d testbench errors",
               cycle, $realtime, $realtime - opened_ns, bench.errors);
      $finish;
    end
  end

endmodule
