// Self-checking bench of imd_cost on vectors from rate_vectors.py.
module rate_cost_tb;
  import imd_pkg::*;

  localparam int TAG_BITS = $bits(pass_tag_t);
  localparam int STIMULUS_BITS = 1 + 1 + TAG_BITS + 12 + 1 + TAG_BITS + 23 + 32;
  localparam int BEST_BITS = 20 + 2;
  localparam int DECISION_BITS = 20 + 41;
  localparam int PICTURE_BITS = 20 + 96;

  logic        clk;
  logic        rst_n;
  logic [15:0] config_lambda [2];
  logic        rate_valid;
  logic [11:0] rate_bits;
  pass_tag_t   rate_tag;
  logic        ssd_valid;
  logic [22:0] ssd;
  pass_tag_t   ssd_tag;
  logic        pass_best_valid;
  logic        pass_best_chain;
  logic        pass_best;
  logic        decision_valid;
  logic        decision_chain;
  logic [2:0]  decision_block;
  logic [2:0]  decision_mode;
  logic [29:0] decision_cost;
  logic [1:0]  decision_area;
  logic        decision_bank;
  logic        decision_band_last;
  logic        picture_valid;
  logic [47:0] picture_cost_frame;
  logic [47:0] picture_cost_field;

  imd_cost dut (.*);

  // VECTORS
  logic [STIMULUS_BITS-1:0] stimulus [1 << 18];
  logic [BEST_BITS-1:0]     best_expected [1 << 14];
  logic [DECISION_BITS-1:0] decision_expected [1 << 12];
  logic [PICTURE_BITS-1:0]  picture_expected [1 << 8];
  int                       cycles;
  int                       bests;
  int                       decisions;
  int                       pictures;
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
    items = $fscanf(handle, "%d %d %d %d", cycles, bests, decisions, pictures);
    $fclose(handle);
    if (items != 4) begin
      $fatal(1, "bad counts file");
    end
    $readmemh({prefix, "_stimulus.hex"}, stimulus, 0, cycles - 1);
    $readmemh({prefix, "_best.hex"}, best_expected, 0, bests - 1);
    $readmemh({prefix, "_decision.hex"}, decision_expected, 0, decisions - 1);
    $readmemh({prefix, "_picture.hex"}, picture_expected, 0, pictures - 1);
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
    {reset_request, rate_valid, rate_tag, rate_bits, ssd_valid, ssd_tag, ssd, config_lambda[0],
     config_lambda[1]} <= line;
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
  // Every expected result names the cycle of the SSD that completes it.
  int best_count;
  int decision_count;
  int picture_count;
  int errors;

  always @(posedge clk) begin
    if (running) begin
      if (pass_best_valid) begin
        logic [BEST_BITS-1:0] want;
        want = best_expected[best_count];
        if ((best_count >= bests) || (cycle != int'(want[BEST_BITS-1 -: 20]) + COST_LATENCY)
            || ({pass_best_chain, pass_best} != want[1:0])) begin
          $display("ERROR cycle %0d: pass_best %0d chain %0d, expected %0d chain %0d at %0d", cycle,
                   pass_best, pass_best_chain, want[0], want[1], int'(want[BEST_BITS-1 -: 20]) + COST_LATENCY);
          errors++;
        end
        best_count++;
      end

      if (decision_valid) begin
        logic [DECISION_BITS-1:0] want;
        logic [40:0]              seen;
        want = decision_expected[decision_count];
        seen = {decision_chain, decision_block, decision_mode, decision_cost, decision_area, decision_bank,
                decision_band_last};
        if ((decision_count >= decisions) || (cycle != int'(want[DECISION_BITS-1 -: 20]) + COST_LATENCY)
            || (seen != want[40:0])) begin
          $display("ERROR cycle %0d: decision chain %0d block %0d mode %0d cost %0d area %0d bank %0d last %0d",
                   cycle, decision_chain, decision_block, decision_mode, decision_cost, decision_area,
                   decision_bank, decision_band_last);
          $display("      expected at %0d: chain %0d block %0d mode %0d cost %0d area %0d bank %0d last %0d",
                   int'(want[DECISION_BITS-1 -: 20]) + COST_LATENCY, want[40], want[39:37], want[36:34],
                   want[33:4], want[3:2], want[1], want[0]);
          errors++;
        end
        decision_count++;
      end

      if (picture_valid) begin
        logic [PICTURE_BITS-1:0] want;
        want = picture_expected[picture_count];
        if ((picture_count >= pictures) || (cycle != int'(want[PICTURE_BITS-1 -: 20]) + COST_LATENCY + 1)
            || (picture_cost_frame != want[95:48]) || (picture_cost_field != want[47:0])) begin
          $display("ERROR cycle %0d: picture frame %0d field %0d, expected %0d and %0d", cycle,
                   picture_cost_frame, picture_cost_field, want[95:48], want[47:0]);
          errors++;
        end
        picture_count++;
      end

      if (cycle + 1 < cycles) begin
        apply(stimulus[cycle + 1]);
      end else begin
        if ((best_count != bests) || (decision_count != decisions) || (picture_count != pictures)) begin
          $display("ERROR received %0d/%0d candidates, %0d/%0d decisions, %0d/%0d picture results",
                   best_count, bests, decision_count, decisions, picture_count, pictures);
          errors++;
        end
        if (errors == 0) begin
          $display("COST PASS %0d candidates, %0d decisions, %0d picture results, latency %0d cycles",
                   best_count, decision_count, picture_count, COST_LATENCY);
        end else begin
          $display("COST FAIL %0d errors", errors);
        end
        $finish;
      end
      cycle <= cycle + 1;
    end
  end

endmodule
