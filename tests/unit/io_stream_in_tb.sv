// Testbench of the stream input: framing, discard rules, banks, slots and core resets.
module io_stream_in_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import imd_pkg::*;

  // CLOCK AND RESET
  localparam int PERIOD = 7407;
  int unsigned seed = 1;
  int unsigned read_percent = 40;

  logic clk = 1'b0;
  logic port_rst_n = 1'b1;
  logic rst_n;

  always #(PERIOD / 2) clk = !clk;

  imd_reset_sync u_reset (
    .clk       (clk),
    .rst_n_in  (port_rst_n),
    .scan_mode (1'b0),
    .rst_n_out (rst_n)
  );

  // DEVICE
  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tready;
  logic        src_read;
  logic [7:0]  src_address;
  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [63:0] ram_write_data;
  logic [63:0] ram_read_data;
  logic [1:0]  slot_full;
  logic [15:0] slot_index [2];
  logic [1:0]  slot_bank;
  logic [1:0]  slot_band_first;
  logic [1:0]  slot_band_last;
  logic [1:0]  slot_error;
  logic        slot_release;
  logic        slot_release_slot;
  config_t     bank_config [2];
  logic [7:0]  weights [2][64];
  logic        pair_done;
  logic        pair_done_bank;

  imd_stream_in dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tready     (s_axis_tready),
    .src_read          (src_read),
    .src_address       (src_address),
    .ram_enable        (ram_enable),
    .ram_write         (ram_write),
    .ram_address       (ram_address),
    .ram_write_data    (ram_write_data),
    .slot_full         (slot_full),
    .slot_index        (slot_index),
    .slot_bank         (slot_bank),
    .slot_band_first   (slot_band_first),
    .slot_band_last    (slot_band_last),
    .slot_error        (slot_error),
    .slot_release      (slot_release),
    .slot_release_slot (slot_release_slot),
    .bank_config       (bank_config),
    .weights           (weights),
    .pair_done         (pair_done),
    .pair_done_bank    (pair_done_bank)
  );

  imd_sram_256x64 u_input_ram (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // REFERENCE OF THE FRAMING RULES
  typedef struct {
    int          index;
    bit          bank;
    bit          first;
    bit          last;
    bit          error;
    config_t     settings;
    logic [7:0]  weight [64];
    logic [63:0] beat [96];
  } source_t;

  source_t expected [$];
  bit      model_drain;
  bit      model_header;
  bit      model_source;
  int      model_count;
  bit      model_loaded;
  bit      model_current;
  bit      model_zero;
  int      model_last;
  int      model_band_last;
  bit      model_error;
  config_t model_bank [2];
  logic [7:0] model_weight [2][64];
  int      model_bank_count [2];
  config_t staged;
  source_t building;
  int      taken_beats = 0;
  int      dropped_packets = 0;
  int      accepted_packets = 0;

  task automatic model_reset();
    model_drain = 1'b1;
    model_header = 1'b0;
    model_source = 1'b0;
    model_count = 0;
    model_loaded = 1'b0;
    model_current = 1'b1;
    model_zero = 1'b1;
    model_last = 0;
    model_band_last = 0;
    model_error = 1'b0;
    expected.delete();
  endtask

  task automatic model_drop(bit source);
    if ($test$plusargs("trace")) begin
      $display("%0t model drop source %b count %0d", $time, source, model_count);
    end
    model_error = 1'b1;
    dropped_packets++;
    if (source) begin
      model_zero = 1'b1;
    end
  endtask

  task automatic model_beat(logic [63:0] data, logic last);
    int kind;
    int index;
    taken_beats++;
    if ($test$plusargs("trace") && (model_drain || model_header)) begin
      $display("%0t model beat %h last %b drain %b header %b loaded %b zero %b", $time, data, last, model_drain, model_header, model_loaded, model_zero);
    end
    if (model_drain) begin
      model_drain = !last;
      model_header = last;
    end else if (model_header) begin
      kind = int'(data[3:0]);
      index = int'(data[23:8]);
      model_count = 1;
      model_header = last;
      case (kind)
        0: begin
          if (!last) begin
            model_drop(1'b0);
            model_drain = 1'b1;
          end
        end
        1: begin
          if (last) begin
            model_drop(1'b0);
          end else begin
            model_source = 1'b0;
            staged.qp = data[13:8];
            staged.lambda = data[31:16];
            staged.width = data[39:32];
            staged.height = data[47:40];
          end
        end
        2: begin
          if (last) begin
            model_drop(1'b1);
          end else if (!model_loaded || (model_zero && (index != 0)) || (!model_zero && (index != 0) && (index != model_last + 1))) begin
            model_drop(1'b1);
            model_drain = 1'b1;
          end else begin
            model_source = 1'b1;
            building.index = index;
            building.bank = model_current;
            building.settings = model_bank[model_current];
            building.weight = model_weight[model_current];
            if (index == 0) begin
              model_band_last = model_bank_count[model_current] - 1;
              model_zero = 1'b0;
            end
          end
        end
        default: begin
          model_drop(1'b0);
          model_drain = !last;
        end
      endcase
    end else if (!model_source) begin
      for (int b = 0; b < 8; b++) begin
        model_weight[!model_current][8 * (model_count - 1) + b] = data[8 * b +: 8];
      end
      if (last && (model_count == 8)) begin
        model_current = !model_current;
        model_bank[model_current] = staged;
        model_bank_count[model_current] = (int'(staged.width) * int'(staged.height)) % 65536;
        model_loaded = 1'b1;
        model_header = 1'b1;
      end else if (last) begin
        model_drop(1'b0);
        model_header = 1'b1;
      end else if (model_count == 8) begin
        model_drop(1'b0);
        model_drain = 1'b1;
      end
      model_count++;
    end else begin
      building.beat[model_count - 1] = data;
      if (last && (model_count == 96)) begin
        building.first = building.index == 0;
        building.last = building.index == (model_band_last % 65536);
        building.error = model_error;
        model_error = 1'b0;
        model_last = building.index;
        model_header = 1'b1;
        expected.push_back(building);
        accepted_packets++;
      end else if (last) begin
        model_drop(1'b1);
        model_header = 1'b1;
      end else if (model_count == 96) begin
        model_drop(1'b1);
        model_drain = 1'b1;
      end
      model_count++;
    end
  endtask

  always @(negedge rst_n) begin
    model_reset();
  end

  always @(posedge clk) begin
    if (started && rst_n && s_axis_tvalid && s_axis_tready) begin
      model_beat(s_axis_tdata, s_axis_tlast);
      beat_taken = 1'b1;
    end
  end

  // SCHEDULER STAND-IN
  // Takes the slots in order, reads every word back, releases the slot and later reports the pair done.
  bit          consume_slot = 1'b0;
  int          read_count = 0;
  int          check_count = 0;
  bit          reading = 1'b0;
  source_t     current;
  bit [3:0]    read_pipe = '0;
  int          read_word [4];
  int          done_delay [$];
  bit          done_bank [$];
  int          pair_hold = 0;
  int          pairs_checked = 0;

  // Nothing is judged before the first reset, because the start state is random.
  bit started = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n || !started) begin
      consume_slot <= 1'b0;
      reading <= 1'b0;
      read_count <= 0;
      check_count <= 0;
      read_pipe <= '0;
      src_read <= 1'b0;
      src_address <= '0;
      slot_release <= 1'b0;
      slot_release_slot <= 1'b0;
      pair_done <= 1'b0;
      pair_done_bank <= 1'b0;
      done_delay.delete();
      done_bank.delete();
    end else begin
      slot_release <= 1'b0;
      pair_done <= 1'b0;
      src_read <= 1'b0;
      read_pipe <= {read_pipe[2:0], 1'b0};
      for (int stage = 3; stage > 0; stage--) begin
        read_word[stage] <= read_word[stage - 1];
      end

      // Slot header fields and bank contents
      if (!reading && slot_full[consume_slot]) begin
        if (expected.size() == 0) begin
          fail("slot full with no packet expected");
        end else begin
          current = expected.pop_front();
          if ((slot_index[consume_slot] != 16'(current.index)) || (slot_bank[consume_slot] != current.bank) ||
              (slot_band_first[consume_slot] != current.first) || (slot_band_last[consume_slot] != current.last) ||
              (slot_error[consume_slot] != current.error)) begin
            fail($sformatf("slot %0d fields: index %0d/%0d bank %b/%b first %b/%b last %b/%b error %b/%b", consume_slot,
                           slot_index[consume_slot], current.index, slot_bank[consume_slot], current.bank,
                           slot_band_first[consume_slot], current.first, slot_band_last[consume_slot], current.last,
                           slot_error[consume_slot], current.error));
          end
          if ((bank_config[current.bank] != current.settings) || (weights[current.bank] != current.weight)) begin
            fail($sformatf("bank %0d contents differ for index %0d", current.bank, current.index));
          end
        end
        reading <= 1'b1;
        read_count <= 0;
        check_count <= 0;
      end

      // Source read-back through the RAM port
      if (reading && (read_count < 96) && ($urandom_range(0, 99) < 50)) begin
        src_read <= 1'b1;
        src_address <= {consume_slot, 7'(read_count)};
        read_pipe[0] <= 1'b1;
        read_word[0] <= read_count;
        read_count <= read_count + 1;
      end else if ($urandom_range(0, 99) < read_percent) begin
        src_read <= 1'b1;
        src_address <= 8'($urandom_range(0, 255));
      end
      if (read_pipe[3]) begin
        if (ram_read_data != current.beat[read_word[3]]) begin
          fail($sformatf("index %0d word %0d read %h expected %h", current.index, read_word[3], ram_read_data, current.beat[read_word[3]]));
        end
        check_count <= check_count + 1;
      end
      if (reading && (check_count == 96)) begin
        reading <= 1'b0;
        slot_release <= 1'b1;
        slot_release_slot <= consume_slot;
        consume_slot <= !consume_slot;
        done_delay.push_back($urandom_range(0, pair_hold));
        done_bank.push_back(current.bank);
        pairs_checked++;
      end

      // Pairs finish in order after their own delay
      if (done_delay.size() > 0) begin
        if (done_delay[0] == 0) begin
          pair_done <= 1'b1;
          pair_done_bank <= done_bank[0];
          void'(done_delay.pop_front());
          void'(done_bank.pop_front());
        end else begin
          done_delay[0] = done_delay[0] - 1;
        end
      end
    end
  end

  // A bank in use never changes
  always @(posedge clk) begin
    if (started && rst_n && reading && ((bank_config[current.bank] != current.settings) || (weights[current.bank] != current.weight))) begin
      fail($sformatf("bank %0d changed while index %0d was in flight", current.bank, current.index));
    end
  end

  // FETCH UNIT STAND-IN
  int unsigned valid_percent = 90;
  int          next_index = 0;
  int          band_size = 6;

  // Beats change on the falling edge, and the model flags the rising edge that takes one.
  bit beat_taken = 1'b0;

  task automatic send_beat(logic [63:0] data, logic last);
    @(negedge clk);
    while ($urandom_range(0, 99) >= valid_percent) begin
      @(negedge clk);
    end
    s_axis_tdata = data;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    beat_taken = 1'b0;
    do begin
      @(negedge clk);
    end while (!beat_taken);
    s_axis_tvalid = 1'b0;
  endtask

  task automatic send_packet(logic [63:0] header, int length);
    send_beat(header, length == 1);
    for (int beat = 1; beat < length; beat++) begin
      send_beat({$urandom(), $urandom()}, beat == length - 1);
    end
  endtask

  task automatic send_config(int width, int height, int length = 9);
    logic [63:0] header;
    header = {16'd0, 8'(height), 8'(width), 16'($urandom()), 2'd0, 6'($urandom_range(0, 63)), 4'd0, 4'd1};
    band_size = width * height;
    send_packet(header, length);
  endtask

  task automatic send_source(int index, int length = 97);
    send_packet({40'd0, 16'(index), 4'd0, 4'd2}, length);
  endtask

  task automatic send_band(int count);
    for (int mb = 0; mb < count; mb++) begin
      send_source(next_index);
      next_index = (next_index + 1) % band_size;
    end
  endtask

  task automatic core_reset(int edges);
    #($urandom_range(1, PERIOD - 1));
    port_rst_n = 1'b0;
    started = 1'b1;
    repeat (edges) @(posedge clk);
    #($urandom_range(1, PERIOD / 2));
    port_rst_n = 1'b1;
  endtask

  task automatic settle();
    int guard = 0;
    repeat (20) @(posedge clk);
    while (((expected.size() != 0) || reading || slot_full != 2'b00 || (done_delay.size() != 0)) && (guard < 100000)) begin
      @(posedge clk);
      guard++;
    end
    if (guard >= 100000) begin
      fail("slots never drained");
    end
  endtask

  // TREADY AROUND RESET
  // Counts the edges from the release of the port reset to the first edge with s_axis_tready high.
  int ready_edges = -1;

  always @(posedge port_rst_n) begin
    int edges;
    edges = 0;
    while (!s_axis_tready && port_rst_n && (edges < 10)) begin
      @(posedge clk);
      edges++;
      @(negedge clk);
    end
    if (port_rst_n) begin
      if ((ready_edges >= 0) && (ready_edges != edges)) begin
        fail($sformatf("s_axis_tready rose after %0d edges, before after %0d", edges, ready_edges));
      end
      ready_edges = edges;
    end
  end

  int stall_run = 0;
  int config_wait = 0;

  always @(posedge clk) begin
    stall_run = (rst_n && s_axis_tvalid && !s_axis_tready) ? stall_run + 1 : 0;
    if (dut.in_config && !dut.bank_free && (stall_run > config_wait)) begin
      config_wait = stall_run;
    end
    if (!port_rst_n && s_axis_tready) begin
      fail("s_axis_tready high in reset");
    end
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("read=%d", read_percent));
    void'($urandom(seed));
    $display("seed %0d, read %0d%%", seed, read_percent);

    // Power-up reset, then the band opener
    repeat (3) @(posedge clk);
    core_reset(3);
    repeat (2) @(posedge clk);
    send_packet(64'd0, 1);
    send_config(3, 2);
    send_band(8);
    settle();
    $display("band: %0d accepted, %0d dropped", accepted_packets, dropped_packets);

    // Framing errors
    send_packet(64'h0, 2);
    send_packet(64'h3, 1);
    send_packet(64'hf, 5);
    send_config(3, 2, 5);
    send_config(3, 2, 12);
    send_source(next_index, 40);
    send_source(next_index, 99);
    send_source(1);
    send_source(0);
    next_index = 1;
    send_source(3);
    send_source(next_index);
    send_source(0);
    next_index = 1;
    send_band(3);
    settle();
    $display("framing: %0d accepted, %0d dropped", accepted_packets, dropped_packets);

    // Source before any configuration, and reset mid-packet
    fork
      send_source(0);
      begin
        repeat (30) @(posedge clk);
        core_reset(3);
      end
    join
    send_source(0);
    send_config(2, 2);
    next_index = 0;
    send_band(5);
    settle();
    $display("reset: %0d accepted, %0d dropped", accepted_packets, dropped_packets);

    // A tlast beat waiting through a reset is taken in the first cycle after it and ends the drop
    for (int trial = 0; trial < 4; trial++) begin
      int count_before;
      @(negedge clk);
      s_axis_tdata = {$urandom(), $urandom()};
      s_axis_tlast = 1'b1;
      s_axis_tvalid = 1'b1;
      beat_taken = 1'b0;
      core_reset(3 + trial);
      count_before = taken_beats;
      while (!s_axis_tready) begin
        @(negedge clk);
      end
      @(negedge clk);
      s_axis_tvalid = 1'b0;
      if (!beat_taken || (taken_beats != count_before + 1)) begin
        fail("beat waiting through the reset not taken in the first cycle");
      end
      send_config(2, 2);
      next_index = 0;
      send_band(2);
      settle();
    end
    $display("first cycle: %0d accepted, %0d dropped", accepted_packets, dropped_packets);

    // Third configuration waits for the older bank
    pair_hold = 400;
    send_config(4, 2);
    next_index = 0;
    send_band(2);
    send_config(2, 4);
    next_index = 0;
    send_band(2);
    send_config(1, 2);
    next_index = 0;
    send_band(3);
    send_config(3, 2);
    send_config(5, 4);
    next_index = 0;
    send_band(2);
    settle();
    pair_hold = 30;
    $display("banks: %0d accepted, %0d dropped, longest wait for a bank %0d cycles", accepted_packets, dropped_packets, config_wait);
    if (config_wait < 50) begin
      fail("no configuration packet waited for its bank");
    end

    // Random traffic with core resets at random beats
    for (int trial = 0; trial < 30; trial++) begin
      valid_percent = $urandom_range(40, 100);
      fork
        begin
          send_config($urandom_range(1, 4), 2 * $urandom_range(1, 2));
          next_index = 0;
          for (int packet = 0; packet < 6; packet++) begin
            case ($urandom_range(0, 9))
              0: send_packet(64'h0, 1);
              1: send_source(next_index, $urandom_range(2, 120));
              2: send_source($urandom_range(0, 8));
              3: send_config($urandom_range(1, 4), 2);
              default: send_band(1);
            endcase
          end
        end
        begin
          if ((trial % 3) == 0) begin
            repeat ($urandom_range(1, 500)) @(posedge clk);
            core_reset($urandom_range(3, 6));
          end
        end
      join
      // The fetch unit ends a packet cut by the reset, with tlast in the first cycle after it where the beat lands there
      send_packet(64'h0, 1);
      settle();
    end
    $display("random: %0d accepted, %0d dropped, %0d beats, %0d pairs checked", accepted_packets, dropped_packets, taken_beats, pairs_checked);
    $display("s_axis_tready rises %0d edges after the reset port", ready_edges);

    if (errors == 0) begin
      $display("IO STREAM_IN PASS");
    end else begin
      $display("IO STREAM_IN FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(64'd2000000000);
    $display("IO STREAM_IN FAIL (watchdog)");
    $finish;
  end

endmodule
