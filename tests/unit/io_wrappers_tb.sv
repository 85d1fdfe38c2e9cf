// Testbench of the RAM, clock gate, synchronizer and reset synchronizer wrappers.
module io_wrappers_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int PERIOD = 7407;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(PERIOD / 2) clk = !clk;

  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // RAM WRAPPERS
  logic        enable = 1'b0;
  logic        write = 1'b0;
  logic [7:0]  address = '0;
  logic [63:0] write_data = '0;
  logic [63:0] wide_data;
  logic [47:0] narrow_data;

  imd_sram_256x64 u_wide (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (wide_data)
  );

  imd_sram_256x48 u_narrow (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data[47:0]),
    .read_data  (narrow_data)
  );

  // Requests change on the falling edge, and read data is judged on the falling edge RAM_READ_LATENCY cycles later.
  logic [63:0] contents [256];
  int          request_cycle [$];
  logic [63:0] request_value [$];
  int          cycle = 0;

  always @(posedge clk) begin
    cycle++;
  end

  always @(negedge clk) begin
    if ((request_cycle.size() > 0) && (request_cycle[0] + imd_pkg::RAM_READ_LATENCY == cycle)) begin
      if (wide_data != request_value[0]) begin
        fail($sformatf("256x64 read %h expected %h", wide_data, request_value[0]));
      end
      if (narrow_data != request_value[0][47:0]) begin
        fail($sformatf("256x48 read %h expected %h", narrow_data, request_value[0][47:0]));
      end
      void'(request_cycle.pop_front());
      void'(request_value.pop_front());
    end
  end

  task automatic access(bit is_write, int where, logic [63:0] value);
    @(negedge clk);
    enable = 1'b1;
    write = is_write;
    address = 8'(where);
    write_data = value;
    if (is_write) begin
      contents[where] = value;
    end else begin
      request_cycle.push_back(cycle);
      request_value.push_back(contents[where]);
    end
  endtask

  task automatic idle();
    @(negedge clk);
    enable = 1'b0;
    write = 1'b0;
  endtask

  // SYNCHRONIZER
  logic [3:0] sync_in = '0;
  logic [3:0] sync_out;

  imd_sync #(.WIDTH(4)) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (sync_in),
    .q     (sync_out)
  );

  // RESET SYNCHRONIZER
  logic port_reset_n = 1'b1;
  logic scan_mode = 1'b0;
  logic reset_out_n;

  imd_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (port_reset_n),
    .scan_mode (scan_mode),
    .rst_n_out (reset_out_n)
  );

  // CLOCK GATE
  logic gate_enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;
  int   gated_edges = 0;
  int   narrow_pulses = 0;
  time  gated_rise;

  imd_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always @(posedge gated_clk) begin
    gated_edges++;
    gated_rise = $time;
  end

  always @(negedge gated_clk) begin
    if ($time - gated_rise < PERIOD / 2 - 1) begin
      narrow_pulses++;
    end
  end

  task automatic count_gated(int cycles, int expected, string name);
    int start_edges;
    start_edges = gated_edges;
    repeat (cycles) @(negedge clk);
    if (gated_edges - start_edges != expected) begin
      fail($sformatf("%s: %0d gated edges, expected %0d", name, gated_edges - start_edges, expected));
    end
  endtask

  initial begin
    int edges;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;

    // RAM: writes, reads, back-to-back reads, read after write to the same word
    for (int word = 0; word < 256; word++) begin
      access(1'b1, word, {$urandom(), $urandom()});
    end
    for (int word = 0; word < 256; word++) begin
      access(1'b0, (word * 37) % 256, 64'd0);
    end
    for (int trial = 0; trial < 500; trial++) begin
      case ($urandom_range(0, 2))
        0: access(1'b1, $urandom_range(0, 255), {$urandom(), $urandom()});
        1: access(1'b0, $urandom_range(0, 255), 64'd0);
        default: idle();
      endcase
    end
    access(1'b1, 9, 64'h0123456789abcdef);
    access(1'b0, 9, 64'd0);
    idle();
    repeat (6) @(negedge clk);
    if (request_cycle.size() != 0) begin
      fail("reads left unchecked");
    end

    // Synchronizer: two edges from input to output
    @(negedge clk);
    sync_in = 4'ha;
    @(negedge clk);
    if (sync_out == 4'ha) begin
      fail("synchronizer passed data after one edge");
    end
    @(negedge clk);
    if (sync_out != 4'ha) begin
      fail("synchronizer did not pass data after two edges");
    end

    // Reset synchronizer: asynchronous assertion, release on the second edge, bypass in scan mode
    #(PERIOD / 8);
    port_reset_n = 1'b0;
    #1;
    if (reset_out_n) begin
      fail("reset not asserted at once");
    end
    repeat (2) @(negedge clk);
    port_reset_n = 1'b1;
    edges = 0;
    while (!reset_out_n && (edges < 5)) begin
      @(posedge clk);
      edges++;
      #1;
    end
    if (edges != 2) begin
      fail($sformatf("reset released after %0d edges", edges));
    end
    scan_mode = 1'b1;
    #(PERIOD / 8);
    port_reset_n = 1'b0;
    #1;
    if (reset_out_n) begin
      fail("scan mode reset not asserted");
    end
    #(PERIOD / 8);
    port_reset_n = 1'b1;
    #1;
    if (!reset_out_n) begin
      fail("scan mode reset not released at once");
    end
    scan_mode = 1'b0;

    // Clock gate: enable, test enable, and enable changes in the high phase
    @(negedge clk);
    gate_enable = 1'b0;
    count_gated(8, 0, "gate closed");
    gate_enable = 1'b1;
    count_gated(8, 8, "gate open");
    gate_enable = 1'b0;
    test_enable = 1'b1;
    count_gated(8, 8, "test enable");
    test_enable = 1'b0;
    count_gated(4, 0, "gate closed again");
    for (int trial = 0; trial < 40; trial++) begin
      @(posedge clk);
      #($urandom_range(1, PERIOD / 2 - 2));
      gate_enable = !gate_enable;
    end
    gate_enable = 1'b0;
    repeat (2) @(negedge clk);
    if (narrow_pulses != 0) begin
      fail($sformatf("%0d narrow pulses on the gated clock", narrow_pulses));
    end

    if (errors == 0) begin
      $display("IO WRAPPERS PASS");
    end else begin
      $display("IO WRAPPERS FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #(64'd100000000);
    $display("IO WRAPPERS FAIL (watchdog)");
    $finish;
  end

endmodule
