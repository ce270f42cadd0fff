// Asynchronous FIFO with Gray pointers and a reset handshake between its two sides.
module cdc_fifo #(
  parameter int WIDTH = 21,
  parameter int DEPTH = 8
) (
  input  logic                   wr_clk,
  input  logic                   wr_rst_n,
  input  logic                   wr_clear,
  input  logic                   wr_en,
  input  logic [WIDTH-1:0]       wr_data,
  output logic                   wr_overflow,
  input  logic                   rd_clk,
  input  logic                   rd_rst_n,
  input  logic                   rd_clear,
  input  logic                   rd_en,
  output logic [WIDTH-1:0]       rd_data,
  output logic                   rd_data_valid,
  output logic [$clog2(DEPTH):0] rd_level,
  output logic                   rd_wr_active
);

  localparam int ADDR_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = ADDR_BITS + 1;

  // Either side's reset or clear empties both sides. The write side drops its
  // flag while cleared or while the read side is inactive, and the read side
  // raises its own flag again only after it has seen the write side drop.
  // Pointers return to zero only behind a dropped flag, and a flag rises only
  // on zero pointers, so neither side acts on a Gray pointer caught mid-jump.

  logic [WIDTH-1:0]        memory [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] write_next;
  logic [POINTER_BITS-1:0] write_gray_seen;
  logic [POINTER_BITS-1:0] write_pointer_seen;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_next;
  logic [POINTER_BITS-1:0] read_gray_seen;
  logic [POINTER_BITS-1:0] read_pointer_seen;
  logic [POINTER_BITS-1:0] full_gray;
  logic                    write_active;
  logic                    write_seen;
  logic                    write_hold;
  logic                    full;
  logic                    write;
  logic                    read_active;
  logic                    read_seen;
  logic                    open;
  logic                    read;

  // WRITE SIDE
  sync_2ff #(
    .WIDTH      (1),
    .RESET_VALUE(1'b0)
  ) u_read_active_sync (
    .clk  (wr_clk),
    .rst_n(wr_rst_n),
    .d    (read_active),
    .q    (read_seen)
  );

  sync_2ff #(
    .WIDTH      (POINTER_BITS),
    .RESET_VALUE('0)
  ) u_read_pointer_sync (
    .clk  (wr_clk),
    .rst_n(wr_rst_n),
    .d    (read_gray),
    .q    (read_gray_seen)
  );

  // read pointer in binary, for the depth check
  always_comb begin
    read_pointer_seen[POINTER_BITS-1] = read_gray_seen[POINTER_BITS-1];
    for (int bit_index = POINTER_BITS - 2; bit_index >= 0; bit_index--) begin
      read_pointer_seen[bit_index] = read_pointer_seen[bit_index+1] ^ read_gray_seen[bit_index];
    end
  end

  // Full when the pointers differ by DEPTH: the top two Gray bits inverted.
  assign full_gray = {~read_gray_seen[POINTER_BITS-1:POINTER_BITS-2], read_gray_seen[POINTER_BITS-3:0]};
  assign full = (write_gray == full_gray);
  assign write_hold = wr_clear | ~read_seen;
  assign write = wr_en & write_active & ~write_hold & ~full;
  assign write_next = write_pointer + POINTER_BITS'(1);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      write_active <= 1'b0;
      write_pointer <= '0;
      write_gray <= '0;
      wr_overflow <= 1'b0;
    end else begin
      write_active <= ~write_hold & (write_active | ((write_pointer == '0) & (read_gray_seen == '0)));
      wr_overflow <= wr_en & write_active & ~write_hold & full;
      if (write_active && !write_hold) begin
        write_within_depth : assert ((write_pointer - read_pointer_seen) <= POINTER_BITS'(DEPTH));
      end
      if (!write_active) begin
        write_pointer <= '0;
        write_gray <= '0;
      end else if (write) begin
        write_pointer <= write_next;
        write_gray <= write_next ^ (write_next >> 1);
      end
    end
  end

  always_ff @(posedge wr_clk) begin
    if (write) begin
      memory[write_pointer[ADDR_BITS-1:0]] <= wr_data;
    end
  end

  // READ SIDE
  // Reset to 1, so that after its own reset the read side waits until it has
  // seen the write side inactive, and only then raises its flag.
  sync_2ff #(
    .WIDTH      (1),
    .RESET_VALUE(1'b1)
  ) u_write_active_sync (
    .clk  (rd_clk),
    .rst_n(rd_rst_n),
    .d    (write_active),
    .q    (write_seen)
  );

  sync_2ff #(
    .WIDTH      (POINTER_BITS),
    .RESET_VALUE('0)
  ) u_write_pointer_sync (
    .clk  (rd_clk),
    .rst_n(rd_rst_n),
    .d    (write_gray),
    .q    (write_gray_seen)
  );

  always_comb begin
    write_pointer_seen[POINTER_BITS-1] = write_gray_seen[POINTER_BITS-1];
    for (int bit_index = POINTER_BITS - 2; bit_index >= 0; bit_index--) begin
      write_pointer_seen[bit_index] = write_pointer_seen[bit_index+1] ^ write_gray_seen[bit_index];
    end
  end

  assign open = read_active & write_seen & ~rd_clear;
  assign rd_level = open ? write_pointer_seen - read_pointer : '0;
  assign rd_wr_active = read_active & write_seen;
  assign read = rd_en & (rd_level != '0);
  assign read_next = read_pointer + POINTER_BITS'(1);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_active <= 1'b0;
      read_pointer <= '0;
      read_gray <= '0;
      rd_data_valid <= 1'b0;
      rd_data <= '0;
    end else begin
      read_active <= ~rd_clear & (read_active | (~write_seen & (read_pointer == '0)));
      rd_data_valid <= read;
      if (open) begin
        read_within_depth : assert (rd_level <= POINTER_BITS'(DEPTH));
        no_underflow : assert (!rd_en || rd_level != '0);
      end
      if (!write_seen) begin
        read_pointer <= '0;
        read_gray <= '0;
      end else if (read) begin
        read_pointer <= read_next;
        read_gray <= read_next ^ (read_next >> 1);
      end
      if (read) begin
        rd_data <= memory[read_pointer[ADDR_BITS-1:0]];
      end
    end
  end

endmodule
