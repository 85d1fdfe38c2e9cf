// Stream test of the integrated top against the reference model's output.
module ctrl_imd_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int DEPTH = 65536;

  logic        core_clk = 1'b0;
  logic        fabric_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        fabric_rst_n = 1'b1;
  logic [63:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tlast;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tuser;
  logic        m_axis_tready;
  logic [7:0]  scan_out;

  always #3.7035 core_clk = !core_clk;
  always #5.0 fabric_clk = !fabric_clk;

  imd dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tready (m_axis_tready),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // STIMULUS AND EXPECTED OUTPUT
  logic [66:0] input_beats [DEPTH];
  logic [66:0] output_beats [DEPTH];
  int          input_count;
  int          output_count;
  string       prefix;

  initial begin
    if (!$value$plusargs("prefix=%s", prefix)) begin
      prefix = "build/ctrl/short";
    end
    for (int n = 0; n < DEPTH; n++) begin
      input_beats[n] = {1'b1, 66'd0};
      output_beats[n] = {1'b1, 66'd0};
    end
    $readmemh({prefix, ".in.hex"}, input_beats);
    $readmemh({prefix, ".out.hex"}, output_beats);
    input_count = 0;
    while (!input_beats[input_count][66]) begin
      input_count++;
    end
    output_count = 0;
    while (!output_beats[output_count][66]) begin
      output_count++;
    end
    $display("stream %s: %0d input beats, %0d output beats", prefix, input_count, output_count);
  end

  // RESETS
  // The synchronizer outputs must rise before the resets fall, or the asynchronous resets of the gated flops see no edge.
  logic started = 1'b0;

  initial begin
    repeat (10) @(posedge fabric_clk);
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    repeat (5) @(posedge fabric_clk);
    fabric_rst_n = 1'b1;
    @(posedge core_clk);
    core_rst_n = 1'b1;
    started = 1'b1;
  end

  // INPUT DRIVER
  int  input_next = 0;
  longint core_cycle = 0;
  longint source_done [$];
  int  source_beat = 0;

  // Input gaps: +starve=P drops s_axis_tvalid in about P percent of core cycles.
  int  starve_percent = 0;
  logic offer;

  initial begin
    void'($value$plusargs("starve=%d", starve_percent));
  end

  always @(posedge core_clk) begin
    if (!s_axis_tvalid || s_axis_tready) begin
      offer <= ($urandom_range(99) >= 32'(starve_percent));
    end
  end

  assign s_axis_tvalid = started && offer && (input_next < input_count);
  assign s_axis_tdata = input_beats[input_next][63:0];
  assign s_axis_tlast = input_beats[input_next][64];

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (s_axis_tvalid && s_axis_tready) begin
      if (source_beat == 0 && s_axis_tdata[3:0] == 4'd2) begin
        source_beat = 1;
      end else if (source_beat != 0) begin
        source_beat++;
      end
      if (s_axis_tlast) begin
        if (source_beat == 97) begin
          source_done.push_back(core_cycle);
        end
        source_beat = 0;
      end
      input_next <= input_next + 1;
    end
  end

  // OUTPUT CHECK
  int output_next = 0;
  int mismatches = 0;

  // Back pressure: +stall=P holds m_axis_tready low in about P percent of fabric cycles.
  int stall_percent = 0;

  initial begin
    void'($value$plusargs("stall=%d", stall_percent));
  end

  always @(posedge fabric_clk) begin
    m_axis_tready <= ($urandom_range(99) >= 32'(stall_percent));
  end

  always @(posedge fabric_clk) begin
    if (started && m_axis_tvalid && m_axis_tready) begin
      if (output_next >= output_count) begin
        mismatches++;
        $display("extra beat %0d: %h last %b user %b", output_next, m_axis_tdata, m_axis_tlast, m_axis_tuser);
      end else if ({m_axis_tuser, m_axis_tlast, m_axis_tdata} != output_beats[output_next][65:0]) begin
        mismatches++;
        if (mismatches <= 20) begin
          $display("beat %0d: got %h last %b user %b, expected %h last %b user %b", output_next,
                   m_axis_tdata, m_axis_tlast, m_axis_tuser, output_beats[output_next][63:0],
                   output_beats[output_next][64], output_beats[output_next][65]);
        end
      end
      output_next <= output_next + 1;
    end
  end

  // END OF RUN
  initial begin
    longint limit;
    limit = 64'(input_count) * 40 + 20000;
    wait (started);
    while ((output_next < output_count) && (core_cycle < limit)) begin
      @(posedge core_clk);
    end
    repeat (2000) @(posedge core_clk);

    // Idle: with nothing queued and the output drained, every root gate must be closed.
    if (dut.datapath_enable || dut.neighbour_enable || dut.output_enable) begin
      mismatches++;
      $display("root gates open in idle: datapath %b neighbour %b output %b", dut.datapath_enable, dut.neighbour_enable, dut.output_enable);
    end
    // The first two packets fill both input slots at once, so the mean starts at the second.
    if (source_done.size() > 2) begin
      longint span;
      span = source_done[source_done.size() - 1] - source_done[1];
      $display("cycles per macroblock pair %0d, mean over %0d pairs", span / (source_done.size() - 2), source_done.size() - 2);
    end
    $display("output beats %0d of %0d, mismatches %0d, core cycles %0d", output_next, output_count, mismatches, core_cycle);
    if (mismatches == 0 && output_next == output_count) begin
      $display("CTRL PASS");
    end else begin
      $display("CTRL FAIL");
    end
    $finish;
  end

endmodule
