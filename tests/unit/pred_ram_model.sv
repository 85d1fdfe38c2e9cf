// Behavioural stand-in for imd_sram_256x64: registered inputs, array, registered output.
module pred_ram_model (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic [63:0] memory [256];
  logic        enable_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [63:0] write_data_q;
  logic [63:0] array_out;

  // Unwritten words hold a pattern, so a read of an unavailable edge is never 0 by chance. A four-state run
  // leaves them unknown instead.
  initial begin
    if (!$test$plusargs("unknown_ram")) begin
      for (int word = 0; word < 256; word++) begin
        memory[word] = {8{8'h5a ^ 8'(word)}};
      end
    end
  end

  always_ff @(posedge clk) begin
    enable_q <= enable;
    write_q <= write;
    address_q <= address;
    write_data_q <= write_data;
    if (enable_q && write_q) begin
      memory[address_q] <= write_data_q;
    end
    if (enable_q && !write_q) begin
      array_out <= memory[address_q];
    end
    read_data <= array_out;
  end

endmodule
