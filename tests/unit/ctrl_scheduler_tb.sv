// Schedule checks of the scheduler alone, against synthetic slots, decisions and read-outs.
module ctrl_scheduler_tb;
  import imd_pkg::*;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int SSD_READ_DELAY = PREDICT_LATENCY + RECON_OFFSET - RAM_READ_LATENCY;
  localparam int DECISION_DELAY = PREDICT_LATENCY + RECON_OFFSET + RECONSTRUCT_LATENCY + SSD_LATENCY + COST_LATENCY;
  localparam int SOURCE_READ = 10;   // predictor source read after the issue beat

  logic      clk = 1'b0;
  logic      rst_n = 1'b1;
  logic [1:0] slot_full;
  logic [1:0] slot_bank;
  logic [1:0] slot_band_first;
  logic [1:0] slot_band_last;
  config_t   bank_config [2];
  logic      slot_release;
  logic      slot_release_slot;
  logic      pair_done;
  logic      pair_done_bank;
  logic      src_read;
  logic [7:0] src_address;
  logic      load_valid;
  logic [2:0] load_row;
  logic      load_cr;
  logic      block_start;
  logic      block_chain;
  logic [2:0] block_code;
  logic [6:0] block_column;
  logic      avail_top;
  logic      avail_left;
  logic      avail_top_right;
  logic      issue_valid;
  pass_tag_t issue_tag;
  logic      decision_valid;
  logic      decision_chain;
  logic [2:0] decision_block;
  logic      decision_bank;
  logic      readout_done;
  logic [1:0] readout_area;
  logic      output_busy;
  logic      datapath_enable;
  logic      output_enable;
  logic      neighbour_enable;

  always #3.7035 clk = !clk;

  imd_scheduler dut (.*);

  int errors = 0;
  longint cycle = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // STIMULUS SETTINGS
  int width;
  int height;
  int pairs;
  int fill_gap;       // most cycles between a slot release and the next fill
  int readout_gap;    // most cycles from a decision to its read-out
  int seed;

  initial begin
    if (!$value$plusargs("width=%d", width)) width = 3;
    if (!$value$plusargs("height=%d", height)) height = 4;
    if (!$value$plusargs("pairs=%d", pairs)) pairs = 14;
    if (!$value$plusargs("fill_gap=%d", fill_gap)) fill_gap = 400;
    if (!$value$plusargs("readout_gap=%d", readout_gap)) readout_gap = 300;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
  end

  // INPUT SLOTS
  // Slots fill alternately from slot 0, each after a random wait, and hold their pair until released.
  int  slot_pair [2];
  int  filled = 0;
  int  fill_wait [2];
  bit  started = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_full <= '0;
      fill_wait[0] <= 0;
      fill_wait[1] <= 0;
      filled = 0;
    end else if (started) begin
      for (int slot = 0; slot < 2; slot++) begin
        if (slot_release && (slot_release_slot == 1'(slot))) begin
          if (!slot_full[slot]) fail("release of an empty slot");
          slot_full[slot] <= 1'b0;
          fill_wait[slot] <= $urandom_range(fill_gap);
        end else if (!slot_full[slot] && (filled % 2 == slot) && (filled < pairs)) begin
          if (fill_wait[slot] > 0) begin
            fill_wait[slot] <= fill_wait[slot] - 1;
          end else begin
            slot_full[slot] <= 1'b1;
            slot_pair[slot] = filled;
            filled++;
          end
        end
      end
    end
  end

  // Pairs use bank 0 for the first band and bank 1 for the second, each band being width * height pairs.
  function automatic int pair_index(input int pair);
    return pair % (width * height);
  endfunction

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      slot_bank[slot] = 1'((slot_pair[slot] / (width * height)) % 2);
      slot_band_first[slot] = pair_index(slot_pair[slot]) == 0;
      slot_band_last[slot] = pair_index(slot_pair[slot]) == width * height - 1;
    end
    for (int bank = 0; bank < 2; bank++) begin
      bank_config[bank].qp = 6'(20 + bank);
      bank_config[bank].lambda = 16'(100 * (bank + 1));
      bank_config[bank].width = 8'(width);
      bank_config[bank].height = 8'(height);
    end
  end

  // EXPECTED SCHEDULE
  // The bench counts blocks, passes and beats itself and compares every issue beat.
  int  pair_count = 0;
  int  block = 0;
  int  pass = 0;
  int  beat = 0;
  int  expected_area = 0;
  int  current_slot = 0;

  function automatic int passes_of(input int number);
    return (number >= 8) ? 8 : 5;
  endfunction

  // Input RAM word of a block row, from the source packet layout
  function automatic int source_word(input int slot, input int number, input bit second, input int row);
    int offset;
    if (number >= 8) offset = (second ? 40 : 32) + row;
    else offset = 16 * ((number >> 1) / 2) + 2 * row + ((number >> 1) % 2);
    if (number % 2) offset += 48;
    return 128 * slot + offset;
  endfunction

  typedef struct {
    longint request;
    int     address;
    bit     pair_last;   // last SSD read of a pair
    longint after;       // a load for this read must come after this cycle
  } read_t;

  read_t ssd_expected [$];
  longint load_cycle [int];    // cycle of the last load_valid for each input RAM word
  read_t row_expected [$];     // source rows due by their first read in the predictor
  read_t requests [$];
  longint decisions_due [$];   // cycle of each pending decision
  int    decision_blocks [$];
  int    decision_banks [$];
  longint release_due = -1;
  longint previous_start = 0;

  always @(posedge clk) begin
    if (rst_n && issue_valid) begin
      int mode;
      int position;
      int column;
      int row;
      bit field_chain;
      bit top;
      bit left;
      bit top_right;
      bit usable;
      logic [2:0] code;

      if (pair_count >= pairs) fail("issue beyond the last pair");
      if ((pass == 0) && (beat == 0)) begin
        if (!block_start) fail("first issue beat of a block without block_start");
        if (block == 0) current_slot = pair_count % 2;
        for (int half = 0; half < ((block >= 8) ? 2 : 1); half++) begin
          for (int y = 0; y < 8; y++) begin
            read_t entry;
            entry.request = cycle + 16 * half + 2 * y + SOURCE_READ;
            entry.address = source_word(current_slot, block, half == 1, y);
            entry.pair_last = 1'b0;
            entry.after = (half == 1) ? cycle : previous_start;
            row_expected.push_back(entry);
          end
        end
        previous_start = cycle;
        for (int p = 0; p < passes_of(block); p++) begin
          for (int y = 0; y < 8; y++) begin
            read_t entry;
            entry.request = cycle + SSD_READ_DELAY + 16 * p + 2 * y;
            entry.address = source_word(current_slot, block, p % 2 == 1, y);
            entry.pair_last = (block == 9) && (p == 7) && (y == 7);
            ssd_expected.push_back(entry);
          end
        end
      end else if (block_start) begin
        fail("block_start inside a block");
      end

      mode = (block >= 8) ? pass / 2 : pass;
      code = (block >= 8) ? ((pass % 2) ? BLOCK_CR : BLOCK_CB) : 3'(block >> 1);
      position = pair_index(pair_count);
      field_chain = block % 2;
      column = position % width;
      row = field_chain ? (position % (width * height / 2)) / width : position / width;
      top = row > 0;
      left = column > 0;
      top_right = 1'b0;
      if (block < 8) begin
        case (block >> 1)
          0: top_right = top;
          1: begin left = 1; top_right = top && (column < width - 1); end
          2: begin top = 1; top_right = 1; end
          default: begin top = 1; left = 1; end
        endcase
      end
      if (block >= 8) usable = (mode == 0) || (mode == 1 && left) || (mode == 2 && top) || (mode == 3 && top && left);
      else usable = (mode == 2) || (mode == 0 && top) || (mode == 1 && left) || (mode >= 3 && top && left);

      if (issue_tag.chain != field_chain) fail("chain");
      if (issue_tag.block != code) fail($sformatf("block code %0d, expected %0d", issue_tag.block, code));
      if (issue_tag.mode != 3'(mode)) fail("mode");
      if (issue_tag.usable != usable) fail($sformatf("usable of block %0d mode %0d at row %0d column %0d", block, mode, row, column));
      if (issue_tag.beat != 4'(beat)) fail("beat");
      if (issue_tag.slot != 1'(current_slot)) fail("slot");
      if (issue_tag.area != 2'(expected_area)) fail("area");
      if (issue_tag.bank != slot_bank[current_slot]) fail("bank");
      if (issue_tag.band_first != (position == 0)) fail("band_first");
      if (issue_tag.band_last != (position == width * height - 1)) fail("band_last");
      if (issue_tag.last_pass != (pass == passes_of(block) - 1)) fail("last_pass");
      if (block_start) begin
        if (block_chain != field_chain) fail("block_chain");
        if (block_code != ((block >= 8) ? BLOCK_CB : 3'(block >> 1))) fail("block_code");
        if (block_column != 7'(column)) fail("block_column");
        if ((avail_top != top) || (avail_left != left) || (avail_top_right != top_right)) fail("availability");
      end

      beat++;
      if (beat == 16) begin
        beat = 0;
        pass++;
        if (pass == passes_of(block)) begin
          decisions_due.push_back(cycle + DECISION_DELAY + $urandom_range(3));
          decision_blocks.push_back(block);
          decision_banks.push_back(slot_bank[current_slot]);
          pass = 0;
          block++;
          expected_area = (expected_area + 1) % 4;
          if (block == 10) begin
            block = 0;
            pair_count++;
          end
        end
      end
    end else if (rst_n && ((pass != 0) || (beat != 0))) begin
      fail("gap inside a block");
    end
  end

  // INPUT RAM READS
  // Every request is either the next expected SSD read or a block load that load_valid names three cycles later.
  always @(posedge clk) begin
    if (rst_n && src_read) begin
      read_t entry;
      entry.request = cycle;
      entry.address = src_address;
      if ((ssd_expected.size() > 0) && (ssd_expected[0].request == cycle)) begin
        if (ssd_expected[0].address != src_address)
          fail($sformatf("SSD read of word %0d, expected %0d", src_address, ssd_expected[0].address));
        if (ssd_expected[0].pair_last) release_due = cycle + 2;
        void'(ssd_expected.pop_front());
      end else begin
        requests.push_back(entry);
      end
    end
    if (rst_n && (ssd_expected.size() > 0) && (ssd_expected[0].request < cycle)) begin
      fail($sformatf("SSD read of word %0d missing", ssd_expected[0].address));
      void'(ssd_expected.pop_front());
    end
  end

  always @(posedge clk) begin
    if (rst_n && load_valid) begin
      if ((requests.size() == 0) || (requests[0].request != cycle - RAM_READ_LATENCY)) begin
        fail("load_valid without a request three cycles before");
      end else begin
        int offset;
        offset = (requests[0].address % 128) % 48;
        if (int'(load_row) != ((offset < 32) ? (offset % 16) / 2 : offset % 8)) fail("load_row");
        load_cycle[requests[0].address] = cycle;
        if (load_cr != (offset >= 40)) fail("load_cr");
        void'(requests.pop_front());
      end
    end
    if (rst_n && (requests.size() > 0) && (requests[0].request < cycle - RAM_READ_LATENCY)) begin
      fail($sformatf("read of word %0d neither an SSD read nor a load", requests[0].address));
      void'(requests.pop_front());
    end
  end

  // A row must be loaded before its first read and after the start of the block before, so that it is not a stale word.
  always @(posedge clk) begin
    if (rst_n && (row_expected.size() > 0) && (row_expected[0].request == cycle)) begin
      if (!load_cycle.exists(row_expected[0].address) || (load_cycle[row_expected[0].address] >= cycle)
          || (load_cycle[row_expected[0].address] <= row_expected[0].after))
        fail($sformatf("word %0d not loaded in time (last load at %0d)", row_expected[0].address, load_cycle.exists(row_expected[0].address) ? load_cycle[row_expected[0].address] : -1));
      void'(row_expected.pop_front());
    end
  end

  // SLOT RELEASE AND PAIR DONE
  always @(posedge clk) begin
    if (rst_n && slot_release && (release_due != cycle)) fail("slot_release not two cycles after the last SSD read of a pair");
    if (rst_n && !slot_release && (release_due == cycle)) fail("slot_release missing");
  end

  // DECISIONS AND READ-OUTS
  // Read-outs follow decisions in rotation, each after a random wait.
  int readout_queue [$];
  int readout_wait = 0;
  int next_readout_area = 0;
  longint pair_done_due = -1;
  bit pair_done_bank_due;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
      readout_done <= 1'b0;
    end else begin
      decision_valid <= 1'b0;
      readout_done <= 1'b0;
      if ((decisions_due.size() > 0) && (decisions_due[0] <= cycle)) begin
        decision_valid <= 1'b1;
        decision_chain <= 1'(decision_blocks[0] % 2);
        decision_block <= (decision_blocks[0] >= 8) ? BLOCK_CB : 3'(decision_blocks[0] >> 1);
        decision_bank <= 1'(decision_banks[0]);
        if (decision_blocks[0] == 9) begin
          pair_done_due = cycle + 2;
          pair_done_bank_due = 1'(decision_banks[0]);
        end
        readout_queue.push_back(next_readout_area);
        next_readout_area = (next_readout_area + 1) % 4;
        void'(decisions_due.pop_front());
        void'(decision_blocks.pop_front());
        void'(decision_banks.pop_front());
      end
      if (readout_wait > 0) begin
        readout_wait--;
      end else if (readout_queue.size() > 0) begin
        readout_done <= 1'b1;
        readout_area <= 2'(readout_queue.pop_front());
        readout_wait = $urandom_range(readout_gap);
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && pair_done && ((pair_done_due != cycle) || (pair_done_bank != pair_done_bank_due))) fail("pair_done");
    if (rst_n && !pair_done && (pair_done_due == cycle)) fail("pair_done missing");
  end

  // ROOT GATES
  // A cycle with any datapath activity needs the enable from the cycle before.
  logic enable_before;

  assign output_busy = readout_queue.size() > 0;

  always @(posedge clk) begin
    enable_before <= datapath_enable && neighbour_enable && output_enable;
    if (rst_n && (issue_valid || load_valid || decision_valid) && !enable_before) fail("root gate closed one cycle before use");
  end

  // RUN
  initial begin
    longint limit;
    repeat (4) @(posedge clk);
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    started = 1'b1;
    limit = 64'(pairs) * (1200 + fill_gap + 10 * readout_gap) + 5000;
    while ((pair_count < pairs || decisions_due.size() > 0 || readout_queue.size() > 0) && (cycle < limit)) begin
      @(posedge clk);
    end
    repeat (200) @(posedge clk);
    if (pair_count != pairs) fail($sformatf("%0d of %0d pairs issued", pair_count, pairs));
    if (ssd_expected.size() != 0) fail("SSD reads left over");
    if (datapath_enable || neighbour_enable || output_enable) fail("root gates open in idle");
    $display("scheduler: %0d pairs of a %0d x %0d band in %0d cycles, %0d errors", pairs, width, height, cycle, errors);
    if (errors == 0) $display("CTRL PASS");
    else $display("CTRL FAIL");
    $finish;
  end

endmodule
