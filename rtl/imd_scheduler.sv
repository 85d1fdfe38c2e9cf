// Block and pass sequencer that interleaves the frame and field chains through the datapath.
module imd_scheduler
  import imd_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // INPUT SLOTS AND BANKS
  input  logic [1:0]       slot_full,
  input  logic [1:0]       slot_bank,
  input  logic [1:0]       slot_band_first,
  input  logic [1:0]       slot_band_last,
  input  config_t          bank_config [2],
  output logic             slot_release,
  output logic             slot_release_slot,
  output logic             pair_done,
  output logic             pair_done_bank,

  // INPUT RAM READS
  output logic             src_read,
  output logic [7:0]       src_address,
  output logic             load_valid,       // block load word on the RAM output
  output logic [2:0]       load_row,
  output logic             load_cr,          // second block of a chroma pair

  // BLOCKS AND PASSES
  output logic             block_start,
  output logic             block_chain,
  output logic [2:0]       block_code,       // BLOCK_Y0 to BLOCK_Y3, BLOCK_CB for a chroma pair
  output logic [6:0]       block_column,
  output logic             avail_top,
  output logic             avail_left,
  output logic             avail_top_right,
  output logic             issue_valid,
  output pass_tag_t        issue_tag,

  // DECISIONS AND READ-OUT
  input  logic             decision_valid,
  input  logic             decision_chain,
  input  logic [2:0]       decision_block,
  input  logic             decision_bank,
  input  logic             readout_done,
  input  logic [1:0]       readout_area,
  input  logic             output_busy,

  // ROOT CLOCK GATES
  output logic             datapath_enable,
  output logic             output_enable,
  output logic             neighbour_enable
);

  // SCHEDULE CONSTANTS
  // SSD reads are timed from the first issue beat of a block, and block loads take the other cycle parity.
  localparam int SSD_READ_DELAY = PREDICT_LATENCY + RECON_OFFSET - RAM_READ_LATENCY;
  localparam logic LOAD_PARITY = 1'(1 - (SSD_READ_DELAY % 2));
  localparam int DRAIN_CYCLES = PREDICT_LATENCY + RECON_OFFSET + RECONSTRUCT_LATENCY + SSD_LATENCY + COST_LATENCY + EDGE_LATENCY + BEATS;
  localparam int LOOP_LIMIT = LOOP_BUDGET + PREDICT_LATENCY - EDGE_LATENCY - RESTART_LATENCY;
  localparam logic [3:0] LAST_BLOCK = 4'd9;
  localparam logic [3:0] LAST_BEAT = 4'(BEATS - 1);

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    WAIT,
    ISSUE
  } state_t;

  state_t      state;
  logic        phase;
  logic        issue_slot;
  logic [3:0]  block_number;
  logic [2:0]  pass;
  logic [3:0]  beat;
  logic [1:0]  area;
  logic [3:0]  area_busy;

  // BLOCK DECODE
  logic        chroma;
  logic        chain;
  logic [1:0]  luma_block;
  logic        final_pass;
  logic        final_beat;
  logic        block_end;
  logic        pair_end;
  logic        next_pair_ready;
  logic        prefetch_taken;
  logic        block_begin;
  logic        next_start;
  logic [1:0]  next_area;
  logic [3:0]  next_number;
  logic        begin_slot;

  assign chroma = block_number[3];
  assign chain = block_number[0];
  assign luma_block = block_number[2:1];
  assign final_pass = chroma ? (pass == 3'd7) : (pass == 3'd4);
  assign final_beat = beat == LAST_BEAT;
  assign block_end = (state == ISSUE) && final_pass && final_beat;
  assign pair_end = block_end && (block_number == LAST_BLOCK);
  assign next_pair_ready = slot_full[!issue_slot];

  // Block begin is the cycle before a block's first issue beat, where the next block takes its area and position.
  assign next_area = area + 2'd1;
  assign next_start = !area_busy[next_area] && !phase;
  assign block_begin = ((state == WAIT) && next_start) || (block_end && prefetch_taken && !area_busy[next_area]);
  assign next_number = (state == WAIT) ? block_number : ((block_number == LAST_BLOCK) ? 4'd0 : block_number + 4'd1);
  assign begin_slot = ((state == ISSUE) && (block_number == LAST_BLOCK)) ? !issue_slot : issue_slot;

  // PREFETCH DECISION
  // The next block's source goes into the predictor's free buffer during the last pass of this one. The choice is frozen for that pass, so a slot that fills within it waits for the next pair.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_taken <= 1'b0;
    end else if (!((state == ISSUE) && final_pass)) begin
      prefetch_taken <= (block_number != LAST_BLOCK) || next_pair_ready;
    end
  end

  // SEQUENCER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      phase <= 1'b0;
      issue_slot <= 1'b0;
      block_number <= '0;
      pass <= '0;
      beat <= '0;
    end else begin
      phase <= !phase;
      case (state)
        IDLE: begin
          if (slot_full[issue_slot] && !phase) begin
            state <= LOAD;
            block_number <= '0;
            beat <= '0;
          end
        end
        LOAD: begin
          beat <= beat + 4'd1;
          if (final_beat) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (next_start) begin
            state <= ISSUE;
            pass <= '0;
            beat <= '0;
          end
        end
        ISSUE: begin
          beat <= beat + 4'd1;
          if (final_beat) begin
            pass <= pass + 3'd1;
          end
          if (block_end) begin
            pass <= '0;
            block_number <= (block_number == LAST_BLOCK) ? 4'd0 : block_number + 4'd1;
            if (pair_end) begin
              issue_slot <= !issue_slot;
            end
            if (!prefetch_taken) begin
              state <= IDLE;
            end else if (area_busy[next_area]) begin
              state <= WAIT;
            end
          end
        end
      endcase
    end
  end

  // RESULT RING AREAS
  // Every block takes the next of four areas, and waits while that area still holds a winner not read out. The count starts so that the first block takes area 0, which keeps chain A on even areas.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      area <= 2'd3;
      area_busy <= '0;
    end else begin
      if (block_begin) begin
        area <= next_area;
      end
      for (int index = 0; index < 4; index++) begin
        if (block_begin && (next_area == 2'(index))) begin
          area_busy[index] <= 1'b1;
        end else if (readout_done && (readout_area == 2'(index))) begin
          area_busy[index] <= 1'b0;
        end
      end
    end
  end

  // BAND POSITION
  logic [7:0] band_width;
  logic [6:0] half_height;
  logic [6:0] column;
  logic [6:0] frame_row;
  logic [6:0] field_row;
  logic       pair_begin;
  logic       last_column;
  config_t    begin_config;

  assign pair_begin = block_begin && (next_number == 4'd0);
  assign last_column = ({1'b0, column} == band_width - 8'd1);
  assign begin_config = bank_config[slot_bank[begin_slot]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_width <= '0;
      half_height <= '0;
      column <= '0;
      frame_row <= '0;
      field_row <= '0;
    end else if (pair_begin) begin
      if (slot_band_first[begin_slot]) begin
        band_width <= begin_config.width;
        half_height <= begin_config.height[7:1];
        column <= '0;
        frame_row <= '0;
        field_row <= '0;
      end else if (last_column) begin
        column <= '0;
        frame_row <= frame_row + 7'd1;
        if (field_row == half_height - 7'd1) begin
          field_row <= '0;
        end else begin
          field_row <= field_row + 7'd1;
        end
      end else begin
        column <= column + 7'd1;
      end
    end
  end

  // AVAILABILITY
  logic [6:0] current_row;
  logic       top_row;
  logic       left_column;

  assign current_row = chain ? field_row : frame_row;
  assign top_row = (current_row == '0);
  assign left_column = (column == '0);

  always_comb begin
    avail_top = !top_row;
    avail_left = !left_column;
    avail_top_right = 1'b0;
    if (!chroma) begin
      case (luma_block)
        2'd0: begin
          avail_top_right = !top_row;
        end
        2'd1: begin
          avail_left = 1'b1;
          avail_top_right = !top_row && !last_column;
        end
        2'd2: begin
          avail_top = 1'b1;
          avail_top_right = 1'b1;
        end
        default: begin
          avail_top = 1'b1;
          avail_left = 1'b1;
        end
      endcase
    end
  end

  // BLOCK START
  assign block_start = (state == ISSUE) && (pass == 3'd0) && (beat == 4'd0);
  assign block_chain = chain;
  assign block_code = chroma ? BLOCK_CB : {1'b0, luma_block};
  assign block_column = column;

  // PASS TAG
  logic [2:0] mode;
  logic       usable;

  assign mode = chroma ? {1'b0, pass[2:1]} : pass;

  always_comb begin
    usable = 1'b1;
    if (chroma) begin
      case (mode[1:0])
        2'd1: usable = avail_left;
        2'd2: usable = avail_top;
        2'd3: usable = avail_top && avail_left;
        default: usable = 1'b1;
      endcase
    end else begin
      case (mode)
        3'd0: usable = avail_top;
        3'd1: usable = avail_left;
        3'd3: usable = avail_top && avail_left;
        3'd4: usable = avail_top && avail_left;
        default: usable = 1'b1;
      endcase
    end
  end

  assign issue_valid = state == ISSUE;

  always_comb begin
    issue_tag.chain = chain;
    issue_tag.block = chroma ? (pass[0] ? BLOCK_CR : BLOCK_CB) : {1'b0, luma_block};
    issue_tag.mode = mode;
    issue_tag.usable = usable;
    issue_tag.bank = slot_bank[issue_slot];
    issue_tag.slot = issue_slot;
    issue_tag.area = area;
    issue_tag.last_pass = final_pass;
    issue_tag.band_first = slot_band_first[issue_slot];
    issue_tag.band_last = slot_band_last[issue_slot];
    issue_tag.beat = beat;
  end

  // SSD CURSOR
  // Runs the read pattern of one block SSD_READ_DELAY cycles behind its issue. Blocks are at least one luma slot apart, longer than the delay, so one cursor serves them all.
  logic [6:0]  ssd_delay;
  logic        ssd_pending;
  logic        ssd_active;
  logic [3:0]  ssd_block;
  logic        ssd_slot;
  logic [3:0]  ssd_pass_block;
  logic        ssd_pass_slot;
  logic [2:0]  ssd_pass;
  logic [3:0]  ssd_beat;
  logic        ssd_final;

  assign ssd_final = (ssd_pass_block[3] ? (ssd_pass == 3'd7) : (ssd_pass == 3'd4)) && (ssd_beat == LAST_BEAT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ssd_delay <= '0;
      ssd_pending <= 1'b0;
      ssd_block <= '0;
      ssd_slot <= 1'b0;
    end else if (block_begin) begin
      ssd_delay <= 7'(SSD_READ_DELAY);
      ssd_pending <= 1'b1;
      ssd_block <= next_number;
      ssd_slot <= begin_slot;
    end else if (ssd_pending) begin
      ssd_delay <= ssd_delay - 7'd1;
      if (ssd_delay == 7'd1) begin
        ssd_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ssd_active <= 1'b0;
      ssd_pass_block <= '0;
      ssd_pass_slot <= 1'b0;
      ssd_pass <= '0;
      ssd_beat <= '0;
    end else if (ssd_pending && (ssd_delay == 7'd1)) begin
      ssd_active <= 1'b1;
      ssd_pass_block <= ssd_block;
      ssd_pass_slot <= ssd_slot;
      ssd_pass <= '0;
      ssd_beat <= '0;
    end else if (ssd_active) begin
      ssd_beat <= ssd_beat + 4'd1;
      if (ssd_beat == LAST_BEAT) begin
        ssd_pass <= ssd_pass + 3'd1;
      end
      if (ssd_final) begin
        ssd_active <= 1'b0;
      end
    end
  end

  // INPUT RAM ADDRESSES
  // Source packet beat 1 + n sits at word 128 * slot + n. Luma block b row y is word 16 * (b / 2) + 2 * y + b % 2, Cb row y is 32 + y, Cr 40 + y, and the field macroblock adds 48.
  function automatic logic [7:0] source_word(input logic slot, input logic [3:0] number, input logic second, input logic [2:0] row);
    logic [6:0] offset;
    if (number[3]) begin
      offset = second ? 7'd40 + 7'(row) : 7'd32 + 7'(row);
    end else begin
      offset = {2'b00, number[2], row, number[1]};
    end
    if (number[0]) begin
      offset = offset + 7'd48;
    end
    return {slot, offset};
  endfunction

  logic       ssd_read;
  logic       block_load;
  logic [3:0] load_number;
  logic       load_slot;
  logic       load_second;
  logic [2:0] load_word_row;

  assign ssd_read = ssd_active && !ssd_beat[0];

  // Block loads: the whole LOAD phase, the last pass of a block for the next one, and the first pass of a chroma pair for its Cr block.
  always_comb begin
    block_load = 1'b0;
    load_number = block_number;
    load_slot = issue_slot;
    load_second = 1'b0;
    load_word_row = beat[3:1];
    if (beat[0] == LOAD_PARITY) begin
      if (state == LOAD) begin
        block_load = 1'b1;
      end else if ((state == ISSUE) && chroma && (pass == 3'd0)) begin
        block_load = 1'b1;
        load_second = 1'b1;
      end else if ((state == ISSUE) && final_pass && prefetch_taken) begin
        block_load = 1'b1;
        load_number = (block_number == LAST_BLOCK) ? 4'd0 : block_number + 4'd1;
        load_slot = (block_number == LAST_BLOCK) ? !issue_slot : issue_slot;
      end
    end
  end

  assign src_read = ssd_read || block_load;
  assign src_address = ssd_read ? source_word(ssd_pass_slot, ssd_pass_block, ssd_pass[0], ssd_beat[3:1]) : source_word(load_slot, load_number, load_second, load_word_row);

  // Load strobes follow the RAM to its output.
  logic [RAM_READ_LATENCY-1:0] load_pipe_valid;
  logic [2:0]                  load_pipe_row [RAM_READ_LATENCY];
  logic [RAM_READ_LATENCY-1:0] load_pipe_cr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_pipe_valid <= '0;
      load_pipe_cr <= '0;
      for (int stage = 0; stage < RAM_READ_LATENCY; stage++) begin
        load_pipe_row[stage] <= '0;
      end
    end else begin
      load_pipe_valid[0] <= block_load;
      load_pipe_cr[0] <= load_second;
      load_pipe_row[0] <= load_word_row;
      for (int stage = 1; stage < RAM_READ_LATENCY; stage++) begin
        load_pipe_valid[stage] <= load_pipe_valid[stage - 1];
        load_pipe_cr[stage] <= load_pipe_cr[stage - 1];
        load_pipe_row[stage] <= load_pipe_row[stage - 1];
      end
    end
  end

  assign load_valid = load_pipe_valid[RAM_READ_LATENCY - 1];
  assign load_row = load_pipe_row[RAM_READ_LATENCY - 1];
  assign load_cr = load_pipe_cr[RAM_READ_LATENCY - 1];

  // SLOT RELEASE AND PAIR DONE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_release <= 1'b0;
      slot_release_slot <= 1'b0;
      pair_done <= 1'b0;
      pair_done_bank <= 1'b0;
    end else begin
      slot_release <= ssd_active && ssd_final && (ssd_pass_block == LAST_BLOCK);
      slot_release_slot <= ssd_pass_slot;
      pair_done <= decision_valid && decision_chain && (decision_block == BLOCK_CB);
      pair_done_bank <= decision_bank;
    end
  end

  // ROOT CLOCK GATES
  // The gates open in the cycle that the sequencer leaves IDLE, one cycle before the first load reaches the RAM, and stay open for the drain of the last block.
  logic [6:0] drain;
  logic       pipeline_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain <= '0;
    end else if (state != IDLE) begin
      drain <= 7'(DRAIN_CYCLES);
    end else if (drain != '0) begin
      drain <= drain - 7'd1;
    end
  end

  assign pipeline_busy = (state != IDLE) || (drain != '0) || (slot_full[issue_slot] && !phase);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      datapath_enable <= 1'b0;
      output_enable <= 1'b0;
      neighbour_enable <= 1'b0;
    end else begin
      datapath_enable <= pipeline_busy;
      neighbour_enable <= pipeline_busy;
      output_enable <= pipeline_busy || output_busy;
    end
  end

  // LOOP BOUND
  // Cycles from each chain's last issue beat to its decision. With the predictor latency this is the loop, so the check allows for it.
  logic [7:0] loop_count [2];
  logic [1:0] loop_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_open <= '0;
      for (int side = 0; side < 2; side++) begin
        loop_count[side] <= '0;
      end
    end else begin
      for (int side = 0; side < 2; side++) begin
        if (block_end && (chain == 1'(side))) begin
          loop_open[side] <= 1'b1;
          loop_count[side] <= '0;
        end else if (decision_valid && (decision_chain == 1'(side))) begin
          loop_open[side] <= 1'b0;
        end else if (loop_open[side]) begin
          loop_count[side] <= loop_count[side] + 8'd1;
        end
      end
    end
  end

  // Checks start once a clock edge has seen the reset, because the counters can hold any value before it.
  logic loop_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      loop_armed <= 1'b1;
    end
  end

  read_parity: assert property (@(posedge clk) disable iff (!rst_n || !loop_armed) !(ssd_read && block_load))
    else $error("SSD read and block load in one cycle");

  // One SSD cursor serves every block only while blocks begin further apart than the read delay.
  ssd_cursor_free: assert property (@(posedge clk) disable iff (!rst_n || !loop_armed) !(block_begin && ssd_pending))
    else $error("block begins while the SSD reads of the block before are still pending");

  for (genvar side = 0; side < 2; side++) begin : g_loop_check
    loop_bound: assert property (@(posedge clk) disable iff (!rst_n || !loop_armed) !loop_open[side] || (loop_count[side] < 8'(LOOP_LIMIT)))
      else $error("chain %0d decision later than the loop budget", side);
  end

endmodule
