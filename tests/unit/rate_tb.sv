// Self-checking bench of imd_rate on vectors from rate_vectors.py.
module rate_tb;
  import imd_pkg::*;

  localparam int TAG_BITS = $bits(pass_tag_t);
  localparam int STIMULUS_BITS = 2 + TAG_BITS + 12 * LANES;    // reset, valid, tag, levels
  localparam int EXPECTED_BITS = 20 + TAG_BITS + 12;            // first beat cycle, tag, rate

  logic        clk;
  logic        rst_n;
  logic        level_valid;
  logic [11:0] level [LANES];
  pass_tag_t   level_tag;
  logic        rate_valid;
  logic [11:0] rate_bits;
  pass_tag_t   rate_tag;

  imd_rate dut (.*);

  // VECTORS
  logic [STIMULUS_BITS-1:0] stimulus [1 << 18];
  logic [EXPECTED_BITS-1:0] expected [1 << 14];
  int                       cycles;
  int                       passes;
  string                    prefix;

  initial begin
    int handle;
    int items;
    if (!$value$plusargs("prefix=%s", prefix)) begin
      $fatal(1, "no +prefix");
    end
    handle = $fopen({prefix, "_counts.txt"}, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s_counts.txt", prefix);
    end
    items = $fscanf(handle, "%d %d", cycles, passes);
    $fclose(handle);
    if (items != 2) begin
      $fatal(1, "bad counts file");
    end
    $readmemh({prefix, "_stimulus.hex"}, stimulus, 0, cycles - 1);
    $readmemh({prefix, "_expected.hex"}, expected, 0, passes - 1);
  end

  // CLOCK AND RESET
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  logic running;
  int   cycle;

  logic reset_request;

  task automatic apply(input logic [STIMULUS_BITS-1:0] line);
    reset_request <= line[STIMULUS_BITS-1];
    level_valid <= line[STIMULUS_BITS-2];
    level_tag <= line[STIMULUS_BITS-3 -: TAG_BITS];
    for (int lane = 0; lane < LANES; lane++) begin
      level[lane] <= line[12 * (LANES - 1 - lane) +: 12];
    end
  endtask

  initial begin
    rst_n = 1'b0;
    running = 1'b0;
    cycle = 0;
    apply('0);
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(negedge clk);
    apply(stimulus[0]);
    running = 1'b1;
  end

  // A reset line of the vectors holds rst_n low for its whole cycle.
  always @(negedge clk) begin
    if (running) begin
      rst_n <= !reset_request;
    end
  end

  // CHECKS
  int received;
  int errors;

  always @(posedge clk) begin
    if (running) begin
      if (rate_valid) begin
        if (received >= passes) begin
          $display("ERROR cycle %0d: rate %0d with no pass outstanding", cycle, rate_bits);
          errors++;
        end else begin
          logic [EXPECTED_BITS-1:0] want;
          int start;
          want = expected[received];
          start = int'(want[EXPECTED_BITS-1 -: 20]);
          if ((rate_bits != want[11:0]) || (rate_tag != want[11 + TAG_BITS -: TAG_BITS])) begin
            $display("ERROR pass %0d: rate %0d tag %h, expected %0d tag %h", received, rate_bits,
                     rate_tag, want[11:0], want[11 + TAG_BITS -: TAG_BITS]);
            errors++;
          end
          if (cycle - start != RATE_LATENCY) begin
            $display("ERROR pass %0d: latency %0d, expected RATE_LATENCY = %0d", received, cycle - start,
                     RATE_LATENCY);
            errors++;
          end
          received++;
        end
      end

      if (cycle + 1 < cycles) begin
        apply(stimulus[cycle + 1]);
      end else begin
        if (received != passes) begin
          $display("ERROR %0d of %0d rates received", received, passes);
          errors++;
        end
        if (errors == 0) begin
          $display("RATE PASS %0d passes, latency %0d cycles", received, RATE_LATENCY);
        end else begin
          $display("RATE FAIL %0d errors", errors);
        end
        $finish;
      end
      cycle <= cycle + 1;
    end
  end

endmodule
