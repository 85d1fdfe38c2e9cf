// Testbench of the result store with its RAMs and the result FIFO: candidate writes, read-out packets and picture packets.
module io_result_store_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import imd_pkg::*;

  // CLOCKS AND RESETS
  int unsigned core_ps = 7407;
  int unsigned fabric_ps = 10000;
  int unsigned seed = 1;
  int unsigned ready_percent = 80;
  int unsigned fabric_resets = 0;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_port_rst_n = 1'b1;
  logic fabric_port_rst_n = 1'b1;
  logic core_rst_n;
  logic fabric_rst_n;
  logic gate_enable;
  logic gated_clk;
  bit   generator_busy = 1'b0;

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

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      gate_enable <= 1'b0;
    end else begin
      gate_enable <= output_busy || generator_busy;
    end
  end

  imd_clock_gate u_gate (
    .clk         (core_clk),
    .enable      (gate_enable),
    .test_enable (1'b0),
    .gated_clk   (gated_clk)
  );

  // DEVICE
  logic               recon_valid = 1'b0;
  logic [7:0]         recon [LANES];
  pass_tag_t          recon_tag = '0;
  logic               level_valid = 1'b0;
  logic signed [11:0] level [LANES];
  pass_tag_t          level_tag = '0;
  logic               decision_valid = 1'b0;
  logic               decision_chain = 1'b0;
  logic [2:0]         decision_block = '0;
  logic [2:0]         decision_mode = '0;
  logic [29:0]        decision_cost = '0;
  logic [1:0]         decision_area = '0;
  logic               decision_bank = 1'b0;
  logic               decision_band_last = 1'b0;
  logic               picture_valid = 1'b0;
  logic [47:0]        picture_frame = '0;
  logic [47:0]        picture_field = '0;
  logic [15:0]        slot_index [2];
  logic [1:0]         slot_error = '0;
  logic               recon_ram_enable;
  logic               recon_ram_write;
  logic [7:0]         recon_ram_address;
  logic [63:0]        recon_ram_write_data;
  logic [63:0]        recon_ram_read_data;
  logic               levels_frame_enable;
  logic               levels_frame_write;
  logic [7:0]         levels_frame_address;
  logic [47:0]        levels_frame_write_data;
  logic [47:0]        levels_frame_read_data;
  logic               levels_field_enable;
  logic               levels_field_write;
  logic [7:0]         levels_field_address;
  logic [47:0]        levels_field_write_data;
  logic [47:0]        levels_field_read_data;
  logic               readout_done;
  logic [1:0]         readout_area;
  logic               result_valid;
  logic [63:0]        result_data;
  logic               result_last;
  logic               result_header;
  logic [3:0]         result_free;
  logic               result_flush;
  logic               store_busy;
  logic               output_busy;
  logic [63:0]        m_axis_tdata;
  logic               m_axis_tvalid;
  logic               m_axis_tlast;
  logic               m_axis_tuser;
  logic               m_axis_tready;

  imd_result_store dut (
    .clk                     (gated_clk),
    .rst_n                   (core_rst_n),
    .recon_valid             (recon_valid),
    .recon                   (recon),
    .recon_tag               (recon_tag),
    .level_valid             (level_valid),
    .level                   (level),
    .level_tag               (level_tag),
    .decision_valid          (decision_valid),
    .decision_chain          (decision_chain),
    .decision_block          (decision_block),
    .decision_mode           (decision_mode),
    .decision_cost           (decision_cost),
    .decision_area           (decision_area),
    .decision_bank           (decision_bank),
    .decision_band_last      (decision_band_last),
    .picture_valid           (picture_valid),
    .picture_frame           (picture_frame),
    .picture_field           (picture_field),
    .slot_index              (slot_index),
    .slot_error              (slot_error),
    .recon_ram_enable        (recon_ram_enable),
    .recon_ram_write         (recon_ram_write),
    .recon_ram_address       (recon_ram_address),
    .recon_ram_write_data    (recon_ram_write_data),
    .recon_ram_read_data     (recon_ram_read_data),
    .levels_frame_enable     (levels_frame_enable),
    .levels_frame_write      (levels_frame_write),
    .levels_frame_address    (levels_frame_address),
    .levels_frame_write_data (levels_frame_write_data),
    .levels_frame_read_data  (levels_frame_read_data),
    .levels_field_enable     (levels_field_enable),
    .levels_field_write      (levels_field_write),
    .levels_field_address    (levels_field_address),
    .levels_field_write_data (levels_field_write_data),
    .levels_field_read_data  (levels_field_read_data),
    .readout_done            (readout_done),
    .readout_area            (readout_area),
    .result_valid            (result_valid),
    .result_data             (result_data),
    .result_last             (result_last),
    .result_header           (result_header),
    .result_free             (result_free),
    .result_flush            (result_flush),
    .busy                    (store_busy)
  );

  imd_sram_256x64 u_recon_ram (
    .clk        (gated_clk),
    .rst_n      (core_rst_n),
    .enable     (recon_ram_enable),
    .write      (recon_ram_write),
    .address    (recon_ram_address),
    .write_data (recon_ram_write_data),
    .read_data  (recon_ram_read_data)
  );

  imd_sram_256x48 u_levels_frame (
    .clk        (gated_clk),
    .rst_n      (core_rst_n),
    .enable     (levels_frame_enable),
    .write      (levels_frame_write),
    .address    (levels_frame_address),
    .write_data (levels_frame_write_data),
    .read_data  (levels_frame_read_data)
  );

  imd_sram_256x48 u_levels_field (
    .clk        (gated_clk),
    .rst_n      (core_rst_n),
    .enable     (levels_field_enable),
    .write      (levels_field_write),
    .address    (levels_field_address),
    .write_data (levels_field_write_data),
    .read_data  (levels_field_read_data)
  );

  imd_stream_out u_stream_out (
    .core_clk       (core_clk),
    .core_gated_clk (gated_clk),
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

  // EXPECTED PACKETS
  typedef struct {
    logic [63:0] beat [$];
    string       name;
  } packet_t;

  packet_t expected [$];

  // AREAS AS THE SCHEDULER KEEPS THEM
  bit [3:0] area_busy = '0;
  int       area = 0;

  always @(posedge gated_clk) begin
    if (readout_done) begin
      area_busy[readout_area] <= 1'b0;
    end
  end

  // DATAPATH STAND-IN
  // Each block streams its candidates as level beats from its start cycle, as recon beats 24 cycles later, and is decided 4 cycles after its last recon beat.
  localparam int RECON_DELAY = 24;
  localparam int DECISION_DELAY = 4;

  typedef struct {
    bit       chain;
    int       block;
    int       area;
    bit       slot;
    bit       bank;
    bit       band_first;
    bit       band_last;
    int       index;
    bit       error;
    int       start;
    int       mode;
    logic [29:0] cost;
    logic [47:0] frame_sum;
    logic [47:0] field_sum;
    logic [63:0] rows [8][8];
    logic [63:0] levels [8][16];
  } block_t;

  block_t active [$];
  int     cycle = 0;
  int     decisions = 0;

  function automatic int passes_of(block_t job);
    return (job.block < 4) ? 5 : 8;
  endfunction

  function automatic pass_tag_t make_tag(block_t job, int pass, int beat);
    pass_tag_t tag;
    tag = '0;
    tag.chain = job.chain;
    tag.block = (job.block < 4) ? 3'(job.block) : ((pass % 2) ? BLOCK_CR : BLOCK_CB);
    tag.mode = (job.block < 4) ? 3'(pass) : 3'(pass / 2);
    tag.usable = 1'b1;
    tag.bank = job.bank;
    tag.slot = job.slot;
    tag.area = 2'(job.area);
    tag.last_pass = pass == passes_of(job) - 1;
    tag.band_first = job.band_first;
    tag.band_last = job.band_last;
    tag.beat = 4'(beat);
    return tag;
  endfunction

  task automatic expect_block(block_t job);
    packet_t packet;
    logic [63:0] header;
    bit chroma;
    chroma = job.block == 4;
    header = '0;
    header[11:8] = chroma ? 4'd2 : 4'd1;
    header[12] = job.chain;
    header[14:13] = chroma ? 2'd0 : 2'(job.block);
    header[17:15] = 3'(job.mode);
    header[18] = !job.chain && (job.block == 0) && job.error;
    header[19] = job.bank;
    header[35:20] = 16'(job.index);
    header[63:36] = (job.cost >= 30'h10000000) ? 28'hfffffff : job.cost[27:0];
    packet.name = $sformatf("%s-%s index %0d", job.chain ? "B" : "A", chroma ? "C" : $sformatf("Y%0d", job.block), job.index);
    packet.beat.push_back(header);
    for (int part = 0; part < (chroma ? 2 : 1); part++) begin
      for (int row = 0; row < 8; row++) begin
        packet.beat.push_back(job.rows[chroma ? 2 * job.mode + part : job.mode][row]);
      end
    end
    for (int part = 0; part < (chroma ? 2 : 1); part++) begin
      for (int beat = 0; beat < 16; beat++) begin
        packet.beat.push_back(job.levels[chroma ? 2 * job.mode + part : job.mode][beat]);
      end
    end
    expected.push_back(packet);
    decisions++;
    if (chroma && job.chain && job.band_last) begin
      for (int structure = 0; structure < 2; structure++) begin
        packet_t picture;
        header = '0;
        header[11:8] = 4'd3;
        header[12] = 1'(structure);
        header[19] = job.bank;
        picture.name = $sformatf("picture %0d", structure);
        picture.beat.push_back(header);
        picture.beat.push_back({16'd0, structure ? job.field_sum : job.frame_sum});
        expected.push_back(picture);
      end
    end
  endtask

  always @(negedge core_clk) begin
    int offset;
    int length;
    cycle++;
    level_valid = 1'b0;
    recon_valid = 1'b0;
    decision_valid = 1'b0;
    picture_valid = 1'b0;
    for (int job = 0; job < active.size(); job++) begin
      offset = cycle - active[job].start;
      length = 16 * passes_of(active[job]);
      if ((offset >= 0) && (offset < length)) begin
        level_valid = 1'b1;
        level_tag = make_tag(active[job], offset / 16, offset % 16);
        for (int lane = 0; lane < LANES; lane++) begin
          level[lane] = 12'($signed($urandom_range(0, 4094)) - 2047);
          active[job].levels[offset / 16][offset % 16][16 * lane +: 16] = 16'(level[lane]);
        end
      end
      if ((offset >= RECON_DELAY) && (offset < RECON_DELAY + length)) begin
        recon_valid = 1'b1;
        recon_tag = make_tag(active[job], (offset - RECON_DELAY) / 16, (offset - RECON_DELAY) % 16);
        for (int lane = 0; lane < LANES; lane++) begin
          recon[lane] = 8'($urandom());
          active[job].rows[(offset - RECON_DELAY) / 16][((offset - RECON_DELAY) % 16) / 2][32 * (offset % 2) + 8 * lane +: 8] = recon[lane];
        end
      end
      if (offset == RECON_DELAY + length + DECISION_DELAY) begin
        decision_valid = 1'b1;
        decision_chain = active[job].chain;
        decision_block = 3'(active[job].block);
        decision_mode = 3'(active[job].mode);
        decision_cost = active[job].cost;
        decision_area = 2'(active[job].area);
        decision_bank = active[job].bank;
        decision_band_last = active[job].band_last;
        expect_block(active[job]);
      end
      if (offset == RECON_DELAY + length + DECISION_DELAY + 2) begin
        picture_valid = (active[job].block == 4) && active[job].chain && active[job].band_last;
        picture_frame = active[job].frame_sum;
        picture_field = active[job].field_sum;
      end
    end
    while ((active.size() > 0) && (cycle - active[0].start > RECON_DELAY + 16 * passes_of(active[0]) + DECISION_DELAY + 2)) begin
      void'(active.pop_front());
    end
  end

  // Blocks start back to back, each once its area has been read out.
  // With hold_y0 set, B-Y0 also waits until A-Y0 has been read out, so the A-Y0 header leaves before the next level beat. That beat carries the same error flag and would hide a flag left from the pair before.
  task automatic run_pair(int index, bit slot, bit bank, bit band_last, bit error, bit hold_y0);
    block_t job;
    slot_index[slot] = 16'(index);
    slot_error[slot] = error;
    for (int block = 0; block < 10; block++) begin
      area = (area + 1) % 4;
      while (area_busy[area]) begin
        @(negedge core_clk);
      end
      area_busy[area] = 1'b1;
      job.chain = block % 2;
      job.block = (block < 8) ? block / 2 : 4;
      job.area = area;
      job.slot = slot;
      job.bank = bank;
      job.band_first = index == 0;
      job.band_last = band_last;
      job.index = index;
      job.error = error;
      job.start = cycle + 1;
      job.mode = (job.block == 4) ? $urandom_range(0, 3) : $urandom_range(0, 4);
      job.cost = ($urandom_range(0, 3) == 0) ? (30'($urandom()) | 30'h10000000) : 30'($urandom_range(0, 1 << 27));
      job.frame_sum = {16'($urandom()), 32'($urandom())};
      job.field_sum = {16'($urandom()), 32'($urandom())};
      active.push_back(job);
      repeat (16 * passes_of(job)) @(negedge core_clk);

      if (hold_y0 && (block == 0)) begin
        while (area_busy[job.area]) begin
          @(negedge core_clk);
        end
      end
    end
  endtask

  // BACK PRESSURE
  always @(posedge fabric_clk) begin
    m_axis_tready <= $urandom_range(0, 99) < ready_percent;
  end

  // OUTPUT CHECKER
  bit       started = 1'b0;
  bit       restart_due = 1'b1;
  bit       fabric_restart_due = 1'b1;
  bit       in_packet = 1'b0;
  int       word = 0;
  int       sequence_number = 0;
  bit       resync = 1'b0;
  int       packets_checked = 0;
  int       packets_lost = 0;
  int       packets_cut = 0;
  packet_t  current;

  // A packet cut by the reset may come again from its header, so it goes back to the queue.
  always @(negedge fabric_port_rst_n) begin
    if (in_packet) begin
      expected.push_front(current);
      packets_cut++;
    end
    fabric_restart_due = 1'b1;
    in_packet = 1'b0;
    resync = 1'b1;
  end

  always @(posedge fabric_clk) begin
    if (started && fabric_rst_n && m_axis_tvalid && m_axis_tready) begin
      check_beat(m_axis_tdata, m_axis_tlast, m_axis_tuser);
    end
  end

  task automatic check_beat(logic [63:0] data, logic last, logic user);
    if (fabric_restart_due) begin
      if (!(user && last && (data == 64'h500))) begin
        fail($sformatf("expected fabric restart, got %h", data));
      end
      fabric_restart_due = 1'b0;
    end else if (user) begin
      if (!(restart_due && last && (data == 64'h400))) begin
        fail($sformatf("unexpected marked beat %h", data));
      end
      restart_due = 1'b0;
      sequence_number = 0;
    end else if (!in_packet) begin
      // After a fabric flush the packets in the FIFO are lost, so the next header may be a later one.
      if (resync) begin
        while ((expected.size() > 0) && ({expected[0].beat[0][63:8]} != data[63:8])) begin
          void'(expected.pop_front());
          packets_lost++;
        end
        sequence_number = int'(data[7:0]);
        resync = 1'b0;
      end
      if (expected.size() == 0) begin
        fail($sformatf("header %h with no packet expected", data));
      end else begin
        current = expected.pop_front();
        if (data != {current.beat[0][63:8], 8'(sequence_number)}) begin
          fail($sformatf("%s header %h expected %h", current.name, data, {current.beat[0][63:8], 8'(sequence_number)}));
        end
        sequence_number = (sequence_number + 1) % 256;
        in_packet = 1'b1;
        word = 1;
      end
    end else begin
      if (data != current.beat[word]) begin
        fail($sformatf("%s beat %0d: %h expected %h", current.name, word, data, current.beat[word]));
      end
      if (last != (word == current.beat.size() - 1)) begin
        fail($sformatf("%s tlast wrong at beat %0d", current.name, word));
      end
      word++;
      if (last) begin
        in_packet = 1'b0;
        packets_checked++;
      end
    end
  endtask

  // STIMULUS
  task automatic pulse_fabric();
    #($urandom_range(1, fabric_ps - 1));
    fabric_port_rst_n = 1'b0;
    repeat (3) @(posedge fabric_clk);
    #($urandom_range(1, fabric_ps / 2));
    fabric_port_rst_n = 1'b1;
  endtask

  initial begin
    int index;
    bit bank;
    void'($value$plusargs("core_ps=%d", core_ps));
    void'($value$plusargs("fabric_ps=%d", fabric_ps));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("fabric_resets=%d", fabric_resets));
    void'($urandom(seed));
    $display("core %0d ps, fabric %0d ps, seed %0d, ready %0d%%, fabric resets %0d", core_ps, fabric_ps, seed, ready_percent, fabric_resets);

    repeat (3) @(posedge fabric_clk);
    #(fabric_ps / 4);
    core_port_rst_n = 1'b0;
    fabric_port_rst_n = 1'b0;
    started = 1'b1;
    repeat (4) @(posedge fabric_clk);
    core_port_rst_n = 1'b1;
    fabric_port_rst_n = 1'b1;
    repeat (10) @(posedge core_clk);

    // Two bands of three pairs, then one of a single pair, with fabric resets during read-out
    // In the second band each A-Y0 is read out before B-Y0 starts. Its error flag differs from the pair before in two of the three pairs, in area 1 and in area 3.
    fork
      begin
        generator_busy = 1'b1;
        repeat (2) @(negedge core_clk);
        index = 0;
        bank = 1'b0;
        for (int pair = 0; pair < 7; pair++) begin
          run_pair(index, pair % 2, bank, (index == 2) || (pair == 6), (pair % 3) == 1, (pair >= 3) && (pair < 6));
          index = (index == 2) ? 0 : index + 1;
          if (index == 0) begin
            bank = !bank;
          end
        end
        repeat (200) @(negedge core_clk);
        generator_busy = 1'b0;
      end
      begin
        for (int reset = 0; reset < fabric_resets; reset++) begin
          repeat ($urandom_range(300, 1500)) @(posedge fabric_clk);
          pulse_fabric();
        end
      end
    join

    // Drain
    begin
      int guard = 0;
      while (((expected.size() > 0) || in_packet || output_busy || m_axis_tvalid) && (guard < 100000)) begin
        @(posedge core_clk);
        guard++;
      end
    end
    repeat (20) @(posedge core_clk);
    if (expected.size() != 0) begin
      fail($sformatf("%0d packets never came out", expected.size()));
    end
    if (output_busy || gate_enable) begin
      fail("output still busy when idle");
    end
    if ((fabric_resets == 0) && (packets_lost != 0)) begin
      fail($sformatf("%0d packets lost without a reset", packets_lost));
    end
    $display("decisions %0d, packets checked %0d, cut by fabric resets %0d, lost in the FIFO %0d", decisions, packets_checked, packets_cut, packets_lost);
    if (errors == 0) begin
      $display("IO RESULT_STORE PASS");
    end else begin
      $display("IO RESULT_STORE FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(64'd1000000000);
    $display("IO RESULT_STORE FAIL (watchdog)");
    $finish;
  end

endmodule
