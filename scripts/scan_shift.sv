`timescale 1ns/1ps

module scan_shift;
  localparam real PERIOD = 40.0;    // scan shift clock, 25 MHz
  localparam int CHAINS = 8;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire m_axis_tuser;

  imd dut (
    .core_clk(core_clk),
    .fabric_clk(fabric_clk),
    .core_rst_n(1'b1),
    .fabric_rst_n(1'b1),
    .s_axis_tdata(64'h0),
    .s_axis_tvalid(1'b0),
    .s_axis_tlast(1'b0),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tready(1'b0),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // The clocks run in phase. The lockup latch on chain 0 then adds no shift cycle.
  always #(PERIOD / 2) core_clk = ~core_clk;
  always #(PERIOD / 2) fabric_clk = ~fabric_clk;

  int length [CHAINS];
  int longest = 0;
  int seed = 1;
  bit pattern [CHAINS][];
  int errors [CHAINS];
  int failed = 0;

  initial begin
    // CHAIN LENGTHS
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", i), length[i]) || length[i] < 1) begin
        $display("SCAN FAIL no length for chain %0d", i);
        $finish;
      end
      longest = (length[i] > longest) ? length[i] : longest;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // RANDOM PATTERN
    // Twice the longest chain is shifted, which fills every chain with random bits and empties it again.
    for (int i = 0; i < CHAINS; i++) begin
      pattern[i] = new[2 * longest];
      foreach (pattern[i][bit_index]) pattern[i][bit_index] = 1'($urandom);
      errors[i] = 0;
    end

    // SHIFT
    // scan_in changes on the falling edge, after scan_out is sampled, so a bit set there is seen on
    // scan_out exactly length falling edges later.
    for (int t = 0; t < 2 * longest; t++) begin
      @(negedge core_clk);
      for (int i = 0; i < CHAINS; i++) begin
        if (t >= length[i] && scan_out[i] !== pattern[i][t - length[i]]) begin
          if (errors[i] < 4)
            $display("chain %0d bit %0d: scan_out %b, shifted in %b", i, t - length[i], scan_out[i],
                     pattern[i][t - length[i]]);
          errors[i]++;
        end
        scan_in[i] = pattern[i][t];
      end
    end

    // VERDICT
    for (int i = 0; i < CHAINS; i++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d wrong", i, length[i], 2 * longest - length[i],
               errors[i]);
      if (errors[i] != 0) failed++;
    end
    if (failed != 0) $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    else $display("SCAN PASS %0d chains", CHAINS);
    $finish;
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
