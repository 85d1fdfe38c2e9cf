// Result FIFO from the core clock to the fabric clock, with the flush handshake and the output stream.
module imd_stream_out (
  input  logic        core_clk,
  input  logic        core_gated_clk,
  input  logic        core_rst_n,
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,

  // RESULT WORDS
  input  logic        result_valid,
  input  logic [63:0] result_data,
  input  logic        result_last,
  input  logic        result_header,
  output logic [3:0]  result_free,
  output logic        result_flush,
  input  logic        store_busy,
  output logic        output_busy,

  // OUTPUT STREAM
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser,
  input  logic        m_axis_tready
);

  localparam int DEPTH = 8;
  localparam logic [63:0] CORE_RESTART = 64'h400;
  localparam logic [63:0] FABRIC_RESTART = 64'h500;
  localparam logic [63:0] ABORT = 64'hf00;

  // FIFO MEMORY
  logic [63:0] memory_data [DEPTH];
  logic [DEPTH-1:0] memory_last;
  logic [DEPTH-1:0] memory_user;

  // CORE SIDE
  logic [3:0]  write_binary;
  logic [3:0]  write_gray;
  logic [7:0]  sequence_number;
  logic        writing_packet;
  logic        restart_pending;
  logic        flush_seen;
  logic        core_request;
  logic        core_release;
  logic        core_ack;
  logic [3:0]  read_gray_core;
  logic [3:0]  read_binary_core;
  logic        fabric_request_core;
  logic        fabric_ack_core;
  logic        core_request_seen;
  logic        pointer_clear;
  logic        write_allowed;
  logic        restart_write;
  logic        word_write;
  logic [3:0]  free_count;
  logic [63:0] write_data;

  // FABRIC SIDE
  logic [3:0]  read_binary;
  logic [3:0]  read_gray;
  logic [3:0]  write_gray_fabric;
  logic        core_request_fabric;
  logic        core_ack_fabric;
  logic        fabric_request;
  logic        fabric_release;
  logic        fabric_ack;
  logic        fabric_restart_pending;
  logic        packet_open;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;
  logic        skid_user;
  logic        fabric_active;
  logic        fifo_word;
  logic        pop;
  logic        push;
  logic        abort_push;
  logic [63:0] push_data;
  logic        push_last;
  logic        push_user;
  logic        next_valid;
  logic [63:0] next_data;
  logic        next_last;
  logic        next_user;
  logic        stall_valid;
  logic [63:0] stall_data;
  logic        stall_last;
  logic        stall_user;
  logic        stall_skid;
  logic        taken_open;
  logic [2:0]  read_address;
  logic [3:0]  read_binary_next;

  // CORE SIDE SYNCHRONIZERS
  imd_sync #(.WIDTH(4)) u_read_pointer_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (read_gray),
    .q     (read_gray_core)
  );

  imd_sync #(.WIDTH(1)) u_fabric_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (fabric_request),
    .q     (fabric_request_core)
  );

  imd_sync #(.WIDTH(1)) u_fabric_ack_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (fabric_ack),
    .q     (fabric_ack_core)
  );

  imd_sync #(.WIDTH(1)) u_core_request_echo_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (core_request_fabric),
    .q     (core_request_seen)
  );

  // CORE FLUSH HANDSHAKE
  // The acknowledge waits until the fabric's zero read pointer has reached this side, and the requester does not move its pointer until the acknowledge has dropped again.
  // Our request ends only once its echo is seen, so that the write pointer has been cleared, and the release waits for the echo to drop, so that an echo after a later core reset is never left over from this flush.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_request <= 1'b1;
      core_release <= 1'b0;
      core_ack <= 1'b0;
    end else begin
      if (core_request && core_request_seen && fabric_ack_core) begin
        core_request <= 1'b0;
        core_release <= 1'b1;
      end else if (core_release && !fabric_ack_core && !core_request_seen) begin
        core_release <= 1'b0;
      end
      core_ack <= fabric_request_core && (core_ack || (flush_seen && (write_binary == 4'd0) && (read_gray_core == 4'd0)));
    end
  end

  assign result_flush = fabric_request_core;
  assign write_allowed = !core_request && !core_release && !fabric_request_core;
  assign read_binary_core = read_gray_core ^ (read_gray_core >> 1) ^ (read_gray_core >> 2) ^ (read_gray_core >> 3);
  assign free_count = 4'(DEPTH) - (write_binary - read_binary_core);
  assign result_free = (write_allowed && !restart_pending) ? free_count : 4'd0;
  assign restart_write = write_allowed && restart_pending;
  assign word_write = restart_write || result_valid;

  always_comb begin
    if (restart_write) begin
      write_data = CORE_RESTART;
    end else if (result_header) begin
      write_data = {result_data[63:8], sequence_number};
    end else begin
      write_data = result_data;
    end
  end

  // WRITE POINTER
  // A core reset leaves the memory and the pointer alone, because the fabric side may be reading
  // them. The pointer is cleared only once the fabric side has stopped reading, shown by its own flush
  // request or by the echo of ours. The Gray copy that the fabric side sees follows a write by one
  // cycle and holds during our request, so a word written as a core reset arrives is never shown.
  assign pointer_clear = fabric_request_core || (core_request && core_request_seen);

  always_ff @(posedge core_gated_clk) begin
    if (pointer_clear) begin
      write_binary <= '0;
      write_gray <= '0;
    end else begin
      if (word_write) begin
        write_binary <= write_binary + 4'd1;
      end
      if (!core_request) begin
        write_gray <= write_binary ^ (write_binary >> 1);
      end
    end
  end

  // CORE WRITE SIDE
  always_ff @(posedge core_gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sequence_number <= '0;
      writing_packet <= 1'b0;
      restart_pending <= 1'b1;
      flush_seen <= 1'b0;
    end else begin
      flush_seen <= fabric_request_core;
      if (restart_write) begin
        restart_pending <= 1'b0;
      end

      // A packet cut by a fabric flush comes again with the number it had.
      if (fabric_request_core) begin
        writing_packet <= 1'b0;
        if (writing_packet) begin
          sequence_number <= sequence_number - 8'd1;
        end
      end else if (result_valid) begin
        writing_packet <= !result_last;
        if (result_header) begin
          sequence_number <= sequence_number + 8'd1;
        end
      end
    end
  end

  // The memory has no reset and no flush term, because the fabric side reads only words that the
  // published pointer shows, and no word is offered during a flush.
  always_ff @(posedge core_gated_clk) begin
    if (word_write) begin
      memory_data[write_binary[2:0]] <= write_data;
      memory_last[write_binary[2:0]] <= restart_write || result_last;
      memory_user[write_binary[2:0]] <= restart_write;
    end
  end

  assign output_busy = store_busy || (write_binary != read_binary_core) || core_request || core_release || fabric_request_core || core_ack || restart_pending;

  // FABRIC SIDE SYNCHRONIZERS
  imd_sync #(.WIDTH(4)) u_write_pointer_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (write_gray),
    .q     (write_gray_fabric)
  );

  imd_sync #(.WIDTH(1)) u_core_request_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (core_request),
    .q     (core_request_fabric)
  );

  imd_sync #(.WIDTH(1)) u_core_ack_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (core_ack),
    .q     (core_ack_fabric)
  );

  // FABRIC FLUSH HANDSHAKE
  // While the core request is seen the FIFO counts as empty, an open packet is closed by the abort beat, and the read pointer is held at zero.
  // The core request is acknowledged only after our own flush, so that the write pointer compared with zero has been cleared once since power-up, as it has no reset.
  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      fabric_request <= 1'b1;
      fabric_release <= 1'b0;
      fabric_ack <= 1'b0;
    end else begin
      if (fabric_request && core_ack_fabric) begin
        fabric_request <= 1'b0;
        fabric_release <= 1'b1;
      end else if (fabric_release && !core_ack_fabric) begin
        fabric_release <= 1'b0;
      end
      fabric_ack <= core_request_fabric && (fabric_ack || (!fabric_request && !fabric_release && !m_axis_tvalid && !skid_valid && !packet_open
                                                           && (read_binary == 4'd0) && (write_gray_fabric == 4'd0)));
    end
  end

  // FABRIC READ SIDE
  assign fabric_active = !fabric_request && !fabric_release && !core_request_fabric;
  assign read_address = read_binary[2:0];
  assign fifo_word = read_gray != write_gray_fabric;
  assign pop = fabric_active && !fabric_restart_pending && fifo_word && !skid_valid;
  assign push = pop || (fabric_active && fabric_restart_pending && !skid_valid);
  assign abort_push = core_request_fabric && !m_axis_tvalid && packet_open;
  assign read_binary_next = read_binary + 4'd1;

  always_comb begin
    if (!pop) begin
      push_data = FABRIC_RESTART;
      push_last = 1'b1;
      push_user = 1'b1;
    end else begin
      push_data = memory_data[read_address];
      push_last = memory_last[read_address];
      push_user = memory_user[read_address];
    end
  end

  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
      fabric_restart_pending <= 1'b1;
    end else begin
      if (core_request_fabric) begin
        read_binary <= '0;
        read_gray <= '0;
      end else if (pop) begin
        read_binary <= read_binary_next;
        read_gray <= read_binary_next ^ (read_binary_next >> 1);
      end
      if (push && !pop) begin
        fabric_restart_pending <= 1'b0;
      end
    end
  end

  // OUTPUT REGISTER AND SKID
  // Every register below takes one of two values prepared without m_axis_tready, which only selects between them.
  assign next_valid = core_request_fabric ? abort_push : (skid_valid || push);
  assign next_data = core_request_fabric ? ABORT : (skid_valid ? skid_data : push_data);
  assign next_last = core_request_fabric || (skid_valid ? skid_last : push_last);
  assign next_user = core_request_fabric || (skid_valid ? skid_user : push_user);
  assign stall_valid = m_axis_tvalid || next_valid;
  assign stall_data = m_axis_tvalid ? m_axis_tdata : next_data;
  assign stall_last = m_axis_tvalid ? m_axis_tlast : next_last;
  assign stall_user = m_axis_tvalid ? m_axis_tuser : next_user;
  assign stall_skid = m_axis_tvalid && !core_request_fabric && (skid_valid || push);
  assign taken_open = m_axis_tvalid ? !m_axis_tlast : packet_open;

  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata <= '0;
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= 1'b0;
      skid_valid <= 1'b0;
      packet_open <= 1'b0;
    end else begin
      m_axis_tvalid <= m_axis_tready ? next_valid : stall_valid;
      m_axis_tdata <= m_axis_tready ? next_data : stall_data;
      m_axis_tlast <= m_axis_tready ? next_last : stall_last;
      m_axis_tuser <= m_axis_tready ? next_user : stall_user;
      skid_valid <= m_axis_tready ? 1'b0 : stall_skid;
      packet_open <= m_axis_tready ? taken_open : packet_open;
    end
  end

  // The skid register is a don't-care while empty, so it loads every word offered.
  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      skid_data <= '0;
      skid_last <= 1'b0;
      skid_user <= 1'b0;
    end else if (!skid_valid) begin
      skid_data <= push_data;
      skid_last <= push_last;
      skid_user <= push_user;
    end
  end

endmodule
