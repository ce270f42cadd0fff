// Reset synchroniser that asserts at once and releases on the second clock edge.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Scan shift must never reset a flop, so the pad reset bypasses both stages.
  // The bypass is one kit mux cell, because a select built of gates can pulse
  // the reset when test_mode and an input change together.
  sg13g2_mux2_2 u_bypass (
    .A0(second_stage),
    .A1(rst_n_in),
    .S (test_mode),
    .X (rst_n_out)
  );

endmodule
