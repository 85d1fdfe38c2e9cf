`timescale 1ns/1ps

module power_workload;
  imd_tb bench ();

  real window_start;
  real window_end;
  string activity_file;

  // ACTIVITY WINDOW
  initial begin
    if ($value$plusargs("window_start_ns=%f", window_start) && $value$plusargs("window_end_ns=%f", window_end)
        && $value$plusargs("activity=%s", activity_file)) begin
      #(window_start);
      $dumpfile(activity_file);
      $dumpvars(0, bench.dut);
      #(window_end - window_start);
      $display("POWER WINDOW %.0f ns to %.0f ns", window_start, window_end);
      $finish;
    end
  end
endmodule

// Scan clock gate. Its Liberty latch is a statetable, which read_liberty skips.
module sg13g2_slgcp_1 (
  output GCLK,
  input GATE,
  input CLK,
  input SCE
);
  logic enable;

  always_latch
    if (!CLK) enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
