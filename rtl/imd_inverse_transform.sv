// Inverse 8x8 integer transform: column pass, transpose, row pass.
module imd_inverse_transform
  import imd_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic signed [14:0] in_data [LANES],   // dequantized coefficients, column order
  input  pass_tag_t          in_tag,
  output logic               out_valid,
  output logic signed [8:0]  out_data [LANES],  // residual, raster order
  output pass_tag_t          out_tag
);

  // COLUMN PASS
  // The low half of a column is held, and the column is transformed as its high half arrives.
  logic signed [14:0] column_low [4];
  logic signed [15:0] column_even_sum;
  logic signed [15:0] column_even_diff;
  logic signed [19:0] column_even_low;
  logic signed [19:0] column_even_high;
  logic signed [19:0] column_even [4];
  logic signed [19:0] column_odd [4];
  logic signed [20:0] column_sum [8];
  logic signed [15:0] vertical [8];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      column_low <= '{default: '0};
    else if (in_valid && !in_tag.beat[0])
      column_low <= in_data;

  always_comb begin
    column_even_sum = column_low[0] + in_data[0];
    column_even_diff = column_low[0] - in_data[0];
    column_even_low = 10 * column_low[2] + 4 * in_data[2];
    column_even_high = 4 * column_low[2] - 10 * in_data[2];

    column_even[0] = 8 * column_even_sum + column_even_low;
    column_even[3] = 8 * column_even_sum - column_even_low;
    column_even[1] = 8 * column_even_diff + column_even_high;
    column_even[2] = 8 * column_even_diff - column_even_high;

    column_odd[0] = 10 * column_low[1] + 9 * column_low[3] + 6 * in_data[1] + 2 * in_data[3];
    column_odd[1] = 9 * column_low[1] - 2 * column_low[3] - 10 * in_data[1] - 6 * in_data[3];
    column_odd[2] = 6 * column_low[1] - 10 * column_low[3] + 2 * in_data[1] + 9 * in_data[3];
    column_odd[3] = 2 * column_low[1] - 6 * column_low[3] + 9 * in_data[1] - 10 * in_data[3];

    for (int y = 0; y < 4; y++) begin
      column_sum[y] = column_even[y] + column_odd[y] + 4;
      column_sum[7 - y] = column_even[y] - column_odd[y] + 4;
    end

    for (int y = 0; y < 8; y++)
      if (column_sum[y][20:19] != {2{column_sum[y][18]}})
        vertical[y] = column_sum[y][20] ? -16'sd32768 : 16'sd32767;
      else
        vertical[y] = column_sum[y][18:3];
  end

  // TRANSPOSE
  // Each pass is written across the lines that the pass before it has already read, so the
  // write direction alternates: columns go to store[k][y] on one turn and to store[y][k] on the next.
  logic signed [15:0] store [8][8];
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
          store[i][write_line] <= vertical[i];
        else
          store[write_line][i] <= vertical[i];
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

  // ROW READ
  logic signed [15:0] row [8];
  logic [2:0]         read_line;

  assign read_line = drain_beat[3:1];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      row <= '{default: '0};
    else if (drain_active && !drain_beat[0])
      for (int k = 0; k < 8; k++)
        row[k] <= read_turn ? store[read_line][k] : store[k][read_line];

  logic      row_valid;
  logic      row_half;
  pass_tag_t row_tag;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      row_valid <= 1'b0;
      row_half <= 1'b0;
      row_tag <= '0;
    end else begin
      row_valid <= drain_active;
      row_half <= drain_beat[0];
      row_tag <= drain_tag;
      row_tag.beat <= drain_beat;
    end

  // ROW PASS
  logic signed [19:0] row_even_low;
  logic signed [19:0] row_even_high;
  logic signed [20:0] row_even [4];
  logic signed [20:0] row_odd [4];
  logic signed [21:0] row_sum [8];
  logic signed [8:0]  residual [8];

  always_comb begin
    row_even_low = 10 * row[2] + 4 * row[6];
    row_even_high = 4 * row[2] - 10 * row[6];

    row_even[0] = 8 * (row[0] + row[4]) + row_even_low;
    row_even[3] = 8 * (row[0] + row[4]) - row_even_low;
    row_even[1] = 8 * (row[0] - row[4]) + row_even_high;
    row_even[2] = 8 * (row[0] - row[4]) - row_even_high;

    row_odd[0] = 10 * row[1] + 9 * row[3] + 6 * row[5] + 2 * row[7];
    row_odd[1] = 9 * row[1] - 2 * row[3] - 10 * row[5] - 6 * row[7];
    row_odd[2] = 6 * row[1] - 10 * row[3] + 2 * row[5] + 9 * row[7];
    row_odd[3] = 2 * row[1] - 6 * row[3] + 9 * row[5] - 10 * row[7];

    for (int x = 0; x < 4; x++) begin
      row_sum[x] = row_even[x] + row_odd[x] + 128;
      row_sum[7 - x] = row_even[x] - row_odd[x] + 128;
    end

    for (int x = 0; x < 8; x++)
      if (row_sum[x][21:16] != {6{row_sum[x][16]}})
        residual[x] = row_sum[x][21] ? -9'sd256 : 9'sd255;
      else
        residual[x] = row_sum[x][16:8];
  end

  // OUTPUT
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '{default: '0};
      out_tag <= '0;
    end else begin
      out_valid <= row_valid;
      out_tag <= row_tag;
      for (int l = 0; l < LANES; l++)
        out_data[l] <= row_half ? residual[4 + l] : residual[l];
    end

endmodule
