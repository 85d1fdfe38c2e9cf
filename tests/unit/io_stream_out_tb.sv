// Testbench of the result FIFO: traffic, back pressure and resets of either clock domain.
module io_stream_out_tb;

  timeunit 1ps;
  timeprecision 1ps;

  // CLOCKS AND RESETS
  int unsigned core_ps = 7407;
  int unsigned fabric_ps = 10000;
  int unsigned seed = 1;
  int unsigned ready_percent = 70;
  longint debug_from = 0;
  longint debug_to = 0;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_port_rst_n = 1'b1;
  logic fabric_port_rst_n = 1'b1;
  logic core_rst_n;
  logic fabric_rst_n;
  logic gate_enable;
  logic core_gated_clk;

  always #(core_ps / 2) core_clk = !core_clk;
  always #(fabric_ps / 2) fabric_clk = !fabric_clk;

  imd_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_port_rst_n),
    .scan_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  imd_reset_sync u_fabric_reset (
    .clk       (fabric_clk),
    .rst_n_in  (fabric_port_rst_n),
    .scan_mode (1'b0),
    .rst_n_out (fabric_rst_n)
  );

  // The gate follows the busy output one cycle late, as the scheduler drives it.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      gate_enable <= 1'b0;
    end else begin
      gate_enable <= output_busy;
    end
  end

  imd_clock_gate u_gate (
    .clk         (core_clk),
    .enable      (gate_enable),
    .test_enable (1'b0),
    .gated_clk   (core_gated_clk)
  );

  // DEVICE
  logic        result_valid;
  logic [63:0] result_data;
  logic        result_last;
  logic        result_header;
  logic [3:0]  result_free;
  logic        result_flush;
  logic        store_busy;
  logic        output_busy;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tuser;
  logic        m_axis_tready;

  imd_stream_out dut (
    .core_clk       (core_clk),
    .core_gated_clk (core_gated_clk),
    .core_rst_n     (core_rst_n),
    .fabric_clk     (fabric_clk),
    .fabric_rst_n   (fabric_rst_n),
    .result_valid   (result_valid),
    .result_data    (result_data),
    .result_last    (result_last),
    .result_header  (result_header),
    .result_free    (result_free),
    .result_flush   (result_flush),
    .store_busy     (store_busy),
    .output_busy    (output_busy),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tready  (m_axis_tready)
  );

  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // RESULT STORE STAND-IN
  // Issues packet words through a three-stage pipeline with the same credit rule as the result store.
  int quota = 0;
  int next_id = 0;
  int packet_id = 0;
  int packet_length = 0;
  int word = 0;
  bit active = 1'b0;
  bit issued_all = 1'b0;
  bit [2:0] stage_valid = '0;
  int stage_word [3];
  int stage_id [3];
  int stage_length [3];
  int inflight;
  bit first_word_written = 1'b0;

  function automatic int pick_length();
    case ($urandom_range(0, 4))
      0: return 1;
      1: return 2;
      2: return 25;
      3: return 49;
      default: return $urandom_range(1, 12);
    endcase
  endfunction

  assign inflight = int'(stage_valid[0]) + int'(stage_valid[1]) + int'(stage_valid[2]);
  assign store_busy = (quota > 0) || active || (stage_valid != '0);
  assign result_valid = stage_valid[2] && !result_flush;
  assign result_header = stage_word[2] == 0;
  assign result_last = stage_word[2] == stage_length[2] - 1;
  assign result_data = (stage_word[2] == 0) ? {28'(stage_length[2]), 16'(stage_id[2]), 8'h00, 4'd1, 8'h00}
                                            : {24'(stage_id[2]), 8'hb5, 16'(stage_word[2]), 16'(stage_length[2])};

  always @(posedge core_gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      active <= 1'b0;
      word <= 0;
      issued_all <= 1'b0;
      stage_valid <= '0;
    end else begin
      if (result_valid && result_header) begin
        first_word_written <= 1'b1;
      end
      if (!active && (quota > 0)) begin
        active <= 1'b1;
        packet_id <= next_id;
        packet_length <= pick_length();
        next_id <= next_id + 1;
        word <= 0;
        issued_all <= 1'b0;
      end
      stage_valid <= {stage_valid[1:0], 1'b0};
      stage_word[1] <= stage_word[0];
      stage_word[2] <= stage_word[1];
      stage_id[1] <= stage_id[0];
      stage_id[2] <= stage_id[1];
      stage_length[1] <= stage_length[0];
      stage_length[2] <= stage_length[1];
      if (result_flush) begin
        word <= 0;
        issued_all <= 1'b0;
        stage_valid <= '0;
      end else begin
        if (active && !issued_all && (int'(result_free) > inflight) && ($urandom_range(0, 99) < 85)) begin
          stage_valid[0] <= 1'b1;
          stage_word[0] <= word;
          stage_id[0] <= packet_id;
          stage_length[0] <= packet_length;
          word <= word + 1;
          issued_all <= word == packet_length - 1;
        end
        if (result_valid && result_last) begin
          active <= 1'b0;
          quota <= quota - 1;
        end
      end
    end
  end

  always @(posedge core_clk) begin
    if (($time > debug_from) && ($time < debug_to)) begin
      $display("%0t core req %b rel %b ack %b fabreq %b restart %b ww %b wb %0d gate %b quota %0d active %b id %0d len %0d word %0d st %b free %0d rst %b", $time, dut.core_request, dut.core_release, dut.core_ack, dut.fabric_request_core, dut.restart_pending, dut.word_write, dut.write_binary, gate_enable, quota, active, packet_id, packet_length, word, stage_valid, result_free, core_rst_n);
    end
  end

  // SYNCHRONIZER RESOLUTION
  // A first stage whose input changed since the last edge keeps, on some edges, the bit the input had before its latest change, as a metastable flop that resolves late would.
  // Only the latest change can be in flight at the edge, so a pointer that moved twice since the last edge reads as one of its last two values.
  int unsigned late_percent = 25;
  logic [5:0] fabric_inputs_last = '0;
  logic [5:0] core_inputs_last = '0;
  logic [3:0] write_gray_now = '0;
  logic [3:0] write_gray_before = '0;
  logic [3:0] read_gray_now = '0;
  logic [3:0] read_gray_before = '0;

  always @(dut.write_gray) begin
    write_gray_before = write_gray_now;
    write_gray_now = dut.write_gray;
  end

  always @(dut.read_gray) begin
    read_gray_before = read_gray_now;
    read_gray_now = dut.read_gray;
  end

  always @(posedge fabric_clk) begin
    logic [5:0] inputs;
    logic [5:0] inputs_before;
    logic [5:0] stage_after;
    inputs = {dut.u_core_ack_sync.d, dut.u_core_request_sync.d, dut.u_write_pointer_sync.d};
    inputs_before = {!dut.u_core_ack_sync.d, !dut.u_core_request_sync.d, write_gray_before};
    #1;
    stage_after = {dut.u_core_ack_sync.sync_stage1, dut.u_core_request_sync.sync_stage1, dut.u_write_pointer_sync.sync_stage1};
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      if (fabric_rst_n && (inputs[bit_index] != fabric_inputs_last[bit_index]) && ($urandom_range(0, 99) < late_percent)) begin
        stage_after[bit_index] = inputs_before[bit_index];
      end
    end
    dut.u_write_pointer_sync.sync_stage1 = stage_after[3:0];
    dut.u_core_request_sync.sync_stage1 = stage_after[4];
    dut.u_core_ack_sync.sync_stage1 = stage_after[5];
    fabric_inputs_last = inputs;
  end

  always @(posedge core_clk) begin
    logic [5:0] inputs;
    logic [5:0] inputs_before;
    logic [5:0] stage_after;
    inputs = {dut.u_fabric_ack_sync.d, dut.u_fabric_request_sync.d, dut.u_read_pointer_sync.d};
    inputs_before = {!dut.u_fabric_ack_sync.d, !dut.u_fabric_request_sync.d, read_gray_before};
    #1;
    stage_after = {dut.u_fabric_ack_sync.sync_stage1, dut.u_fabric_request_sync.sync_stage1, dut.u_read_pointer_sync.sync_stage1};
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      if (core_rst_n && (inputs[bit_index] != core_inputs_last[bit_index]) && ($urandom_range(0, 99) < late_percent)) begin
        stage_after[bit_index] = inputs_before[bit_index];
      end
    end
    dut.u_read_pointer_sync.sync_stage1 = stage_after[3:0];
    dut.u_fabric_request_sync.sync_stage1 = stage_after[4];
    dut.u_fabric_ack_sync.sync_stage1 = stage_after[5];
    core_inputs_last = inputs;
  end

  // BACK PRESSURE
  always @(posedge fabric_clk) begin
    m_axis_tready <= $urandom_range(0, 99) < ready_percent;
  end

  // OUTPUT CHECKER
  bit in_packet = 1'b0;
  int expect_word = 0;
  int current_id = 0;
  int current_length = 0;
  int last_sequence = -1;
  bit sequence_zero = 1'b0;
  int last_complete = -1;
  bit gap_allowed = 1'b1;
  bit fabric_restart_due = 1'b1;
  bit core_restart_due = 1'b1;
  longint core_reset_time = 0;
  int fabric_edges_after_core_reset = 0;
  bit load_slot_free = 1'b0;
  int delivered = 0;
  bit started = 1'b0;
  bit held_valid = 1'b0;
  bit fabric_reset_before = 1'b0;
  logic [65:0] held_beat;

  int restarts_lost = 0;
  int sequence_offset = 0;
  bit offset_valid = 1'b0;

  // A fabric reset takes a core restart packet still in the FIFO or the output registers with it.
  always @(negedge fabric_port_rst_n) begin
    if (($time > debug_from) && ($time < debug_to)) begin
      $display("%0t fabric reset", $time);
    end
    if (core_restart_due && !dut.restart_pending) begin
      core_restart_due = 1'b0;
      offset_valid = 1'b0;
      restarts_lost++;
    end
    sequence_zero = 1'b0;
    in_packet <= 1'b0;
    fabric_restart_due <= 1'b1;
    gap_allowed <= 1'b1;
  end

  always @(negedge core_port_rst_n) begin
    if (($time > debug_from) && ($time < debug_to)) begin
      $display("%0t core reset", $time);
    end
    core_restart_due <= 1'b1;
    offset_valid <= 1'b0;
    gap_allowed <= 1'b1;
    core_reset_time = $time;
    fabric_edges_after_core_reset = 0;
  end

  always @(posedge fabric_clk) begin
    if (!fabric_port_rst_n && fabric_reset_before && m_axis_tvalid) begin
      fail("m_axis_tvalid high in fabric reset");
    end
    fabric_reset_before <= !fabric_port_rst_n;
    if (started && held_valid && fabric_rst_n && (!m_axis_tvalid || ({m_axis_tuser, m_axis_tlast, m_axis_tdata} != held_beat))) begin
      fail("beat changed while stalled");
    end
    held_valid <= fabric_rst_n && m_axis_tvalid && !m_axis_tready;
    held_beat <= {m_axis_tuser, m_axis_tlast, m_axis_tdata};

    // Beats loaded after a core reset
    // Old words can still be loaded at the first three edges after the assertion, until the request has
    // crossed a synchronizer whose first stage resolved late. From the fourth edge until the restart
    // packet only the abort and restart beats may be loaded. The beat seen now was loaded at the edge
    // before, so it is checked against the count before this edge is added.
    if (started && fabric_rst_n && m_axis_tvalid && load_slot_free && core_restart_due && (fabric_edges_after_core_reset > 3)
        && !(m_axis_tuser && m_axis_tlast && ((m_axis_tdata == 64'hf00) || (m_axis_tdata == 64'h400) || (fabric_restart_due && (m_axis_tdata == 64'h500))))) begin
      fail($sformatf("beat %h loaded at fabric edge %0d after a core reset, before its restart packet", m_axis_tdata, fabric_edges_after_core_reset));
    end
    load_slot_free <= !m_axis_tvalid || m_axis_tready;
    if ($time > core_reset_time) begin
      fabric_edges_after_core_reset++;
    end

    if (started && fabric_rst_n && m_axis_tvalid && m_axis_tready) begin
      check_beat(m_axis_tdata, m_axis_tlast, m_axis_tuser);
    end
  end

  task automatic check_beat(logic [63:0] data, logic last, logic user);
    int sequence_number;
    if (($time > debug_from) && ($time < debug_to)) begin
      $display("%0t beat %h last %b user %b", $time, data, last, user);
    end
    if (fabric_restart_due) begin
      if (!(user && last && (data == 64'h500))) begin
        fail($sformatf("expected fabric restart, got %h last %b user %b", data, last, user));
      end
      fabric_restart_due = 1'b0;
      in_packet = 1'b0;
    end else if (user) begin
      if (!last) begin
        fail("tuser without tlast");
      end
      if (data == 64'hf00) begin
        if (!in_packet || !core_restart_due) begin
          fail("abort without an open packet or a core reset");
        end
        in_packet = 1'b0;
      end else if (data == 64'h400) begin
        if (!core_restart_due || in_packet) begin
          fail("core restart unexpected or inside a packet");
        end
        core_restart_due = 1'b0;
        sequence_zero = 1'b1;
        offset_valid = 1'b0;
      end else begin
        fail($sformatf("unknown marked beat %h", data));
      end
    end else if (!in_packet) begin
      sequence_number = int'(data[7:0]);
      if (data[11:8] != 4'd1) begin
        fail($sformatf("header type wrong: %h", data));
      end
      if (sequence_zero) begin
        if (sequence_number != 0) begin
          fail($sformatf("sequence %0d after core restart", sequence_number));
        end
      end else if ((last_sequence >= 0) && !gap_allowed && (sequence_number != ((last_sequence + 1) % 256))) begin
        fail($sformatf("sequence %0d after %0d", sequence_number, last_sequence));
      end
      sequence_zero = 1'b0;
      last_sequence = sequence_number;
      current_id = int'(data[35:20]);
      current_length = int'(data[63:36]);
      // Within one core reset the number tracks the packet, also for a packet sent again after a fabric reset.
      if (!offset_valid) begin
        sequence_offset = (current_id - sequence_number) & 255;
        offset_valid = 1'b1;
      end else if (((current_id - sequence_number) & 255) != sequence_offset) begin
        fail($sformatf("packet %0d carries sequence %0d", current_id, sequence_number));
      end
      if (current_id <= last_complete) begin
        fail($sformatf("packet %0d repeated after %0d", current_id, last_complete));
      end else if (!gap_allowed && (current_id != last_complete + 1)) begin
        fail($sformatf("packet %0d follows %0d", current_id, last_complete));
      end
      in_packet = 1'b1;
      expect_word = 1;
      if (last != (current_length == 1)) begin
        fail("tlast wrong on header");
      end
      if (last) begin
        complete_packet();
      end
    end else begin
      if (data != {24'(current_id), 8'hb5, 16'(expect_word), 16'(current_length)}) begin
        fail($sformatf("packet %0d word %0d wrong: %h", current_id, expect_word, data));
      end
      if (last != (expect_word == current_length - 1)) begin
        fail($sformatf("tlast wrong in packet %0d word %0d", current_id, expect_word));
      end
      expect_word++;
      if (last) begin
        complete_packet();
      end
    end
  endtask

  task automatic complete_packet();
    last_complete = current_id;
    in_packet = 1'b0;
    gap_allowed = core_restart_due || fabric_restart_due;
    delivered++;
  endtask

  // FIFO WINDOW CHECK
  // Samples are taken as each clock edge or reset assertion arrives, before it acts, so that
  // consecutive samples are the settled states on either side of every change.
  bit window_armed = 1'b0;
  bit [7:0] window_readable = '0;
  logic [65:0] window_word [8];

  function automatic logic [3:0] gray_to_binary(logic [3:0] gray);
    return gray ^ (gray >> 1) ^ (gray >> 2) ^ (gray >> 3);
  endfunction

  always @(posedge core_clk or posedge fabric_clk or negedge core_rst_n or negedge fabric_rst_n) begin
    logic [3:0] read_pointer;
    logic [3:0] write_pointer;
    logic [3:0] span;
    logic [2:0] offset;
    logic [65:0] stored;
    bit readable;
    read_pointer = dut.read_binary;
    write_pointer = gray_to_binary(dut.write_gray_fabric);
    span = write_pointer - read_pointer;

    // A span over the depth only appears while a flush moves the pointers, and then every entry counts.
    // The read side's own flush is left out, because it reads nothing then and its cleared read pointer
    // meets a write pointer that the core side has not cleared yet.
    for (int entry = 0; entry < 8; entry++) begin
      stored = {dut.memory_user[entry], dut.memory_last[entry], dut.memory_data[entry]};
      offset = 3'(entry) - read_pointer[2:0];
      readable = !dut.fabric_request && ((span >= 4'd8) || ({1'b0, offset} < span));
      if (window_armed && readable && window_readable[entry] && (stored != window_word[entry])) begin
        fail($sformatf("FIFO entry %0d changed from %h to %h while readable (read pointer %0d, write pointer %0d)",
                       entry, window_word[entry], stored, read_pointer, write_pointer));
      end
      window_word[entry] = stored;
      window_readable[entry] = readable;
    end

    // Pointers are random until the first fabric reset.
    if (started && !fabric_rst_n) begin
      window_armed = 1'b1;
    end
  end

  // STIMULUS
  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_fabric(int cycles);
    repeat (cycles) @(posedge fabric_clk);
  endtask

  // Each reset is asserted off the clock edges and held for exactly the minimum number of its own rising edges.
  task automatic pulse_core(int edges);
    #($urandom_range(1, core_ps - 1));
    core_port_rst_n = 1'b0;
    repeat (edges) @(posedge core_clk);
    #($urandom_range(1, core_ps / 2));
    core_port_rst_n = 1'b1;
  endtask

  task automatic pulse_fabric(int edges);
    #($urandom_range(1, fabric_ps - 1));
    fabric_port_rst_n = 1'b0;
    repeat (edges) @(posedge fabric_clk);
    #($urandom_range(1, fabric_ps / 2));
    fabric_port_rst_n = 1'b1;
  endtask

  task automatic pulse_both(int core_edges, int fabric_edges);
    fork
      pulse_core(core_edges);
      pulse_fabric(fabric_edges);
    join
  endtask

  task automatic drain(string phase);
    int guard = 0;
    while (((quota > 0) || output_busy || m_axis_tvalid || core_restart_due || fabric_restart_due || in_packet) && (guard < 200000)) begin
      @(posedge core_clk);
      guard++;
    end
    if (guard >= 200000) begin
      fail($sformatf("%s did not drain: quota %0d busy %b restarts %b %b", phase, quota, output_busy, core_restart_due, fabric_restart_due));
    end
    if (last_complete != next_id - 1) begin
      fail($sformatf("%s ended at packet %0d of %0d", phase, last_complete, next_id - 1));
    end
  endtask

  task automatic wait_first_word();
    int guard = 0;
    first_word_written = 1'b0;
    while (!first_word_written && (guard < 20000)) begin
      @(posedge core_clk);
      guard++;
    end
  endtask

  task automatic wait_header_out();
    int guard = 0;
    @(posedge fabric_clk);
    while (!(m_axis_tvalid && m_axis_tready && !in_packet) && (guard < 20000)) begin
      @(posedge fabric_clk);
      guard++;
    end
  endtask

  initial begin
    void'($value$plusargs("core_ps=%d", core_ps));
    void'($value$plusargs("fabric_ps=%d", fabric_ps));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("late=%d", late_percent));
    void'($value$plusargs("debug_from=%d", debug_from));
    void'($value$plusargs("debug_to=%d", debug_to));
    void'($urandom(seed));
    $display("core %0d ps, fabric %0d ps, seed %0d, ready %0d%%", core_ps, fabric_ps, seed, ready_percent);

    // Both resets together from power-up
    // The synchronizer outputs must rise once so that the assertion below is an edge.
    #(fabric_ps * 3 + core_ps * 3);
    core_port_rst_n = 1'b0;
    fabric_port_rst_n = 1'b0;
    started = 1'b1;
    #(core_ps * 3 + 1234);
    core_port_rst_n = 1'b1;
    fabric_port_rst_n = 1'b1;
    wait_core(4);
    quota = 60;
    drain("traffic");
    $display("traffic: %0d packets delivered", delivered);

    // Core reset in each cycle of a packet
    for (int offset = 0; offset < 40; offset++) begin
      quota = 4;
      wait_first_word();
      wait_core(offset);
      pulse_core(3);
      quota += 2;
      drain($sformatf("core reset at %0d", offset));
    end
    $display("core resets: %0d packets delivered", delivered);

    // Fabric reset in each cycle of a packet leaving
    for (int offset = 0; offset < 40; offset++) begin
      quota = 4;
      wait_header_out();
      wait_fabric(offset);
      pulse_fabric(3);
      quota += 2;
      drain($sformatf("fabric reset at %0d", offset));
    end
    $display("fabric resets: %0d packets delivered", delivered);

    // Fabric reset in each cycle after a word is written on the core side
    for (int offset = 0; offset < 16; offset++) begin
      quota = 3;
      wait_first_word();
      wait_core(offset);
      pulse_fabric(3);
      quota += 1;
      drain($sformatf("fabric reset after write at %0d", offset));
    end

    // Both resets, at the same time and shifted
    for (int offset = 0; offset < 24; offset++) begin
      quota = 4;
      wait_first_word();
      wait_core(offset);
      if (offset % 3 == 0) begin
        pulse_both(3, 3);
      end else if (offset % 3 == 1) begin
        fork
          pulse_core(3);
          begin
            wait_core(offset / 3);
            pulse_fabric(3);
          end
        join
      end else begin
        fork
          pulse_fabric(3);
          begin
            wait_fabric(offset / 3);
            pulse_core(3);
          end
        join
      end
      quota += 2;
      drain($sformatf("both resets at %0d", offset));
    end
    $display("both resets: %0d packets delivered", delivered);

    // Random resets of random length during traffic
    for (int trial = 0; trial < 40; trial++) begin
      quota = 6;
      wait_core($urandom_range(0, 300));
      case ($urandom_range(0, 2))
        0: pulse_core($urandom_range(3, 8));
        1: pulse_fabric($urandom_range(3, 8));
        default: pulse_both($urandom_range(3, 8), $urandom_range(3, 8));
      endcase
      quota += 1;
      drain($sformatf("random reset %0d", trial));
    end

    // Idle: the gate must close once everything is out
    wait_core(20);
    if (output_busy || gate_enable) begin
      fail("output still busy when idle");
    end

    $display("delivered %0d packets, %0d core restart packets lost to a fabric reset", delivered, restarts_lost);
    if (errors == 0) begin
      $display("IO STREAM_OUT PASS");
    end else begin
      $display("IO STREAM_OUT FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(64'd20000000000);
    $display("IO STREAM_OUT FAIL (watchdog)");
    $finish;
  end

endmodule
