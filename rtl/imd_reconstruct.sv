// Reconstruction of every candidate and its squared error against the source.
module imd_reconstruct
  import imd_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             inverse_valid,
  input  logic signed [8:0] inverse_residual [LANES],
  input  pass_tag_t        inverse_tag,
  input  logic [7:0]       prediction [LANES],
  input  logic [63:0]      source_row,       // input RAM read data, row of the even beat in flight

  output logic             recon_valid,
  output logic [7:0]       recon [LANES],
  output pass_tag_t        recon_tag,

  output logic             ssd_valid,
  output logic [22:0]      ssd,
  output pass_tag_t        ssd_tag
);

  // RECONSTRUCTION
  logic [9:0] sum [LANES];
  logic [7:0] clipped [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      sum[lane] = $signed({2'b00, prediction[lane]}) + $signed({inverse_residual[lane][8], inverse_residual[lane]});
      if (sum[lane][9]) begin
        clipped[lane] = 8'd0;
      end else if (sum[lane][8]) begin
        clipped[lane] = 8'd255;
      end else begin
        clipped[lane] = sum[lane][7:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recon_valid <= 1'b0;
      recon_tag <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        recon[lane] <= '0;
      end
    end else begin
      recon_valid <= inverse_valid;
      recon_tag <= inverse_tag;
      for (int lane = 0; lane < LANES; lane++) begin
        recon[lane] <= clipped[lane];
      end
    end
  end

  // SOURCE ROW
  // The row word is on the RAM output only in the cycle of the even beat, so it is held for the odd one.
  logic [63:0] source_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      source_held <= '0;
    end else if (inverse_valid && !inverse_tag.beat[0]) begin
      source_held <= source_row;
    end
  end

  // SSD TAG
  // The tag is taken once, at the last recon beat of a pass, and stays for the SSD that follows. Passes are 16 beats apart, so it is not overwritten in time.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ssd_tag <= '0;
    end else if (recon_valid && (recon_tag.beat == 4'(BEATS - 1))) begin
      ssd_tag <= recon_tag;
    end
  end

  // ABSOLUTE DIFFERENCE
  logic [7:0]  source_sample [LANES];
  logic [8:0]  difference [LANES];
  logic [7:0]  magnitude [LANES];
  logic [7:0]  magnitude_q [LANES];
  logic        magnitude_valid;
  logic        magnitude_first;
  logic        magnitude_last;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      source_sample[lane] = source_held[8 * (4 * recon_tag.beat[0] + lane) +: 8];
      difference[lane] = {1'b0, source_sample[lane]} - {1'b0, recon[lane]};
      magnitude[lane] = difference[lane][8] ? 8'(-difference[lane]) : difference[lane][7:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
      magnitude_first <= 1'b0;
      magnitude_last <= 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        magnitude_q[lane] <= '0;
      end
    end else begin
      magnitude_valid <= recon_valid;
      magnitude_first <= recon_tag.beat == '0;
      magnitude_last <= recon_tag.beat == 4'(BEATS - 1);
      for (int lane = 0; lane < LANES; lane++) begin
        magnitude_q[lane] <= magnitude[lane];
      end
    end
  end

  // SQUARES
  logic [15:0] square [LANES];
  logic        square_valid;
  logic        square_first;
  logic        square_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      square_first <= 1'b0;
      square_last <= 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        square[lane] <= '0;
      end
    end else begin
      square_valid <= magnitude_valid;
      square_first <= magnitude_first;
      square_last <= magnitude_last;
      for (int lane = 0; lane < LANES; lane++) begin
        square[lane] <= magnitude_q[lane] * magnitude_q[lane];
      end
    end
  end

  // PAIR SUMS
  logic [16:0] pair_sum [LANES / 2];
  logic        pair_valid;
  logic        pair_first;
  logic        pair_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_first <= 1'b0;
      pair_last <= 1'b0;
      for (int pair = 0; pair < LANES / 2; pair++) begin
        pair_sum[pair] <= '0;
      end
    end else begin
      pair_valid <= square_valid;
      pair_first <= square_first;
      pair_last <= square_last;
      for (int pair = 0; pair < LANES / 2; pair++) begin
        pair_sum[pair] <= square[2 * pair] + square[2 * pair + 1];
      end
    end
  end

  // ACCUMULATION
  logic [22:0] beat_sum;
  logic [22:0] running;

  always_comb begin
    beat_sum = '0;
    for (int pair = 0; pair < LANES / 2; pair++) begin
      beat_sum = beat_sum + 23'(pair_sum[pair]);
    end
    running = pair_first ? 23'd0 : ssd;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ssd <= '0;
      ssd_valid <= 1'b0;
    end else begin
      ssd_valid <= pair_valid && pair_last;
      if (pair_valid) begin
        ssd <= running + beat_sum;
      end
    end
  end

endmodule
