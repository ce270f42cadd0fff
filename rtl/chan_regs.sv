// Partition node registers, with the results and status brought over from the core clock.
module chan_regs (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [3:0]  reg_raddr,
  output logic [15:0] reg_rdata,
  input  logic        reg_write,
  input  logic [3:0]  reg_waddr,
  input  logic [15:0] reg_wdata,
  output logic        lane_reset,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        result_valid,
  input  logic [7:0]  peak_bin,
  input  logic [15:0] delay,
  input  logic [15:0] phase,
  input  logic [15:0] peak_mag,
  input  logic [3:0]  exponent,
  input  logic [15:0] xform_cycles,
  input  logic [9:0]  first_i,
  input  logic [9:0]  first_q,
  input  logic        status_in_reset,
  input  logic        status_busy,
  input  logic        status_overflow,
  input  logic        status_first_error
);

  localparam logic [15:0] PARTITION_ID = 16'h6A5C;

  localparam logic [3:0] ADDR_ID           = 4'h0;
  localparam logic [3:0] ADDR_CONTROL      = 4'h1;
  localparam logic [3:0] ADDR_STATUS       = 4'h2;
  localparam logic [3:0] ADDR_PEAK_BIN     = 4'h3;
  localparam logic [3:0] ADDR_DELAY        = 4'h4;
  localparam logic [3:0] ADDR_PHASE        = 4'h5;
  localparam logic [3:0] ADDR_PEAK_MAG     = 4'h6;
  localparam logic [3:0] ADDR_EXPONENT     = 4'h7;
  localparam logic [3:0] ADDR_XFORM_CYCLES = 4'h8;
  localparam logic [3:0] ADDR_FIRST_I      = 4'h9;
  localparam logic [3:0] ADDR_FIRST_Q      = 4'hA;

  // RESULTS HELD IN THE CORE
  // The core copy stays unchanged until the next result, which comes
  // thousands of core cycles later, long after the ring has taken it.
  logic [7:0]  held_peak_bin;
  logic [15:0] held_delay;
  logic [15:0] held_phase;
  logic [15:0] held_peak_mag;
  logic [3:0]  held_exponent;
  logic [15:0] held_xform_cycles;
  logic [9:0]  held_first_i;
  logic [9:0]  held_first_q;
  logic        result_toggle;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      held_peak_bin <= '0;
      held_delay <= '0;
      held_phase <= '0;
      held_peak_mag <= '0;
      held_exponent <= '0;
      held_xform_cycles <= '0;
      held_first_i <= '0;
      held_first_q <= '0;
      result_toggle <= 1'b0;
    end else if (result_valid) begin
      held_peak_bin <= peak_bin;
      held_delay <= delay;
      held_phase <= phase;
      held_peak_mag <= peak_mag;
      held_exponent <= exponent;
      held_xform_cycles <= xform_cycles;
      held_first_i <= first_i;
      held_first_q <= first_q;
      result_toggle <= ~result_toggle;
    end
  end

  // RESULT CROSSING
  logic toggle_synced;
  logic toggle_previous;
  logic result_arrived;

  sync_2ff #(
    .WIDTH      (1),
    .RESET_VALUE(1'b0)
  ) u_result_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (result_toggle),
    .q    (toggle_synced)
  );

  assign result_arrived = toggle_synced ^ toggle_previous;

  // RING REGISTERS
  logic [7:0]  peak_bin_reg;
  logic [15:0] delay_reg;
  logic [15:0] phase_reg;
  logic [15:0] peak_mag_reg;
  logic [3:0]  exponent_reg;
  logic [15:0] xform_cycles_reg;
  logic [9:0]  first_i_reg;
  logic [9:0]  first_q_reg;
  logic [7:0]  result_count;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      toggle_previous <= 1'b0;
      peak_bin_reg <= '0;
      delay_reg <= '0;
      phase_reg <= '0;
      peak_mag_reg <= '0;
      exponent_reg <= '0;
      xform_cycles_reg <= '0;
      first_i_reg <= '0;
      first_q_reg <= '0;
      result_count <= '0;
    end else begin
      toggle_previous <= toggle_synced;
      if (result_arrived) begin
        peak_bin_reg <= held_peak_bin;
        delay_reg <= held_delay;
        phase_reg <= held_phase;
        peak_mag_reg <= held_peak_mag;
        exponent_reg <= held_exponent;
        xform_cycles_reg <= held_xform_cycles;
        first_i_reg <= held_first_i;
        first_q_reg <= held_first_q;
        result_count <= result_count + 8'd1;
      end
    end
  end

  // CONTROL
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      lane_reset <= 1'b0;
    end else if (reg_write && reg_waddr == ADDR_CONTROL) begin
      lane_reset <= reg_wdata[0];
    end
  end

  // STATUS
  logic [3:0] status_synced;

  sync_2ff #(
    .WIDTH      (4),
    .RESET_VALUE('0)
  ) u_status_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    ({status_first_error, status_overflow, status_busy, status_in_reset}),
    .q    (status_synced)
  );

  // READ MULTIPLEXER
  always_comb begin
    reg_rdata = '0;
    case (reg_raddr)
      ADDR_ID:           reg_rdata = PARTITION_ID;
      ADDR_CONTROL:      reg_rdata = {15'd0, lane_reset};
      ADDR_STATUS:       reg_rdata = {result_count, 4'd0, status_synced};
      ADDR_PEAK_BIN:     reg_rdata = {8'd0, peak_bin_reg};
      ADDR_DELAY:        reg_rdata = delay_reg;
      ADDR_PHASE:        reg_rdata = phase_reg;
      ADDR_PEAK_MAG:     reg_rdata = peak_mag_reg;
      ADDR_EXPONENT:     reg_rdata = {12'd0, exponent_reg};
      ADDR_XFORM_CYCLES: reg_rdata = xform_cycles_reg;
      ADDR_FIRST_I:      reg_rdata = {6'd0, first_i_reg};
      ADDR_FIRST_Q:      reg_rdata = {6'd0, first_q_reg};
      default:           reg_rdata = '0;
    endcase
  end

endmodule
