// Forward 8x8 integer transform: row pass, transpose, column pass.
module imd_forward_transform
  import imd_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic signed [8:0]  in_data [LANES],   // residual, raster order
  input  pass_tag_t          in_tag,
  output logic               out_valid,
  output logic signed [13:0] out_data [LANES],  // coefficients, column order
  output pass_tag_t          out_tag
);

  // ROW PASS
  // The first beat of a row is held, and the row is transformed as its second beat arrives.
  logic signed [8:0]  row_low [4];
  logic signed [9:0]  row_even [4];
  logic signed [9:0]  row_odd [4];
  logic signed [10:0] row_even_sum [2];
  logic signed [10:0] row_even_diff [2];
  logic signed [15:0] row_sum [8];
  logic signed [12:0] row_coeff [8];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      row_low <= '{default: '0};
    else if (in_valid && !in_tag.beat[0])
      row_low <= in_data;

  always_comb begin
    for (int x = 0; x < 4; x++) begin
      row_even[x] = row_low[x] + in_data[3 - x];
      row_odd[x] = row_low[x] - in_data[3 - x];
    end

    for (int x = 0; x < 2; x++) begin
      row_even_sum[x] = row_even[x] + row_even[3 - x];
      row_even_diff[x] = row_even[x] - row_even[3 - x];
    end

    row_sum[0] = 8 * (row_even_sum[0] + row_even_sum[1]) + 2;
    row_sum[4] = 8 * (row_even_sum[0] - row_even_sum[1]) + 2;
    row_sum[2] = 10 * row_even_diff[0] + 4 * row_even_diff[1] + 2;
    row_sum[6] = 4 * row_even_diff[0] - 10 * row_even_diff[1] + 2;
    row_sum[1] = 10 * row_odd[0] + 9 * row_odd[1] + 6 * row_odd[2] + 2 * row_odd[3] + 2;
    row_sum[3] = 9 * row_odd[0] - 2 * row_odd[1] - 10 * row_odd[2] - 6 * row_odd[3] + 2;
    row_sum[5] = 6 * row_odd[0] - 10 * row_odd[1] + 2 * row_odd[2] + 9 * row_odd[3] + 2;
    row_sum[7] = 2 * row_odd[0] - 6 * row_odd[1] + 9 * row_odd[2] - 10 * row_odd[3] + 2;

    for (int k = 0; k < 8; k++)
      row_coeff[k] = row_sum[k][14:2];
  end

  // TRANSPOSE
  // Each pass is written across the lines that the pass before it has already read, so the
  // write direction alternates: rows go to store[y][k] on one turn and to store[k][y] on the next.
  logic signed [12:0] store [8][8];
  logic               write_turn;
  logic [2:0]         write_line;

  assign write_line = in_tag.beat[3:1];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      store <= '{default: '{default: '0}};
      write_turn <= 1'b0;
    end else if (in_valid && in_tag.beat[0]) begin
      for (int i = 0; i < 8; i++)
        if (write_turn)
          store[i][write_line] <= row_coeff[i];
        else
          store[write_line][i] <= row_coeff[i];
      if (write_line == 3'd7)
        write_turn <= !write_turn;
    end

  // READ CONTROL
  logic       drain_active;
  logic [3:0] drain_beat;
  logic       read_turn;
  pass_tag_t  drain_tag;
  logic       pass_written;

  assign pass_written = in_valid && in_tag.beat == 4'd15;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      drain_active <= 1'b0;
      drain_beat <= '0;
      read_turn <= 1'b0;
      drain_tag <= '0;
    end else if (pass_written) begin
      drain_active <= 1'b1;
      drain_beat <= '0;
      read_turn <= write_turn;
      drain_tag <= in_tag;
    end else if (drain_active) begin
      drain_beat <= drain_beat + 4'd1;
      if (drain_beat == 4'd15)
        drain_active <= 1'b0;
    end

  // COLUMN READ
  logic signed [12:0] column [8];
  logic [2:0]         read_line;

  assign read_line = drain_beat[3:1];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      column <= '{default: '0};
    else if (drain_active && !drain_beat[0])
      for (int y = 0; y < 8; y++)
        column[y] <= read_turn ? store[read_line][y] : store[y][read_line];

  logic      column_valid;
  logic      column_half;
  pass_tag_t column_tag;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      column_valid <= 1'b0;
      column_half <= 1'b0;
      column_tag <= '0;
    end else begin
      column_valid <= drain_active;
      column_half <= drain_beat[0];
      column_tag <= drain_tag;
      column_tag.beat <= drain_beat;
    end

  // COLUMN PASS
  logic signed [13:0] column_even [4];
  logic signed [13:0] column_odd [4];
  logic signed [14:0] column_even_sum [2];
  logic signed [14:0] column_even_diff [2];
  logic signed [19:0] column_sum [8];
  logic signed [13:0] coeff [8];

  always_comb begin
    for (int y = 0; y < 4; y++) begin
      column_even[y] = column[y] + column[7 - y];
      column_odd[y] = column[y] - column[7 - y];
    end

    for (int y = 0; y < 2; y++) begin
      column_even_sum[y] = column_even[y] + column_even[3 - y];
      column_even_diff[y] = column_even[y] - column_even[3 - y];
    end

    column_sum[0] = 8 * (column_even_sum[0] + column_even_sum[1]) + 16;
    column_sum[4] = 8 * (column_even_sum[0] - column_even_sum[1]) + 16;
    column_sum[2] = 10 * column_even_diff[0] + 4 * column_even_diff[1] + 16;
    column_sum[6] = 4 * column_even_diff[0] - 10 * column_even_diff[1] + 16;
    column_sum[1] = 10 * column_odd[0] + 9 * column_odd[1] + 6 * column_odd[2] + 2 * column_odd[3] + 16;
    column_sum[3] = 9 * column_odd[0] - 2 * column_odd[1] - 10 * column_odd[2] - 6 * column_odd[3] + 16;
    column_sum[5] = 6 * column_odd[0] - 10 * column_odd[1] + 2 * column_odd[2] + 9 * column_odd[3] + 16;
    column_sum[7] = 2 * column_odd[0] - 6 * column_odd[1] + 9 * column_odd[2] - 10 * column_odd[3] + 16;

    for (int u = 0; u < 8; u++)
      coeff[u] = column_sum[u][18:5];
  end

  // OUTPUT
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '{default: '0};
      out_tag <= '0;
    end else begin
      out_valid <= column_valid;
      out_tag <= column_tag;
      for (int l = 0; l < LANES; l++)
        out_data[l] <= column_half ? coeff[4 + l] : coeff[l];
    end

endmodule
