// Logic that the result handshake adds to the released top, in the form in which the ECO splices it in.
module garfish_top_logic (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       ring_clk,
  input  logic       ring_rst_n,

  // RESULT HANDSHAKE
  input  logic       result_valid,     // u_pulse_seq.result_valid
  input  logic       result_toggle,    // u_top_regs.result_toggle
  input  logic       toggle_seen,      // u_top_regs.core_toggle_seen[0]
  output logic       result_load,      // takes the place of result_valid at the held registers and the toggle

  // STATUS READ
  input  logic       ring_frame_in,    // the ring_frame_in pad's output
  input  logic       frame_previous_n, // u_ring_node.frame_previous Q, which holds the complement
  input  logic       in_frame,
  input  logic [3:0] position,
  input  logic       serve_read,
  input  logic [3:0] reg_raddr,
  input  logic [3:0] ring_out_next,    // released D of u_ring_node.ring_out
  output logic [3:0] ring_out_d,
  input  logic [3:0] change_next,      // released D of u_ring_node.change
  output logic [3:0] change_d
);

  localparam logic [3:0] ADDR_STATUS = 4'h2;

  // HANDSHAKE
  logic result_acknowledge;
  logic result_idle;

  sync_2ff u_acknowledge_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (toggle_seen),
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
    .WIDTH(4)
  ) u_missed_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (missed_gray),
    .q    (missed_gray_ring)
  );

  assign missed_count = {missed_gray_ring[3], missed_gray_ring[3] ^ missed_gray_ring[2],
                         missed_gray_ring[3] ^ missed_gray_ring[2] ^ missed_gray_ring[1], ^missed_gray_ring};

  // STATUS READ
  // The released STATUS reads 0 in bits [15:12], which leave the node in the
  // first data nibble. The count is ORed into that nibble, and the node's
  // running change record, from which it corrects the check nibble, takes
  // the same bits. A frame head outranks the data nibble in the node, so the
  // term also needs the strobe to have been high in the cycle before.
  logic status_slot;
  logic [3:0] status_nibble;

  assign status_slot = in_frame & ring_frame_in & ~frame_previous_n & (position == 4'd3) & serve_read
                       & (reg_raddr == ADDR_STATUS);
  assign status_nibble = {4{status_slot}} & missed_count;
  assign ring_out_d = ring_out_next | status_nibble;
  assign change_d = change_next ^ status_nibble;

endmodule
