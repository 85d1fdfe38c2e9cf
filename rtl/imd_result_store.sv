// Candidate rings for recon and levels, and read-out of the winners as output packets.
module imd_result_store
  import imd_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // CANDIDATE STREAMS
  input  logic               recon_valid,
  input  logic [7:0]         recon [LANES],
  input  pass_tag_t          recon_tag,
  input  logic               level_valid,
  input  logic signed [11:0] level [LANES],
  input  pass_tag_t          level_tag,

  // DECISIONS
  input  logic               decision_valid,
  input  logic               decision_chain,
  input  logic [2:0]         decision_block,
  input  logic [2:0]         decision_mode,
  input  logic [29:0]        decision_cost,
  input  logic [1:0]         decision_area,
  input  logic               decision_bank,
  input  logic               decision_band_last,
  input  logic               picture_valid,
  input  logic [47:0]        picture_frame,
  input  logic [47:0]        picture_field,

  // SLOTS
  input  logic [15:0]        slot_index [2],
  input  logic [1:0]         slot_error,

  // RAM PORTS
  output logic               recon_ram_enable,
  output logic               recon_ram_write,
  output logic [7:0]         recon_ram_address,
  output logic [63:0]        recon_ram_write_data,
  input  logic [63:0]        recon_ram_read_data,
  output logic               levels_frame_enable,
  output logic               levels_frame_write,
  output logic [7:0]         levels_frame_address,
  output logic [47:0]        levels_frame_write_data,
  input  logic [47:0]        levels_frame_read_data,
  output logic               levels_field_enable,
  output logic               levels_field_write,
  output logic [7:0]         levels_field_address,
  output logic [47:0]        levels_field_write_data,
  input  logic [47:0]        levels_field_read_data,

  // AREAS
  output logic               readout_done,
  output logic [1:0]         readout_area,

  // RESULT FIFO
  output logic               result_valid,
  output logic [63:0]        result_data,
  output logic               result_last,
  output logic               result_header,
  input  logic [3:0]         result_free,
  input  logic               result_flush,
  output logic               busy
);

  localparam logic [1:0] WORD_HEADER = 2'd0;
  localparam logic [1:0] WORD_RECON = 2'd1;
  localparam logic [1:0] WORD_LEVEL = 2'd2;
  localparam logic [1:0] WORD_SUM = 2'd3;
  localparam logic [27:0] COST_LIMIT = 28'hfffffff;

  // CANDIDATE WRITES
  logic [31:0] recon_even;
  logic        recon_write;
  logic [2:0]  recon_candidate;
  logic        level_write;
  logic [2:0]  level_candidate;
  logic [47:0] level_word;

  // AREA RECORDS
  logic [15:0] area_index [4];
  logic [3:0]  area_error;
  logic [3:0]  area_chain;
  logic [2:0]  area_block [4];
  logic [2:0]  area_mode [4];
  logic [27:0] area_cost [4];
  logic [3:0]  area_bank;
  logic [3:0]  area_band_last;

  // DECISION QUEUE
  logic [1:0]  queue_area [4];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [2:0]  queue_count;

  // PICTURE SUMS
  logic [47:0] picture_sum [2];
  logic        picture_pending;
  logic        picture_due;
  logic        picture_bank;

  // READ-OUT
  logic        packet_active;
  logic        packet_picture;
  logic        picture_structure;
  logic [1:0]  packet_area;
  logic [5:0]  word;
  logic        issued_all;
  logic        chroma;
  logic        packet_chain;
  logic [2:0]  packet_mode;
  logic [5:0]  last_word;
  logic [1:0]  word_kind;
  logic [5:0]  recon_step;
  logic [5:0]  level_step;
  logic        word_cr;
  logic [2:0]  read_candidate;
  logic [2:0]  inflight;
  logic        port_free;
  logic        issue;
  logic        packet_end;
  logic        block_end;
  logic        start_picture;
  logic        start_block;

  // READ PIPELINE
  logic [RAM_READ_LATENCY-1:0] stage_valid;
  logic [1:0]  stage_kind [RAM_READ_LATENCY];
  logic [RAM_READ_LATENCY-1:0] stage_last;
  logic [1:0]  landing_kind;
  logic [63:0] level_extended;
  logic [63:0] block_header;
  logic [63:0] picture_header;

  // CANDIDATE WRITES
  // Luma candidates are numbered by mode, chroma ones by mode with Cr after Cb.
  assign recon_candidate = (recon_tag.block >= BLOCK_CB) ? {recon_tag.mode[1:0], recon_tag.block == BLOCK_CR} : recon_tag.mode;
  assign level_candidate = (level_tag.block >= BLOCK_CB) ? {level_tag.mode[1:0], level_tag.block == BLOCK_CR} : level_tag.mode;
  assign recon_write = recon_valid && recon_tag.beat[0];
  assign level_write = level_valid;
  assign level_word = {level[3], level[2], level[1], level[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recon_even <= '0;
    end else if (recon_valid && !recon_tag.beat[0]) begin
      recon_even <= {recon[3], recon[2], recon[1], recon[0]};
    end
  end

  // AREA RECORDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      area_error <= '0;
      area_chain <= '0;
      area_bank <= '0;
      area_band_last <= '0;
      for (int area = 0; area < 4; area++) begin
        area_index[area] <= '0;
        area_block[area] <= '0;
        area_mode[area] <= '0;
        area_cost[area] <= '0;
      end
    end else begin
      if (level_valid) begin
        area_index[level_tag.area] <= slot_index[level_tag.slot];
        area_error[level_tag.area] <= slot_error[level_tag.slot];
      end
      if (decision_valid) begin
        area_chain[decision_area] <= decision_chain;
        area_block[decision_area] <= decision_block;
        area_mode[decision_area] <= decision_mode;
        area_cost[decision_area] <= (decision_cost[29:28] != 2'd0) ? COST_LIMIT : decision_cost[27:0];
        area_bank[decision_area] <= decision_bank;
        area_band_last[decision_area] <= decision_band_last;
      end
    end
  end

  // DECISION QUEUE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < 4; entry++) begin
        queue_area[entry] <= '0;
      end
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (decision_valid) begin
        queue_area[queue_write] <= decision_area;
        queue_write <= queue_write + 2'd1;
      end
      if (block_end) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + 3'(decision_valid) - 3'(block_end);
    end
  end

  // PICTURE SUMS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      picture_sum[0] <= '0;
      picture_sum[1] <= '0;
      picture_pending <= 1'b0;
    end else if (picture_valid) begin
      picture_sum[0] <= picture_frame;
      picture_sum[1] <= picture_field;
      picture_pending <= 1'b1;
    end else if (packet_end && packet_picture && picture_structure) begin
      picture_pending <= 1'b0;
    end
  end

  // READ-OUT SEQUENCE
  assign chroma = area_block[packet_area] == BLOCK_CB;
  assign packet_chain = area_chain[packet_area];
  assign packet_mode = area_mode[packet_area];
  assign last_word = packet_picture ? 6'd1 : (chroma ? 6'd48 : 6'd24);
  assign recon_step = word - 6'd1;
  assign level_step = word - (chroma ? 6'd17 : 6'd9);

  always_comb begin
    if (word == 6'd0) begin
      word_kind = WORD_HEADER;
    end else if (packet_picture) begin
      word_kind = WORD_SUM;
    end else if (word <= (chroma ? 6'd16 : 6'd8)) begin
      word_kind = WORD_RECON;
    end else begin
      word_kind = WORD_LEVEL;
    end
  end

  assign word_cr = chroma && ((word_kind == WORD_RECON) ? recon_step[3] : level_step[4]);
  assign read_candidate = chroma ? {packet_mode[1:0], word_cr} : packet_mode;

  // A word is issued only when the FIFO has room for it and for every word still in the RAM pipeline.
  always_comb begin
    inflight = '0;
    for (int stage = 0; stage < RAM_READ_LATENCY; stage++) begin
      inflight = inflight + 3'(stage_valid[stage]);
    end
  end

  always_comb begin
    case (word_kind)
      WORD_RECON: port_free = !recon_write;
      WORD_LEVEL: port_free = !(level_write && (level_tag.chain == packet_chain));
      default: port_free = 1'b1;
    endcase
  end

  assign issue = packet_active && !issued_all && !result_flush && port_free && (result_free > 4'(inflight));
  assign packet_end = stage_valid[RAM_READ_LATENCY-1] && stage_last[RAM_READ_LATENCY-1] && !result_flush;
  assign block_end = packet_end && !packet_picture;
  assign start_picture = !packet_active && picture_due && picture_pending;
  assign start_block = !packet_active && !picture_due && (queue_count != 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_active <= 1'b0;
      packet_picture <= 1'b0;
      picture_structure <= 1'b0;
      packet_area <= '0;
      word <= '0;
      issued_all <= 1'b0;
      picture_due <= 1'b0;
      picture_bank <= 1'b0;
      readout_done <= 1'b0;
      readout_area <= '0;
    end else begin
      readout_done <= block_end;
      readout_area <= packet_area;
      if (start_picture) begin
        packet_active <= 1'b1;
        packet_picture <= 1'b1;
        picture_structure <= 1'b0;
      end else if (start_block) begin
        packet_active <= 1'b1;
        packet_picture <= 1'b0;
        packet_area <= queue_area[queue_read];
      end else if (packet_end) begin
        // The frame picture packet is followed at once by the field one.
        packet_active <= packet_picture && !picture_structure;
        picture_structure <= !picture_structure;
      end
      if (block_end && packet_chain && chroma && area_band_last[packet_area]) begin
        picture_due <= 1'b1;
        picture_bank <= area_bank[packet_area];
      end else if (packet_end && packet_picture && picture_structure) begin
        picture_due <= 1'b0;
      end
      if (result_flush || packet_end) begin
        word <= '0;
        issued_all <= 1'b0;
      end else if (issue) begin
        word <= word + 6'd1;
        issued_all <= word == last_word;
      end
    end
  end

  // READ PIPELINE
  // The stages track the RAM wrapper's latency, and a flush empties them so that no old word lands.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_last <= '0;
      for (int stage = 0; stage < RAM_READ_LATENCY; stage++) begin
        stage_kind[stage] <= '0;
      end
    end else begin
      stage_valid <= {stage_valid[RAM_READ_LATENCY-2:0], issue} & {RAM_READ_LATENCY{!result_flush}};
      stage_last <= {stage_last[RAM_READ_LATENCY-2:0], word == last_word};
      stage_kind[0] <= word_kind;
      for (int stage = 1; stage < RAM_READ_LATENCY; stage++) begin
        stage_kind[stage] <= stage_kind[stage-1];
      end
    end
  end

  // RAM PORTS
  assign recon_ram_enable = recon_write || (issue && (word_kind == WORD_RECON));
  assign recon_ram_write = recon_write;
  assign recon_ram_address = recon_write ? {recon_tag.area, recon_candidate, recon_tag.beat[3:1]} : {packet_area, read_candidate, recon_step[2:0]};
  assign recon_ram_write_data = {recon[3], recon[2], recon[1], recon[0], recon_even};

  assign levels_frame_enable = (level_write && !level_tag.chain) || (issue && (word_kind == WORD_LEVEL) && !packet_chain);
  assign levels_frame_write = level_write && !level_tag.chain;
  assign levels_frame_address = levels_frame_write ? {level_tag.area[1], level_candidate, level_tag.beat} : {packet_area[1], read_candidate, level_step[3:0]};
  assign levels_frame_write_data = level_word;

  assign levels_field_enable = (level_write && level_tag.chain) || (issue && (word_kind == WORD_LEVEL) && packet_chain);
  assign levels_field_write = level_write && level_tag.chain;
  assign levels_field_address = levels_field_write ? {level_tag.area[1], level_candidate, level_tag.beat} : {packet_area[1], read_candidate, level_step[3:0]};
  assign levels_field_write_data = level_word;

  // WORD ASSEMBLY
  assign landing_kind = stage_kind[RAM_READ_LATENCY-1];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (packet_chain) begin
        level_extended[16*lane +: 16] = 16'(signed'(levels_field_read_data[12*lane +: 12]));
      end else begin
        level_extended[16*lane +: 16] = 16'(signed'(levels_frame_read_data[12*lane +: 12]));
      end
    end
  end

  // The sequence number field stays 0 here and is filled in by the result FIFO.
  always_comb begin
    block_header = '0;
    block_header[11:8] = chroma ? 4'd2 : 4'd1;
    block_header[12] = packet_chain;
    block_header[14:13] = chroma ? 2'd0 : area_block[packet_area][1:0];
    block_header[17:15] = packet_mode;
    block_header[18] = !packet_chain && (area_block[packet_area] == BLOCK_Y0) && area_error[packet_area];
    block_header[19] = area_bank[packet_area];
    block_header[35:20] = area_index[packet_area];
    block_header[63:36] = area_cost[packet_area];
  end

  always_comb begin
    picture_header = '0;
    picture_header[11:8] = 4'd3;
    picture_header[12] = picture_structure;
    picture_header[19] = picture_bank;
  end

  always_comb begin
    case (landing_kind)
      WORD_HEADER: result_data = packet_picture ? picture_header : block_header;
      WORD_RECON: result_data = recon_ram_read_data;
      WORD_LEVEL: result_data = level_extended;
      default: result_data = {16'd0, picture_sum[picture_structure]};
    endcase
  end

  assign result_valid = stage_valid[RAM_READ_LATENCY-1] && !result_flush;
  assign result_last = stage_last[RAM_READ_LATENCY-1];
  assign result_header = landing_kind == WORD_HEADER;

  assign busy = packet_active || picture_pending || picture_due || (queue_count != 3'd0) || (stage_valid != '0);

endmodule
