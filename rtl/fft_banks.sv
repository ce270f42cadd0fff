// Ping-pong sets A and B of two 64x64 banks each, with their port multiplexing.
module fft_banks
  import garfish_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_mode,
  input  logic [BUTTERFLIES-1:0]       read_enable,
  input  logic                         read_set,      // 0 for A, 1 for B
  input  logic [BUTTERFLIES-1:0][6:0]  read_key,
  output logic [BUTTERFLIES-1:0][63:0] read_word,     // four cycles after the request
  input  logic [1:0]                   write_enable,
  input  logic                         write_set,
  input  logic [1:0][6:0]              write_key,
  input  logic [1:0][1:0]              write_half,    // {upper, lower}
  input  logic [1:0][63:0]             write_word
);

  // A word's bank is the parity of its key and its address the low six key
  // bits. The slots of one request always have keys of different parity.

  // PORT SELECTION
  logic [1:0][1:0]      next_read;     // [set][bank]
  logic [1:0][1:0]      next_write;
  logic [1:0][1:0][5:0] next_address;
  logic [1:0][63:0]     next_data;     // [bank], both sets
  logic [1:0][1:0]      next_half;

  always_comb begin
    for (int set = 0; set < 2; set++) begin
      for (int bank = 0; bank < 2; bank++) begin
        next_read[set][bank] = 1'b0;
        next_write[set][bank] = 1'b0;
        next_address[set][bank] = 6'd0;
        for (int unit = 0; unit < BUTTERFLIES; unit++) begin
          if (read_enable[unit] && read_set == set[0] && ^read_key[unit] == bank[0]) begin
            next_read[set][bank] = 1'b1;
            next_address[set][bank] = read_key[unit][5:0];
          end
        end
        for (int slot = 0; slot < 2; slot++) begin
          if (write_enable[slot] && write_set == set[0] && ^write_key[slot] == bank[0]) begin
            next_write[set][bank] = 1'b1;
            next_address[set][bank] = write_key[slot][5:0];
          end
        end
      end
    end
    for (int bank = 0; bank < 2; bank++) begin
      if (write_enable[1] && ^write_key[1] == bank[0]) begin
        next_data[bank] = write_word[1];
        next_half[bank] = write_half[1];
      end else begin
        next_data[bank] = write_word[0];
        next_half[bank] = write_half[0];
      end
    end
  end

  // PORT REGISTERS
  // Only one set is written in a cycle, so the write data and mask registers
  // are shared by the two banks of equal parity.
  logic [1:0][1:0]      port_read;
  logic [1:0][1:0]      port_write;
  logic [1:0][1:0][5:0] port_address;
  logic [1:0][63:0]     port_data;
  logic [1:0][1:0]      port_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_read <= '0;
      port_write <= '0;
    end else begin
      port_read <= next_read;
      port_write <= next_write;
    end
  end

  always_ff @(posedge clk) begin
    port_address <= next_address;
    port_data <= next_data;
    port_half <= next_half;
  end

  // BANKS
  logic [1:0][1:0][63:0] bank_out;

  for (genvar set = 0; set < 2; set++) begin : g_set
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      sram_64x64 u_sram (
        .clk      (clk),
        .rst_n    (rst_n),
        .test_mode(test_mode),
        .enable   (port_read[set][bank] | port_write[set][bank]),
        .write    (port_write[set][bank]),
        .read     (port_read[set][bank]),
        .address  (port_address[set][bank]),
        .data_in  (port_data[bank]),
        .mask     ({{32{port_half[bank][1]}}, {32{port_half[bank][0]}}}),
        .data_out (bank_out[set][bank])
      );
    end
  end

  // READ CROSSBAR
  // The set and bank of each slot follow the request to the data flops.
  logic [2:0][BUTTERFLIES-1:0][1:0] source;   // {set, bank} per stage and slot

  always_ff @(posedge clk) begin
    for (int unit = 0; unit < BUTTERFLIES; unit++) begin
      source[0][unit] <= {read_set, ^read_key[unit]};
    end
    source[2:1] <= source[1:0];
  end

  always_ff @(posedge clk) begin
    for (int unit = 0; unit < BUTTERFLIES; unit++) begin
      read_word[unit] <= bank_out[source[2][unit][1]][source[2][unit][0]];
    end
  end

endmodule
