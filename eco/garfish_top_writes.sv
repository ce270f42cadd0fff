// Logic that release 1.4 adds to the top, in the form in which the spare cell ECO splices it in.
module garfish_top_writes (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       core_rst_n,

  // WRITE STROBE
  input  logic       reg_write,        // u_ring_node.reg_write
  input  logic [3:0] reg_waddr,        // u_ring_node.reg_raddr, which the node also writes with
  output logic       reg_write_taken   // takes the place of reg_write at all its functional loads
);

  localparam logic [3:0] ADDR_TIMEOUT     = 4'h3;
  localparam logic [3:0] ADDR_REP_DATA_LO = 4'hC;

  // CORE IN RESET
  // The strobe itself is gated, and not the registers' decodes, because
  // synthesis builds a decode more than once.
  logic core_running;

  sync_2ff u_core_running_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (core_rst_n),
    .q    (core_running)
  );

  assign reg_write_taken = reg_write & (core_running | (reg_waddr != ADDR_TIMEOUT && reg_waddr != ADDR_REP_DATA_LO));

endmodule
