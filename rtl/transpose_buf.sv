// Transpose buffer: one two-port bank per channel, written with its bins and read one bin across all four.
module transpose_buf (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,

  // BIN WRITES
  input  logic [3:0]       bin_valid,
  input  logic [3:0][7:0]  bin_addr,
  input  logic [3:0][31:0] bin_data,
  output logic [3:0]       bin_last,       // bin 255 of the channel goes into its bank

  // SWEEP
  input  logic             sweep_start,
  output logic             vector_valid,
  output logic [7:0]       vector_bin,
  output logic [3:0][31:0] vector_data,

  // MEMORY READS
  input  logic             mem_read,       // only while no pulse is in progress
  input  logic [1:0]       mem_bank,
  input  logic [7:0]       mem_address,
  output logic             mem_data_valid,
  output logic [31:0]      mem_data
);

  // BIN REGISTERS
  // The partition pins are far from the banks, so the bins are registered
  // once here before they reach the macros.
  logic [3:0]       write_valid;
  logic [3:0][7:0]  write_address;
  logic [3:0][31:0] write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= '0;
    end else begin
      write_valid <= bin_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= bin_addr;
    write_data <= bin_data;
  end

  for (genvar channel = 0; channel < 4; channel++) begin : gen_last
    assign bin_last[channel] = write_valid[channel] && write_address[channel] == 8'd255;
  end

  // SWEEP ADDRESS
  logic       sweep_active;
  logic [7:0] sweep_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
      sweep_address <= '0;
    end else if (clear) begin
      sweep_active <= 1'b0;
      sweep_address <= '0;
    end else if (sweep_start) begin
      sweep_active <= 1'b1;
      sweep_address <= '0;
    end else if (sweep_active) begin
      sweep_address <= sweep_address + 8'd1;
      if (sweep_address == 8'd255) begin
        sweep_active <= 1'b0;
      end
    end
  end

  // BANKS
  // Port B reads the same address in all four banks. A sweep starts only after
  // the last bin of every channel is written, so ports A and B never meet on
  // one address.
  logic       read;
  logic [7:0] read_address;

  assign read = sweep_active | mem_read;
  assign read_address = sweep_active ? sweep_address : mem_address;

  for (genvar channel = 0; channel < 4; channel++) begin : gen_bank
    sram_2p_256x32 u_bank (
      .clk          (clk),
      .rst_n        (rst_n),
      .write        (write_valid[channel]),
      .write_address(write_address[channel]),
      .write_data   (write_data[channel]),
      .read         (read),
      .read_address (read_address),
      .read_data    (vector_data[channel])
    );
  end

  // READ PIPELINE
  logic [1:0] sweep_valid_delay;
  logic [7:0] bin_delay [2];
  logic [1:0] mem_valid_delay;
  logic [1:0] bank_delay [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_valid_delay <= '0;
      mem_valid_delay <= '0;
    end else if (clear) begin
      sweep_valid_delay <= '0;
      mem_valid_delay <= {mem_valid_delay[0], mem_read & ~sweep_active};
    end else begin
      sweep_valid_delay <= {sweep_valid_delay[0], sweep_active};
      mem_valid_delay <= {mem_valid_delay[0], mem_read & ~sweep_active};
    end
  end

  always_ff @(posedge clk) begin
    bin_delay[0] <= sweep_address;
    bin_delay[1] <= bin_delay[0];
    bank_delay[0] <= mem_bank;
    bank_delay[1] <= bank_delay[0];
  end

  assign vector_valid = sweep_valid_delay[1];
  assign vector_bin = bin_delay[1];
  assign mem_data_valid = mem_valid_delay[1];
  assign mem_data = vector_data[bank_delay[1]];

endmodule
