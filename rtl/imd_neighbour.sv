// Neighbour store: edge words in the above-row RAMs, edge reads for the predictor and winner edge capture.
module imd_neighbour
  import imd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // BLOCKS AND PASSES
  input  logic        block_start,
  input  logic        block_chain,
  input  logic [2:0]  block_code,
  input  logic [6:0]  block_column,
  input  logic        avail_top,
  input  logic        avail_left,
  input  logic        avail_top_right,
  input  logic        issue_valid,
  input  pass_tag_t   issue_tag,

  // RECON AND DECISIONS
  input  logic        recon_valid,
  input  logic [7:0]  recon [LANES],
  input  pass_tag_t   recon_tag,
  input  logic        pass_best_valid,
  input  logic        pass_best_chain,
  input  logic        pass_best,

  // EDGE WRITES
  output logic        edge_valid,
  output logic        edge_chain,
  output logic [2:0]  edge_field,
  output logic [63:0] edge_data,

  // ABOVE-ROW RAMS
  output logic        above_luma_frame_enable,
  output logic        above_luma_frame_write,
  output logic [7:0]  above_luma_frame_address,
  output logic [63:0] above_luma_frame_write_data,
  input  logic [63:0] above_luma_frame_read_data,
  output logic        above_chroma_frame_enable,
  output logic        above_chroma_frame_write,
  output logic [7:0]  above_chroma_frame_address,
  output logic [63:0] above_chroma_frame_write_data,
  input  logic [63:0] above_chroma_frame_read_data,
  output logic        above_luma_field_enable,
  output logic        above_luma_field_write,
  output logic [7:0]  above_luma_field_address,
  output logic [63:0] above_luma_field_write_data,
  input  logic [63:0] above_luma_field_read_data,
  output logic        above_chroma_field_enable,
  output logic        above_chroma_field_write,
  output logic [7:0]  above_chroma_field_address,
  output logic [63:0] above_chroma_field_write_data,
  input  logic [63:0] above_chroma_field_read_data
);

  localparam logic [2:0] FIELD_TOP = 3'd0;
  localparam logic [2:0] FIELD_TOP_RIGHT = 3'd1;
  localparam logic [2:0] FIELD_LEFT = 3'd2;
  localparam logic [2:0] FIELD_LEFT_CR = 3'd3;
  localparam logic [2:0] FIELD_CORNER = 3'd4;
  localparam logic [2:0] FIELD_CORNER_CR = 3'd5;

  // Words beyond the widest band
  localparam logic [7:0] WORD_Y0_BOTTOM = 8'd240;
  localparam logic [7:0] WORD_Y1_BOTTOM = 8'd241;
  localparam logic [7:0] WORD_UPPER_RIGHT = 8'd242;   // right column of Y0 or Y1
  localparam logic [7:0] WORD_LOWER_RIGHT = 8'd243;   // right column of Y2 or Y3
  localparam logic [7:0] WORD_CB_RIGHT = 8'd120;
  localparam logic [7:0] WORD_CR_RIGHT = 8'd121;

  // Corner saved from a read word
  localparam logic [1:0] SAVE_NONE = 2'd0;
  localparam logic [1:0] SAVE_Y0 = 2'd1;    // Y0 corner of the macroblock to the right
  localparam logic [1:0] SAVE_Y2 = 2'd2;
  localparam logic [1:0] SAVE_CHROMA = 2'd3; // Cb or Cr corner by the field

  // BLOCK STATE
  logic       read_active;
  logic       read_late;
  logic [1:0] read_step;
  logic       read_chain;
  logic [2:0] read_code;
  logic [6:0] read_column;
  logic       read_top;
  logic       read_left;
  logic       read_top_right;
  logic [6:0] slot_column [2][2];     // [chain][input slot]
  logic       late_start;

  // The left edge from the block before in the chain is first used by pass 1, so it is read at its beat 0.
  assign late_start = issue_valid && (issue_tag.beat == 4'd0) && (issue_tag.mode == 3'd1)
                    && !issue_tag.block[2] && (issue_tag.block != BLOCK_Y0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_late <= 1'b0;
      read_step <= '0;
      read_chain <= 1'b0;
      read_code <= '0;
      read_column <= '0;
      read_top <= 1'b0;
      read_left <= 1'b0;
      read_top_right <= 1'b0;
      for (int chain = 0; chain < 2; chain++) begin
        slot_column[chain][0] <= '0;
        slot_column[chain][1] <= '0;
      end
    end else if (block_start) begin
      read_active <= 1'b1;
      read_late <= 1'b0;
      read_step <= '0;
      read_chain <= block_chain;
      read_code <= block_code;
      read_column <= block_column;
      read_top <= avail_top;
      read_left <= avail_left;
      read_top_right <= avail_top_right;
      slot_column[block_chain][issue_tag.slot] <= block_column;
    end else if (late_start) begin
      read_active <= 1'b1;
      read_late <= 1'b1;
      read_step <= '0;
      read_chain <= issue_tag.chain;
      read_code <= issue_tag.block;
    end else if (read_active) begin
      read_step <= read_step + 2'd1;
      if (read_late || (read_step == 2'd3)) begin
        read_active <= 1'b0;
      end
    end
  end

  // READ LIST
  logic       read_request;
  logic       read_chroma;
  logic [7:0] read_address;
  logic [2:0] read_field;
  logic [1:0] read_save;
  logic [7:0] column_word;

  assign column_word = {read_column, 1'b0};

  always_comb begin
    read_request = 1'b0;
    read_chroma = 1'b0;
    read_address = '0;
    read_field = FIELD_TOP;
    read_save = SAVE_NONE;
    if (read_late) begin
      read_request = 1'b1;
      case (read_code)
        BLOCK_Y1: begin
          read_address = WORD_UPPER_RIGHT;
          read_field = FIELD_LEFT;
        end
        BLOCK_Y2: begin
          read_address = WORD_Y1_BOTTOM;
          read_field = FIELD_TOP_RIGHT;
        end
        default: begin
          read_address = WORD_LOWER_RIGHT;
          read_field = FIELD_LEFT;
        end
      endcase
    end else begin
      case (read_code)
        BLOCK_Y0: begin
          case (read_step)
            2'd0: begin
              read_request = read_top;
              read_address = column_word;
            end
            2'd1: begin
              read_request = read_top;
              read_address = column_word + 8'd1;
              read_field = FIELD_TOP_RIGHT;
              read_save = SAVE_Y0;
            end
            2'd2: begin
              read_request = read_left;
              read_address = WORD_UPPER_RIGHT;
              read_field = FIELD_LEFT;
              read_save = SAVE_Y2;
            end
            default: begin
            end
          endcase
        end
        BLOCK_Y1: begin
          case (read_step)
            2'd0: begin
              read_request = read_top;
              read_address = column_word + 8'd1;
            end
            2'd1: begin
              read_request = read_top_right;
              read_address = column_word + 8'd2;
              read_field = FIELD_TOP_RIGHT;
            end
            2'd2: begin
              read_request = read_top;
              read_address = column_word;
              read_field = FIELD_CORNER;
            end
            default: begin
            end
          endcase
        end
        BLOCK_Y2: begin
          case (read_step)
            2'd0: begin
              read_request = 1'b1;
              read_address = WORD_Y0_BOTTOM;
            end
            2'd1: begin
              read_request = read_left;
              read_address = WORD_LOWER_RIGHT;
              read_field = FIELD_LEFT;
            end
            default: begin
            end
          endcase
        end
        BLOCK_Y3: begin
          case (read_step)
            2'd0: begin
              read_request = 1'b1;
              read_address = WORD_Y1_BOTTOM;
            end
            2'd1: begin
              read_request = 1'b1;
              read_address = WORD_Y0_BOTTOM;
              read_field = FIELD_CORNER;
            end
            default: begin
            end
          endcase
        end
        default: begin
          read_chroma = 1'b1;
          case (read_step)
            2'd0: begin
              read_request = read_top;
              read_address = {1'b0, read_column};
              read_save = SAVE_CHROMA;
            end
            2'd1: begin
              read_request = read_top;
              read_address = {1'b1, read_column};
              read_field = FIELD_TOP_RIGHT;
              read_save = SAVE_CHROMA;
            end
            2'd2: begin
              read_request = read_left;
              read_address = WORD_CB_RIGHT;
              read_field = FIELD_LEFT;
            end
            default: begin
              read_request = read_left;
              read_address = WORD_CR_RIGHT;
              read_field = FIELD_LEFT_CR;
            end
          endcase
        end
      endcase
    end
    read_request = read_request && read_active;
  end

  // READ RETURN
  // Follows each request for the wrapper's latency to its read data.
  logic       return_valid [RAM_READ_LATENCY];
  logic       return_chroma [RAM_READ_LATENCY];
  logic       return_chain [RAM_READ_LATENCY];
  logic [2:0] return_field [RAM_READ_LATENCY];
  logic [1:0] return_save [RAM_READ_LATENCY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < RAM_READ_LATENCY; stage++) begin
        return_valid[stage] <= 1'b0;
        return_chroma[stage] <= 1'b0;
        return_chain[stage] <= 1'b0;
        return_field[stage] <= '0;
        return_save[stage] <= '0;
      end
    end else begin
      return_valid[0] <= read_request;
      return_chroma[0] <= read_chroma;
      return_chain[0] <= read_chain;
      return_field[0] <= read_field;
      return_save[0] <= read_save;
      for (int stage = 1; stage < RAM_READ_LATENCY; stage++) begin
        return_valid[stage] <= return_valid[stage - 1];
        return_chroma[stage] <= return_chroma[stage - 1];
        return_chain[stage] <= return_chain[stage - 1];
        return_field[stage] <= return_field[stage - 1];
        return_save[stage] <= return_save[stage - 1];
      end
    end
  end

  logic        data_valid;
  logic        data_chain;
  logic [2:0]  data_field;
  logic [1:0]  data_save;
  logic [63:0] read_word;

  assign data_valid = return_valid[RAM_READ_LATENCY - 1];
  assign data_chain = return_chain[RAM_READ_LATENCY - 1];
  assign data_field = return_field[RAM_READ_LATENCY - 1];
  assign data_save = return_save[RAM_READ_LATENCY - 1];

  always_comb begin
    case ({return_chain[RAM_READ_LATENCY - 1], return_chroma[RAM_READ_LATENCY - 1]})
      2'b00: read_word = above_luma_frame_read_data;
      2'b01: read_word = above_chroma_frame_read_data;
      2'b10: read_word = above_luma_field_read_data;
      default: read_word = above_chroma_field_read_data;
    endcase
  end

  // KEPT CORNERS
  // The words that hold these corners are rewritten before the blocks that need them start.
  logic [7:0] corner_y0 [2];
  logic [7:0] corner_y2 [2];
  logic [7:0] corner_cb [2];
  logic [7:0] corner_cr [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int chain = 0; chain < 2; chain++) begin
        corner_y0[chain] <= '0;
        corner_y2[chain] <= '0;
        corner_cb[chain] <= '0;
        corner_cr[chain] <= '0;
      end
    end else if (data_valid) begin
      case (data_save)
        SAVE_Y0: corner_y0[data_chain] <= read_word[63:56];
        SAVE_Y2: corner_y2[data_chain] <= read_word[63:56];
        SAVE_CHROMA: begin
          if (data_field == FIELD_TOP) begin
            corner_cb[data_chain] <= read_word[63:56];
          end else begin
            corner_cr[data_chain] <= read_word[63:56];
          end
        end
        default: begin
        end
      endcase
    end
  end

  // EDGE WRITES
  // Kept corners go out in the first two steps, read words from the fourth step on, so the two never meet.
  logic       corner_write;
  logic [2:0] corner_field;
  logic [7:0] corner_value;

  always_comb begin
    corner_write = 1'b0;
    corner_field = FIELD_CORNER;
    corner_value = corner_y0[read_chain];
    if (read_active && !read_late) begin
      case (read_code)
        BLOCK_Y0: begin
          corner_write = read_step == 2'd0;
        end
        BLOCK_Y2: begin
          corner_write = read_step == 2'd0;
          corner_value = corner_y2[read_chain];
        end
        BLOCK_Y1, BLOCK_Y3: begin
        end
        default: begin
          corner_write = read_step[1] == 1'b0;
          corner_field = read_step[0] ? FIELD_CORNER_CR : FIELD_CORNER;
          corner_value = read_step[0] ? corner_cr[read_chain] : corner_cb[read_chain];
        end
      endcase
    end
  end

  assign edge_valid = data_valid || corner_write;
  assign edge_chain = data_valid ? data_chain : read_chain;
  assign edge_field = data_valid ? data_field : corner_field;
  assign edge_data = data_valid ? read_word : {corner_value, 56'd0};

  // EDGE CAPTURE
  // Right column from lane 3 of the odd beats, bottom row from beats 14 and 15.
  logic [7:0] capture_right [7];
  logic [7:0] capture_bottom [4];
  logic [7:0] pending_right [2][8];    // [0] last pass, [1] the pass before
  logic [7:0] pending_bottom [2][8];
  logic [2:0] pending_block;
  logic       pending_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_block <= '0;
      pending_slot <= 1'b0;
      for (int index = 0; index < 7; index++) begin
        capture_right[index] <= '0;
      end
      for (int index = 0; index < 4; index++) begin
        capture_bottom[index] <= '0;
      end
      for (int depth = 0; depth < 2; depth++) begin
        for (int index = 0; index < 8; index++) begin
          pending_right[depth][index] <= '0;
          pending_bottom[depth][index] <= '0;
        end
      end
    end else if (recon_valid) begin
      if (recon_tag.beat == 4'(BEATS - 1)) begin
        pending_block <= recon_tag.block;
        pending_slot <= recon_tag.slot;
        for (int index = 0; index < 8; index++) begin
          pending_right[1][index] <= pending_right[0][index];
          pending_bottom[1][index] <= pending_bottom[0][index];
        end
        for (int index = 0; index < 7; index++) begin
          pending_right[0][index] <= capture_right[index];
        end
        pending_right[0][7] <= recon[3];
        for (int index = 0; index < 4; index++) begin
          pending_bottom[0][index] <= capture_bottom[index];
          pending_bottom[0][4 + index] <= recon[index];
        end
      end else if (recon_tag.beat[0]) begin
        for (int index = 0; index < 6; index++) begin
          capture_right[index] <= capture_right[index + 1];
        end
        capture_right[6] <= recon[3];
      end
      if (recon_tag.beat == 4'(BEATS - 2)) begin
        for (int index = 0; index < 4; index++) begin
          capture_bottom[index] <= recon[index];
        end
      end
    end
  end

  // WINNER WRITES
  // Each best-so-far candidate overwrites the words of its block, so the last one written is the winner.
  // The column is kept per input slot, because a late chroma decision can come after the chain's next block has
  // started.
  logic       write_active;
  logic [1:0] write_step;
  logic       write_chain;
  logic [2:0] write_code;
  logic [6:0] write_column;
  logic       write_chroma;
  logic       write_last;
  logic       write_blocked;
  logic       write_request;
  logic [7:0] write_address;
  logic [63:0] write_word;

  assign write_chroma = write_code[2];
  assign write_last = write_chroma ? (write_step == 2'd3) : (write_step == 2'd1);
  assign write_blocked = read_request && (read_chain == write_chain) && (read_chroma == write_chroma);
  assign write_request = write_active && !write_blocked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_active <= 1'b0;
      write_step <= '0;
      write_chain <= 1'b0;
      write_code <= '0;
      write_column <= '0;
    end else if (pass_best_valid && pass_best) begin
      write_active <= 1'b1;
      write_step <= '0;
      write_chain <= pass_best_chain;
      write_code <= pending_block;
      write_column <= slot_column[pass_best_chain][pending_slot];
    end else if (write_request) begin
      write_step <= write_step + 2'd1;
      if (write_last) begin
        write_active <= 1'b0;
      end
    end
  end

  logic       write_right;
  logic       write_older;

  // Chroma writes Cb right, Cb bottom, Cr right, Cr bottom; luma writes its right column, then its bottom row.
  assign write_right = !write_step[0];
  assign write_older = write_chroma && !write_step[1];

  always_comb begin
    if (write_chroma) begin
      case (write_step)
        2'd0: write_address = WORD_CB_RIGHT;
        2'd1: write_address = {1'b0, write_column};
        2'd2: write_address = WORD_CR_RIGHT;
        default: write_address = {1'b1, write_column};
      endcase
    end else if (write_right) begin
      write_address = write_code[1] ? WORD_LOWER_RIGHT : WORD_UPPER_RIGHT;
    end else begin
      case (write_code[1:0])
        2'd0: write_address = WORD_Y0_BOTTOM;
        2'd1: write_address = WORD_Y1_BOTTOM;
        2'd2: write_address = {write_column, 1'b0};
        default: write_address = {write_column, 1'b1};
      endcase
    end
    for (int index = 0; index < 8; index++) begin
      case ({write_older, write_right})
        2'b00: write_word[8*index +: 8] = pending_bottom[0][index];
        2'b01: write_word[8*index +: 8] = pending_right[0][index];
        2'b10: write_word[8*index +: 8] = pending_bottom[1][index];
        default: write_word[8*index +: 8] = pending_right[1][index];
      endcase
    end
  end

  // RAM PORTS
  // A read and a write on the same RAM never meet, because the write waits.
  logic [3:0] ram_read;
  logic [3:0] ram_write;

  always_comb begin
    for (int ram = 0; ram < 4; ram++) begin
      ram_read[ram] = read_request && ({read_chain, read_chroma} == 2'(ram));
      ram_write[ram] = write_request && ({write_chain, write_chroma} == 2'(ram));
    end
  end

  assign above_luma_frame_enable = ram_read[0] || ram_write[0];
  assign above_luma_frame_write = ram_write[0];
  assign above_luma_frame_address = ram_read[0] ? read_address : write_address;
  assign above_luma_frame_write_data = write_word;
  assign above_chroma_frame_enable = ram_read[1] || ram_write[1];
  assign above_chroma_frame_write = ram_write[1];
  assign above_chroma_frame_address = ram_read[1] ? read_address : write_address;
  assign above_chroma_frame_write_data = write_word;
  assign above_luma_field_enable = ram_read[2] || ram_write[2];
  assign above_luma_field_write = ram_write[2];
  assign above_luma_field_address = ram_read[2] ? read_address : write_address;
  assign above_luma_field_write_data = write_word;
  assign above_chroma_field_enable = ram_read[3] || ram_write[3];
  assign above_chroma_field_write = ram_write[3];
  assign above_chroma_field_address = ram_read[3] ? read_address : write_address;
  assign above_chroma_field_write_data = write_word;

endmodule
