// Two-port 256x32 bank on the kit macro, written on port A and read on port B.
module sram_2p_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data      // word of the read two cycles back, held until the next read
);

  logic [31:0] macro_data;

  // MACRO
  // Port A only writes and port B only reads. The macro has no collision
  // handling, so its users keep the two ports off one address in one cycle.
  /* verilator lint_off PINCONNECTEMPTY */
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (write),
    .A_WEN      (write),
    .A_REN      (1'b0),
    .A_ADDR     (write_address),
    .A_DIN      (write_data),
    .A_DLY      (1'b1),
    .A_DOUT     (),
    .A_BM       ({32{1'b1}}),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN (32'd0),
    .A_BIST_BM  (32'd0),
    .B_CLK      (clk),
    .B_MEN      (read),
    .B_WEN      (1'b0),
    .B_REN      (read),
    .B_ADDR     (read_address),
    .B_DIN      (32'd0),
    .B_DLY      (1'b1),
    .B_DOUT     (macro_data),
    .B_BM       (32'd0),
    .B_BIST_CLK (1'b0),
    .B_BIST_EN  (1'b0),
    .B_BIST_MEN (1'b0),
    .B_BIST_WEN (1'b0),
    .B_BIST_REN (1'b0),
    .B_BIST_ADDR(8'd0),
    .B_BIST_DIN (32'd0),
    .B_BIST_BM  (32'd0)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= macro_data;
    end
  end

endmodule
