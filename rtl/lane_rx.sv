// Converter lane receiver that captures 256 I and Q samples after each start.
module lane_rx
  import garfish_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        start,
  input  logic [9:0]  adc_data,
  output logic        fifo_write,
  output logic [20:0] fifo_wdata,
  output logic        busy
);

  // CAPTURE FLOPS
  // No enable, so that each pad wire ends on a bare D pin and the lane's
  // data-to-clock spread depends on the wiring alone.
  logic [SAMPLE_BITS-1:0] capture_i;
  logic [SAMPLE_BITS-1:0] capture_q;

  always_ff @(posedge clk) begin
    capture_i <= adc_data;
  end

  always_ff @(negedge clk) begin
    capture_q <= adc_data;
  end

  // START EDGE
  // Both synchroniser stages and the history flop come out of reset at 1, so
  // a start that is already high when the lane leaves reset is not an edge.
  logic start_synced;
  logic start_previous;
  logic start_rise;

  sync_2ff #(
    .WIDTH      (1),
    .RESET_VALUE(1'b1)
  ) u_start_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (start),
    .q    (start_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_previous <= 1'b1;
    end else begin
      start_previous <= start_synced;
    end
  end

  assign start_rise = start_synced & ~start_previous;

  // SAMPLE COUNT
  // taken counts the I samples of this capture; the sample whose I is taken
  // at one rising edge is complete at the next one.
  logic [8:0] taken;
  logic       taking;
  logic       held_valid;
  logic       held_first;
  logic       held_last;
  logic       write_last;

  assign taking = busy & ~taken[8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      taken <= '0;
      held_valid <= 1'b0;
      held_first <= 1'b0;
      held_last <= 1'b0;
    end else if (clear) begin
      busy <= 1'b0;
      taken <= '0;
      held_valid <= 1'b0;
      held_first <= 1'b0;
      held_last <= 1'b0;
    end else begin
      if (!busy && start_rise) begin
        busy <= 1'b1;
        taken <= '0;
      end else if (fifo_write && write_last) begin
        busy <= 1'b0;
      end

      if (taking) begin
        taken <= taken + 9'd1;
      end

      held_valid <= taking;
      held_first <= taking && taken == 9'd0;
      held_last <= taking && taken == 9'(POINTS - 1);
    end
  end

  // FIFO WORD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= 1'b0;
      write_last <= 1'b0;
      fifo_wdata <= '0;
    end else if (clear) begin
      fifo_write <= 1'b0;
      write_last <= 1'b0;
    end else begin
      fifo_write <= held_valid;
      write_last <= held_valid && held_last;
      if (held_valid) begin
        fifo_wdata <= {held_first, capture_i, capture_q};
      end
    end
  end

endmodule
