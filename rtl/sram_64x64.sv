// Single-port 64x64 SRAM bank with its read data flop.
module sram_64x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write,
  input  logic        read,
  input  logic [5:0]  address,
  input  logic [63:0] data_in,
  input  logic [63:0] mask,
  output logic [63:0] data_out     // valid in the cycle after the read edge
);

  logic [63:0] macro_out;
  logic        read_pending;
  logic        data_clk;

  // MACRO
  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (enable),
    .A_WEN      (write),
    .A_REN      (read),
    .A_ADDR     (address),
    .A_DIN      (data_in),
    .A_DLY      (1'b1),
    .A_DOUT     (macro_out),
    .A_BM       (mask),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(6'd0),
    .A_BIST_DIN (64'd0),
    .A_BIST_BM  (64'd0)
  );

  // READ DATA FLOP
  // The access takes about 5.2 ns of the 6.45 ns period at the slow corner,
  // so the macro output drives the flop with no logic between. The flop is
  // clocked only in the cycle after a read and holds the word until the next.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= enable & read;
    end
  end

  clock_gate u_data_gate (
    .clk        (clk),
    .enable     (read_pending),
    .test_enable(test_mode),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_out <= macro_out;
  end

endmodule
