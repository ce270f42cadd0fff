// Logic that the result handshake adds to the released partition, in the form in which the ECO splices it in.
module garfish_chan_logic (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       ring_clk,
  input  logic       ring_rst_n,

  // RESULT HANDSHAKE
  input  logic       result_valid,     // u_ctrl.result_valid
  input  logic       result_toggle,    // u_regs.result_toggle
  input  logic       toggle_previous,  // u_regs.toggle_previous
  output logic       result_load,      // takes the place of result_valid at the held registers and the toggle

  // STATUS READ
  input  logic       ring_frame_in,    // u_ring_node.frame_previous D
  input  logic       in_frame,
  input  logic [3:0] position,
  input  logic [3:0] reg_raddr,
  input  logic [7:4] read_rest_next,   // released D of u_ring_node.read_rest[7:4]
  output logic [7:4] read_rest_d
);

  localparam logic [3:0] ADDR_STATUS = 4'h2;

  // HANDSHAKE
  logic result_acknowledge;
  logic result_idle;

  sync_2ff #(
    .WIDTH      (1),
    .RESET_VALUE(1'b0)
  ) u_acknowledge_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (toggle_previous),
    .q    (result_acknowledge)
  );

  assign result_idle = result_acknowledge == result_toggle;
  assign result_load = result_valid & result_idle;

  // MISSED RESULTS
  logic [3:0] missed_gray;
  logic [3:0] missed_binary;
  logic [3:0] missed_next;

  assign missed_binary = {missed_gray[3], missed_gray[3] ^ missed_gray[2],
                          missed_gray[3] ^ missed_gray[2] ^ missed_gray[1], ^missed_gray};
  assign missed_next = missed_binary + 4'd1;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      missed_gray <= '0;
    end else if (result_valid && !result_idle && missed_binary != 4'd15) begin
      missed_gray <= missed_next ^ {1'b0, missed_next[3:1]};
    end
  end

  logic [3:0] missed_gray_ring;
  logic [3:0] missed_count;

  sync_2ff #(
    .WIDTH      (4),
    .RESET_VALUE('0)
  ) u_missed_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (missed_gray),
    .q    (missed_gray_ring)
  );

  assign missed_count = {missed_gray_ring[3], missed_gray_ring[3] ^ missed_gray_ring[2],
                         missed_gray_ring[3] ^ missed_gray_ring[2] ^ missed_gray_ring[1], ^missed_gray_ring};

  // STATUS READ
  // The released STATUS reads 0 in bits [7:4], so the count is ORed into the
  // read data that the ring node takes in the first data nibble.
  logic status_slot;

  assign status_slot = in_frame & ring_frame_in & (position == 4'd3) & (reg_raddr == ADDR_STATUS);
  assign read_rest_d = read_rest_next | ({4{status_slot}} & missed_count);

endmodule
