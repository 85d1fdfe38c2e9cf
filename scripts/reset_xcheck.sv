`timescale 1ns/1ps

module reset_xcheck;
  localparam real CORE_PERIOD = 7.407;
  localparam real FABRIC_PERIOD = 10.0;
  localparam int RESET_CYCLES = 3;
  localparam int RUN_CYCLES = 48;    // fabric_clk cycles after the later release
  int core_hold = 0;                 // extra cycles of one reset, from +core_hold= or +fabric_hold=
  int fabric_hold = 0;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fabric_rst_n = 1'b1;
  wire s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire m_axis_tuser;
  wire [7:0] scan_out;

  imd dut (
    .core_clk(core_clk),
    .fabric_clk(fabric_clk),
    .core_rst_n(core_rst_n),
    .fabric_rst_n(fabric_rst_n),
    .s_axis_tdata(64'h0),
    .s_axis_tvalid(1'b0),
    .s_axis_tlast(1'b0),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tready(1'b1),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // CLOCKS
  // fabric_clk starts 3.1 ns late, so no edge of one clock meets an edge of the other.
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  initial begin
    #3.1;
    forever #(FABRIC_PERIOD / 2) fabric_clk = ~fabric_clk;
  end

  // CONTROL OUTPUTS
  wire [11:0] control = {scan_out, m_axis_tuser, m_axis_tlast, m_axis_tvalid, s_axis_tready};
  string names [12] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tuser",
                        "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]",
                        "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]"};
  bit checking = 1'b0;
  int unknown [12];
  int samples = 0;

  task automatic sample();
    samples++;
    for (int i = 0; i < 12; i++) begin
      if (control[i] !== 1'b0 && control[i] !== 1'b1) begin
        if (unknown[i] == 0) $display("%t: %s is %b", $realtime, names[i], control[i]);
        unknown[i]++;
      end
    end
  endtask

  always @(negedge core_clk) if (checking) sample();
  always @(negedge fabric_clk) if (checking) sample();

  initial begin
    int failed;

    $timeformat(-9, 1, " ns", 10);
    void'($value$plusargs("core_hold=%d", core_hold));
    void'($value$plusargs("fabric_hold=%d", fabric_hold));

    // X START
    // Both resets stay high for two cycles first, so every register starts unknown and is cleared only
    // by the reset pulse below.
    repeat (2) @(posedge fabric_clk);

    // RESET PULSE
    // Both resets fall together and each is held 3 cycles of its own clock, or longer by its hold, so
    // that either may be released first.
    @(negedge core_clk);
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    fork
      begin
        repeat (RESET_CYCLES + core_hold) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES + fabric_hold) @(posedge fabric_clk);
        @(negedge fabric_clk);
        fabric_rst_n = 1'b1;
      end
    join

    // RUN
    checking = 1'b1;
    repeat (RUN_CYCLES) @(posedge fabric_clk);
    checking = 1'b0;

    // VERDICT
    failed = 0;
    for (int i = 0; i < 12; i++) begin
      if (unknown[i] != 0) begin
        $display("%s unknown in %0d of %0d samples", names[i], unknown[i], samples);
        failed++;
      end
    end
    $display("after release: s_axis_tready %b, m_axis_tvalid %b, m_axis_tlast %b, m_axis_tuser %b, scan_out %b",
             s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, scan_out);
    if (failed != 0) $display("XCHECK FAIL %0d control outputs unknown after reset", failed);
    else $display("XCHECK PASS %0d samples of 12 control outputs known after reset", samples);
    $finish;
  end
endmodule
