// Cycle-vector bench of imd_neighbour and imd_predict with behavioural above-row RAMs.
module pred_tb;
  import imd_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  // STIMULUS
  logic        block_start;
  logic        block_chain;
  logic [2:0]  block_code;
  logic [6:0]  block_column;
  logic        avail_top;
  logic        avail_left;
  logic        avail_top_right;
  logic        issue_valid;
  pass_tag_t   issue_tag;
  logic        load_valid;
  logic [2:0]  load_row;
  logic        load_cr;
  logic [63:0] src_read_data;
  logic        recon_valid;
  logic [7:0]  recon [LANES];
  pass_tag_t   recon_tag;
  logic        pass_best_valid;
  logic        pass_best_chain;
  logic        pass_best;

  // EDGES AND RAMS
  logic        edge_valid;
  logic        edge_chain;
  logic [2:0]  edge_field;
  logic [63:0] edge_data;
  logic [3:0]  ram_enable;
  logic [3:0]  ram_write;
  logic [7:0]  ram_address [4];
  logic [63:0] ram_write_data [4];
  logic [63:0] ram_read_data [4];

  // OUTPUTS
  logic              residual_valid;
  logic signed [8:0] residual [LANES];
  pass_tag_t         residual_tag;
  logic [7:0]        recon_prediction [LANES];

  imd_neighbour u_neighbour (
    .clk                           (clk),
    .rst_n                         (rst_n),
    .block_start                   (block_start),
    .block_chain                   (block_chain),
    .block_code                    (block_code),
    .block_column                  (block_column),
    .avail_top                     (avail_top),
    .avail_left                    (avail_left),
    .avail_top_right               (avail_top_right),
    .issue_valid                   (issue_valid),
    .issue_tag                     (issue_tag),
    .recon_valid                   (recon_valid),
    .recon                         (recon),
    .recon_tag                     (recon_tag),
    .pass_best_valid               (pass_best_valid),
    .pass_best_chain               (pass_best_chain),
    .pass_best                     (pass_best),
    .edge_valid                    (edge_valid),
    .edge_chain                    (edge_chain),
    .edge_field                    (edge_field),
    .edge_data                     (edge_data),
    .above_luma_frame_enable       (ram_enable[0]),
    .above_luma_frame_write        (ram_write[0]),
    .above_luma_frame_address      (ram_address[0]),
    .above_luma_frame_write_data   (ram_write_data[0]),
    .above_luma_frame_read_data    (ram_read_data[0]),
    .above_chroma_frame_enable     (ram_enable[1]),
    .above_chroma_frame_write      (ram_write[1]),
    .above_chroma_frame_address    (ram_address[1]),
    .above_chroma_frame_write_data (ram_write_data[1]),
    .above_chroma_frame_read_data  (ram_read_data[1]),
    .above_luma_field_enable       (ram_enable[2]),
    .above_luma_field_write        (ram_write[2]),
    .above_luma_field_address      (ram_address[2]),
    .above_luma_field_write_data   (ram_write_data[2]),
    .above_luma_field_read_data    (ram_read_data[2]),
    .above_chroma_field_enable     (ram_enable[3]),
    .above_chroma_field_write      (ram_write[3]),
    .above_chroma_field_address    (ram_address[3]),
    .above_chroma_field_write_data (ram_write_data[3]),
    .above_chroma_field_read_data  (ram_read_data[3])
  );

  for (genvar ram = 0; ram < 4; ram++) begin : g_ram
    pred_ram_model u_ram (
      .clk        (clk),
      .enable     (ram_enable[ram]),
      .write      (ram_write[ram]),
      .address    (ram_address[ram]),
      .write_data (ram_write_data[ram]),
      .read_data  (ram_read_data[ram])
    );
  end

  imd_predict u_predict (
    .clk              (clk),
    .rst_n            (rst_n),
    .block_start      (block_start),
    .block_chain      (block_chain),
    .avail_top        (avail_top),
    .avail_left       (avail_left),
    .avail_top_right  (avail_top_right),
    .issue_valid      (issue_valid),
    .issue_tag        (issue_tag),
    .load_valid       (load_valid),
    .load_row         (load_row),
    .load_cr          (load_cr),
    .src_read_data    (src_read_data),
    .edge_valid       (edge_valid),
    .edge_chain       (edge_chain),
    .edge_field       (edge_field),
    .edge_data        (edge_data),
    .residual_valid   (residual_valid),
    .residual         (residual),
    .residual_tag     (residual_tag),
    .recon_prediction (recon_prediction)
  );

  // PLAYBACK
  // Each vector line is one cycle: inputs driven and outputs checked at the falling edge.
  int          file;
  int          count;
  int          cycle;
  int          errors;
  int          residual_checks;
  int          prediction_checks;
  int          write_stalls;
  string       path;
  logic [63:0] field [26];
  logic [35:0] want_residual;
  logic [31:0] want_prediction;

  // Winner writes held back by an edge read on the same RAM
  always @(posedge clk) begin
    if (rst_n && u_neighbour.write_active && u_neighbour.write_blocked) begin
      write_stalls++;
    end
  end

  task automatic compare();
    if (residual_valid !== field[19][0]) begin
      errors++;
      if (errors < 20) $display("cycle %0d: residual_valid %b, expected %b", cycle, residual_valid, field[19][0]);
    end else if (field[19][0] && (residual_tag !== field[20][$bits(pass_tag_t)-1:0])) begin
      errors++;
      if (errors < 20) $display("cycle %0d: residual tag %h, expected %h", cycle, residual_tag, field[20][18:0]);
    end
    // Even a pass that cannot win must carry known values.
    for (int lane = 0; lane < LANES; lane++) begin
      if (residual_valid && $isunknown(residual[lane])) begin
        errors++;
        if (errors < 20) $display("cycle %0d: lane %0d residual unknown", cycle, lane);
      end
      if (field[23][0] && $isunknown(recon_prediction[lane])) begin
        errors++;
        if (errors < 20) $display("cycle %0d: lane %0d prediction unknown", cycle, lane);
      end
    end
    if (field[21][0]) begin
      residual_checks++;
      for (int lane = 0; lane < LANES; lane++) begin
        if (residual[lane] !== want_residual[9*lane +: 9]) begin
          errors++;
          if (errors < 20) $display("cycle %0d: tag %h lane %0d residual %0d, expected %0d", cycle, residual_tag,
                                    lane, residual[lane], $signed(want_residual[9*lane +: 9]));
        end
      end
    end
    if (field[23][0]) begin
      prediction_checks++;
      for (int lane = 0; lane < LANES; lane++) begin
        if (recon_prediction[lane] !== want_prediction[8*lane +: 8]) begin
          errors++;
          if (errors < 20) $display("cycle %0d: lane %0d prediction %0d, expected %0d", cycle, lane,
                                    recon_prediction[lane], want_prediction[8*lane +: 8]);
        end
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    {block_start, block_chain, block_code, block_column, avail_top, avail_left, avail_top_right} = '0;
    {issue_valid, issue_tag, load_valid, load_row, load_cr, src_read_data} = '0;
    {recon_valid, recon_tag, pass_best_valid, pass_best_chain, pass_best} = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      recon[lane] = '0;
    end
    errors = 0;
    residual_checks = 0;
    prediction_checks = 0;
    write_stalls = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    cycle = 0;
    while (!$feof(file)) begin
      @(negedge clk);
      count = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                      field[0], field[1], field[2], field[3], field[4], field[5], field[6], field[7], field[8],
                      field[9], field[10], field[11], field[12], field[13], field[14], field[15], field[16],
                      field[17], field[18], field[19], field[20], field[21], field[22], field[23], field[24],
                      field[25]);
      if (count != 26) begin
        break;
      end
      block_start = field[0][0];
      block_chain = field[1][0];
      block_code = field[2][2:0];
      block_column = field[3][6:0];
      avail_top = field[4][0];
      avail_left = field[5][0];
      avail_top_right = field[6][0];
      issue_valid = field[7][0];
      issue_tag = field[8][$bits(pass_tag_t)-1:0];
      load_valid = field[9][0];
      load_row = field[10][2:0];
      load_cr = field[11][0];
      src_read_data = field[12];
      recon_valid = field[13][0];
      for (int lane = 0; lane < LANES; lane++) begin
        recon[lane] = field[14][8*lane +: 8];
      end
      recon_tag = field[15][$bits(pass_tag_t)-1:0];
      pass_best_valid = field[16][0];
      pass_best_chain = field[17][0];
      pass_best = field[18][0];
      want_residual = field[22][35:0];
      want_prediction = field[24][31:0];
      // No output is checked in a cycle that asserts the reset, because it clears the outputs within the cycle.
      rst_n = !field[25][0];
      if (rst_n) begin
        compare();
      end
      cycle++;
    end
    $fclose(file);
    if (errors == 0 && residual_checks > 0 && prediction_checks > 0) begin
      $display("PRED PASS %0d cycles, %0d residual beats and %0d prediction beats checked, %0d write stalls",
               cycle, residual_checks, prediction_checks, write_stalls);
    end else begin
      $display("PRED FAIL %0d errors in %0d cycles (%0d residual, %0d prediction beats checked)", errors, cycle,
               residual_checks, prediction_checks);
    end
    $finish;
  end

endmodule
