// Replica bank: takes words from the ring and sends one word with each lockstep pop.
module replica_bcast (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  // RING WRITES
  input  logic        write,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  output logic        write_dropped,

  // BROADCAST
  input  logic        capturing,
  input  logic        prefetch,       // reads word 0 in the first cycle of the capture
  input  logic        pop,            // reads the word for the pop after this one
  output logic [31:0] rep_data,

  // MEMORY READS
  input  logic        mem_read,       // only while no pulse is in progress, never with a write
  input  logic [7:0]  mem_address,
  output logic        mem_data_valid,
  output logic [31:0] mem_data
);

  // BANK ACCESS
  // During a capture the bank only serves the broadcast, and a ring write is
  // dropped. The read for pop n+1 goes out with pop n, so the word for each
  // pop sits in the output register when the pop reaches the partitions.
  logic [7:0]  next_address;
  logic        bank_read;
  logic        bank_write;
  logic [7:0]  bank_address;
  logic [31:0] bank_data;

  assign bank_read = capturing ? (prefetch | pop) : mem_read;
  assign bank_write = write & ~capturing;
  assign bank_address = capturing ? next_address : (write ? write_address : mem_address);

  sram_256x32 u_bank (
    .clk       (clk),
    .rst_n     (rst_n),
    .read      (bank_read),
    .write     (bank_write),
    .address   (bank_address),
    .write_data(write_data),
    .read_data (bank_data)
  );

  assign rep_data = bank_data;
  assign mem_data = bank_data;

  // READ ADDRESS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_address <= '0;
    end else if (clear || !capturing) begin
      next_address <= '0;
    end else if (prefetch || pop) begin
      next_address <= next_address + 8'd1;
    end
  end

  // MEMORY READ AND DROP FLAGS
  logic mem_read_issued;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_read_issued <= 1'b0;
      mem_data_valid <= 1'b0;
      write_dropped <= 1'b0;
    end else begin
      mem_read_issued <= mem_read & ~capturing;
      mem_data_valid <= mem_read_issued;
      write_dropped <= write & capturing;
    end
  end

endmodule
