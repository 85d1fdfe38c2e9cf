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
  // A column is transformed in two phases on one datapath, outputs 0, 1, 6 and 7 as its high half
  // arrives and outputs 2 to 5 in the cycle after, from the high half held in column_high. Each
  // output pair y and 7 - y needs one odd sum only, so both phases share the odd part. Its second
  // phase takes some inputs inverted, and the constant term makes up the missing ones. The even
  // and odd sums are registered before the final butterfly.
  logic signed [14:0] column_low [4];
  logic signed [14:0] column_high [4];
  logic               column_pending;  // second phase of the column in this cycle
  logic [2:0]         column_line;
  logic               column_turn;
  logic               write_turn;      // direction of the pass being written

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      column_low <= '{default: '0};
      column_high <= '{default: '0};
      column_pending <= 1'b0;
      column_line <= '0;
      column_turn <= 1'b0;
    end else begin
      if (in_valid && !in_tag.beat[0])
        column_low <= in_data;
      if (in_valid && in_tag.beat[0])
        column_high <= in_data;
      column_pending <= in_valid && in_tag.beat[0];
      column_line <= in_tag.beat[3:1];
      column_turn <= write_turn;
    end

  logic signed [14:0] column [8];
  logic signed [19:0] column_dc [2];
  logic signed [19:0] column_ac [2];
  logic signed [20:0] column_even [2];
  logic signed [14:0] column_term [8];
  logic signed [20:0] column_odd [2];
  logic signed [21:0] column_sum [4];
  logic signed [15:0] vertical [4];

  always_comb begin
    for (int u = 0; u < 4; u++) begin
      column[u] = column_low[u];
      column[4 + u] = column_pending ? column_high[u] : in_data[u];
    end

    // even part: outputs 0 and 1, or 3 and 2
    column_dc[0] = (column[0] <<< 3) + (column[4] <<< 3) + 4;
    column_dc[1] = (column[0] <<< 3) - (column[4] <<< 3) + 4;
    column_ac[0] = (column[2] <<< 3) + (column[2] <<< 1) + (column[6] <<< 2);
    column_ac[1] = (column[2] <<< 2) - (column[6] <<< 3) - (column[6] <<< 1);
    column_even[0] = column_pending ? column_dc[0] - column_ac[0] : column_dc[0] + column_ac[0];
    column_even[1] = column_pending ? column_dc[1] - column_ac[1] : column_dc[1] + column_ac[1];

    // odd part: outputs 0 and 1, or 3 and 2
    column_term[0] = column_pending ? ~column[7] : column[1];
    column_term[1] = column_pending ? column[5] : column[3];
    column_term[2] = column_pending ? ~column[3] : column[5];
    column_term[3] = column_pending ? column[1] : column[7];
    column_term[4] = column_pending ? column[7] : column[1];
    column_term[5] = column_pending ? ~column[5] : column[3];
    column_term[6] = column_pending ? column[3] : column[5];
    column_term[7] = column_pending ? ~column[1] : column[7];

    column_odd[0] = (column_term[0] <<< 3) + (column_term[0] <<< 1) + (column_term[1] <<< 3)
                  + column_term[1] + (column_term[2] <<< 2) + (column_term[2] <<< 1)
                  + (column_term[3] <<< 1) + (column_pending ? 16 : 0);
    column_odd[1] = (column_term[4] <<< 3) + column_term[4] - (column_term[5] <<< 1)
                  - (column_term[6] <<< 3) - (column_term[6] <<< 1) - (column_term[7] <<< 2)
                  - (column_term[7] <<< 1) - (column_pending ? 8 : 0);
  end

  logic signed [20:0] staged_even [2];
  logic signed [20:0] staged_odd [2];
  logic               staged_first;   // outputs 0, 1, 6 and 7 of the column this cycle
  logic               staged_second;  // outputs 2 to 5 of the column this cycle
  logic [2:0]         staged_line;
  logic               staged_turn;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      staged_even <= '{default: '0};
      staged_odd <= '{default: '0};
      staged_first <= 1'b0;
      staged_second <= 1'b0;
      staged_line <= '0;
      staged_turn <= 1'b0;
    end else begin
      staged_even <= column_even;
      staged_odd <= column_odd;
      staged_first <= in_valid && in_tag.beat[0];
      staged_second <= column_pending;
      staged_line <= column_pending ? column_line : in_tag.beat[3:1];
      staged_turn <= column_pending ? column_turn : write_turn;
    end

  always_comb begin
    column_sum[0] = staged_even[0] + staged_odd[0];
    column_sum[1] = staged_even[0] - staged_odd[0];
    column_sum[2] = staged_even[1] + staged_odd[1];
    column_sum[3] = staged_even[1] - staged_odd[1];

    for (int i = 0; i < 4; i++)
      if (column_sum[i][21:19] != {3{column_sum[i][18]}})
        vertical[i] = column_sum[i][21] ? -16'sd32768 : 16'sd32767;
      else
        vertical[i] = column_sum[i][18:3];
  end

  // TRANSPOSE
  // Each pass is written across the lines that the pass before it has already read, so the
  // write direction alternates: columns go to store[k][y] on one turn and to store[y][k] on the next.
  // The first phase writes rows 0, 7, 1 and 6 of a column, the second rows 3, 4, 2 and 5.
  localparam int FIRST_ROW [4] = '{0, 7, 1, 6};
  localparam int SECOND_ROW [4] = '{3, 4, 2, 5};

  // Column pass outputs are registered before the write, which takes their fanout into the
  // store off the datapath.
  logic signed [15:0] store [8][8];
  logic signed [15:0] write_vertical [4];
  logic               write_first;
  logic               write_second;
  logic [2:0]         write_line;
  logic               write_line_turn;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_vertical <= '{default: '0};
      write_first <= 1'b0;
      write_second <= 1'b0;
      write_line <= '0;
      write_line_turn <= 1'b0;
    end else begin
      write_vertical <= vertical;
      write_first <= staged_first;
      write_second <= staged_second;
      write_line <= staged_line;
      write_line_turn <= staged_turn;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      store <= '{default: '{default: '0}};
      write_turn <= 1'b0;
    end else begin
      if (write_first)
        for (int i = 0; i < 4; i++)
          if (write_line_turn)
            store[FIRST_ROW[i]][write_line] <= write_vertical[i];
          else
            store[write_line][FIRST_ROW[i]] <= write_vertical[i];
      if (write_second)
        for (int i = 0; i < 4; i++)
          if (write_line_turn)
            store[SECOND_ROW[i]][write_line] <= write_vertical[i];
          else
            store[write_line][SECOND_ROW[i]] <= write_vertical[i];
      if (in_valid && in_tag.beat == 4'd15)
        write_turn <= !write_turn;
    end

  // READ CONTROL
  logic       drain_active;
  logic [3:0] drain_beat;
  logic [7:0] read_straight;  // one-hot line, store[i][line] read as word i
  logic [7:0] read_turned;    // one-hot line, store[line][i] read as word i
  pass_tag_t  drain_tag;
  logic       pass_written;

  assign pass_written = in_valid && in_tag.beat == 4'd15;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      drain_active <= 1'b0;
      drain_beat <= '0;
      read_straight <= '0;
      read_turned <= '0;
      drain_tag <= '0;
    end else if (pass_written) begin
      drain_active <= 1'b1;
      drain_beat <= '0;
      read_straight <= write_turn ? 8'd0 : 8'd1;
      read_turned <= write_turn ? 8'd1 : 8'd0;
      drain_tag <= in_tag;
    end else if (drain_active) begin
      drain_beat <= drain_beat + 4'd1;
      if (drain_beat == 4'd15)
        drain_active <= 1'b0;
      if (!drain_beat[0]) begin
        read_straight <= {read_straight[6:0], read_straight[7]};
        read_turned <= {read_turned[6:0], read_turned[7]};
      end
    end

  // ROW READ
  // The line is selected by registered one-hot vectors, so that the select of this wide read
  // comes straight from flops. The first read of a pass takes row 0 of column 7 straight from the
  // column pass, a cycle before it is written.
  logic signed [15:0] row_read [8];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      row_read[k] = '0;
      for (int y = 0; y < 8; y++)
        row_read[k] = row_read[k] | ({16{read_straight[y]}} & store[k][y])
                    | ({16{read_turned[y]}} & store[y][k]);
    end
    if (staged_first && staged_line == 3'd7)
      row_read[7] = vertical[0];
  end

  // ROW PASS
  // A row is transformed in two phases on one datapath, the even and odd sums of outputs 0, 1, 6
  // and 7 first and those of outputs 2 to 5 second, as in the column pass. The odd part takes its
  // terms from registers that are reloaded for the second phase, and the even part its inputs 2
  // and 6, inverted for the second phase, so that no phase select sits in either path. Constant
  // terms make up for the inversions. The sums are registered, and the output butterfly follows a cycle later, so a row
  // leaves two cycles after its read.
  logic signed [15:0] row_even [4];   // V0, V2, V4, V6
  logic signed [15:0] row_term [8];
  logic               row_valid;
  logic               row_half;
  pass_tag_t          row_tag;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      row_even <= '{default: '0};
      row_term <= '{default: '0};
      row_valid <= 1'b0;
      row_half <= 1'b0;
      row_tag <= '0;
    end else begin
      if (drain_active && !drain_beat[0]) begin
        for (int i = 0; i < 4; i++) begin
          row_even[i] <= row_read[2 * i];
          row_term[i] <= row_read[2 * i + 1];
          row_term[4 + i] <= row_read[2 * i + 1];
        end
      end else if (row_valid && !row_half) begin
        row_even[1] <= ~row_even[1];
        row_even[3] <= ~row_even[3];
        row_term <= '{~row_term[3], row_term[2], ~row_term[1], row_term[0],
                      row_term[7], ~row_term[6], row_term[5], ~row_term[4]};
      end
      row_valid <= drain_active;
      row_half <= drain_beat[0];
      row_tag <= drain_tag;
      row_tag.beat <= drain_beat;
    end

  logic signed [19:0] row_dc [2];
  logic signed [19:0] row_ac [2];
  logic signed [20:0] row_even_sum [2];
  logic signed [20:0] row_odd_sum [2];

  always_comb begin
    // even part: outputs 0 and 1, or 3 and 2, with the rounding term
    row_dc[0] = (row_even[0] <<< 3) + (row_even[2] <<< 3);
    row_dc[1] = (row_even[0] <<< 3) - (row_even[2] <<< 3);
    row_ac[0] = (row_even[1] <<< 3) + (row_even[1] <<< 1) + (row_even[3] <<< 2) + 128
              + (row_half ? 14 : 0);
    row_ac[1] = (row_even[1] <<< 2) - (row_even[3] <<< 3) - (row_even[3] <<< 1) + 128
              - (row_half ? 6 : 0);
    row_even_sum[0] = row_dc[0] + row_ac[0];
    row_even_sum[1] = row_dc[1] + row_ac[1];

    // odd part: outputs 0 and 1, or 3 and 2
    row_odd_sum[0] = (row_term[0] <<< 3) + (row_term[0] <<< 1) + (row_term[1] <<< 3) + row_term[1]
                   + (row_term[2] <<< 2) + (row_term[2] <<< 1) + (row_term[3] <<< 1)
                   + (row_half ? 16 : 0);
    row_odd_sum[1] = (row_term[4] <<< 3) + row_term[4] - (row_term[5] <<< 1) - (row_term[6] <<< 3)
                   - (row_term[6] <<< 1) - (row_term[7] <<< 2) - (row_term[7] <<< 1)
                   - (row_half ? 8 : 0);
  end

  logic signed [20:0] sum_even [2];
  logic signed [20:0] sum_odd [2];
  logic               sum_valid;
  logic               sum_half;
  pass_tag_t          sum_tag;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      sum_even <= '{default: '0};
      sum_odd <= '{default: '0};
      sum_valid <= 1'b0;
      sum_half <= 1'b0;
      sum_tag <= '0;
    end else begin
      sum_even <= row_even_sum;
      sum_odd <= row_odd_sum;
      sum_valid <= row_valid;
      sum_half <= row_half;
      sum_tag <= row_tag;
    end

  // OUTPUT BUTTERFLY
  // The first phase gives outputs 0, 7, 1 and 6, the second 3, 4, 2 and 5. Outputs 0 to 3 leave
  // after the second phase and outputs 4 to 7 in the cycle after, from the held outputs.
  logic signed [21:0] row_sum [4];
  logic signed [8:0]  residual [4];
  logic signed [8:0]  held [8];
  logic               late_valid;
  logic               late_half;
  pass_tag_t          late_tag;

  always_comb begin
    row_sum[0] = sum_even[0] + sum_odd[0];
    row_sum[1] = sum_even[0] - sum_odd[0];
    row_sum[2] = sum_even[1] + sum_odd[1];
    row_sum[3] = sum_even[1] - sum_odd[1];

    for (int i = 0; i < 4; i++)
      if (row_sum[i][21:16] != {6{row_sum[i][16]}})
        residual[i] = row_sum[i][21] ? -9'sd256 : 9'sd255;
      else
        residual[i] = row_sum[i][16:8];
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      held <= '{default: '0};
      late_valid <= 1'b0;
      late_half <= 1'b0;
      late_tag <= '0;
      out_valid <= 1'b0;
      out_data <= '{default: '0};
      out_tag <= '0;
    end else begin
      if (!sum_half) begin
        held[0] <= residual[0];
        held[7] <= residual[1];
        held[1] <= residual[2];
        held[6] <= residual[3];
      end else begin
        held[4] <= residual[1];
        held[5] <= residual[3];
      end
      late_valid <= sum_valid;
      late_half <= sum_half;
      late_tag <= sum_tag;

      out_valid <= late_valid;
      out_tag <= late_tag;
      if (!late_half)
        out_data <= '{held[0], held[1], residual[2], residual[0]};
      else
        out_data <= '{held[4], held[5], held[6], held[7]};
    end

endmodule
