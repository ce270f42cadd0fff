// Read-out of the transformed bins to the transpose bank, in natural order.
module bin_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        engine_done,
  input  logic [3:0]  engine_exponent,
  output logic        read_valid,
  output logic [7:0]  read_bin,
  input  logic        read_data_valid,
  input  logic [31:0] read_data,
  output logic        bin_valid,
  output logic [7:0]  bin_addr,
  output logic [31:0] bin_data,
  output logic [3:0]  bin_exp,
  output logic        busy
);

  // READ REQUESTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_bin <= '0;
    end else if (clear) begin
      read_valid <= 1'b0;
    end else if (engine_done) begin
      read_valid <= 1'b1;
      read_bin <= '0;
    end else if (read_valid) begin
      read_bin <= read_bin + 8'd1;
      if (read_bin == 8'd255) begin
        read_valid <= 1'b0;
      end
    end
  end

  // BINS TO THE PORTS
  // Returned words are taken only during a read-out, so that a word still in
  // the engine's read pipeline when a flush arrives never reaches the port.
  logic       active;
  logic       accept;
  logic [7:0] next_addr;

  assign accept = read_data_valid & active & ~clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      next_addr <= '0;
      bin_valid <= 1'b0;
      bin_addr <= '0;
      bin_data <= '0;
    end else begin
      bin_valid <= accept;
      if (accept) begin
        bin_addr <= next_addr;
        bin_data <= read_data;
        next_addr <= next_addr + 8'd1;
      end
      if (clear) begin
        active <= 1'b0;
      end else if (engine_done) begin
        active <= 1'b1;
        next_addr <= '0;
      end else if (accept && next_addr == 8'd255) begin
        active <= 1'b0;
      end
    end
  end

  // BLOCK EXPONENT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_exp <= '0;
    end else if (engine_done) begin
      bin_exp <= engine_exponent;
    end
  end

  assign busy = active | bin_valid;

endmodule
