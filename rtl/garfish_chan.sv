// Channel partition: lane capture, dechirp, transform, peak, phase and ring node.
module garfish_chan
  import garfish_pkg::*;
(
  input  logic        adc_clk,
  input  logic [9:0]  adc_data,
  input  logic        trigger,
  input  logic        core_clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic [31:0] rep_data,
  input  logic        smp_pop,
  input  logic        smp_flush,
  output logic [8:0]  smp_count,
  output logic        smp_in_reset,
  output logic        smp_idle,
  output logic        bin_valid,
  output logic [7:0]  bin_addr,
  output logic [31:0] bin_data,
  output logic [3:0]  bin_exp,
  input  logic [3:0]  ring_in,
  input  logic        ring_frame_in,
  output logic [3:0]  ring_out,
  output logic        ring_frame_out,
  input  logic        test_mode,
  // The flow stitches the chain and connects these two.
  // verilator lint_off UNUSEDSIGNAL
  input  logic        scan_en,
  input  logic        scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic        scan_out
);

  // LANE INPUTS
  // The lane's clock and data pass identical edge trims behind their pins,
  // which cancel the input pads' slower fall.
  logic       adc_clk_trimmed;
  logic [9:0] adc_data_trimmed;

  edge_trim u_adc_clk_trim (
    .in (adc_clk),
    .out(adc_clk_trimmed)
  );

  for (genvar bit_index = 0; bit_index < 10; bit_index++) begin : gen_adc_trim
    edge_trim u_trim (
      .in (adc_data[bit_index]),
      .out(adc_data_trimmed[bit_index])
    );
  end

  // CLOCK ROOTS
  logic adc_clock;
  logic ring_clock;

  clock_mux u_adc_clock_mux (
    .clk_func   (adc_clk_trimmed),
    .clk_test   (core_clk),
    .select_test(test_mode),
    .clk_out    (adc_clock)
  );

  clock_mux u_ring_clock_mux (
    .clk_func   (ring_clk),
    .clk_test   (core_clk),
    .select_test(test_mode),
    .clk_out    (ring_clock)
  );

  // RESETS
  logic core_rst_n;
  logic adc_rst_n;
  logic ring_rst_n;

  reset_sync u_core_reset_sync (
    .clk      (core_clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  reset_sync u_adc_reset_sync (
    .clk      (adc_clock),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(adc_rst_n)
  );

  reset_sync u_ring_reset_sync (
    .clk      (ring_clock),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(ring_rst_n)
  );

  // CORE PORT INPUTS
  logic        trigger_q;
  logic        pop_q;
  logic        flush_q;
  logic [31:0] replica_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      trigger_q <= 1'b0;
      pop_q <= 1'b0;
      flush_q <= 1'b0;
      replica_q <= '0;
    end else begin
      trigger_q <= trigger;
      pop_q <= smp_pop;
      flush_q <= smp_flush;
      replica_q <= rep_data;
    end
  end

  // LANE CLEAR
  // The core holds its clear request until the lane side has acknowledged
  // it, and the acknowledge goes back to the core from a flop of its own.
  logic lane_reset;
  logic lane_clear_request;
  logic lane_request;
  logic lane_clear;
  logic lane_clear_state;

  sync_2ff u_lane_request_sync (
    .clk  (adc_clock),
    .rst_n(adc_rst_n),
    .d    (lane_clear_request),
    .q    (lane_request)
  );

  assign lane_clear = lane_request & ~test_mode;

  always_ff @(posedge adc_clock or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      lane_clear_state <= 1'b0;
    end else begin
      lane_clear_state <= lane_clear;
    end
  end

  // LANE CAPTURE
  logic        fifo_write;
  logic [20:0] fifo_write_data;
  logic        lane_busy;

  lane_rx u_lane_rx (
    .clk       (adc_clock),
    .rst_n     (adc_rst_n),
    .clear     (lane_clear),
    .start     (trigger_q),
    .adc_data  (adc_data_trimmed),
    .fifo_write(fifo_write),
    .fifo_wdata(fifo_write_data),
    .busy      (lane_busy)
  );

  // OVERFLOW FLAG
  // Held in the lane domain from a dropped word until the first sample of the
  // next capture.
  logic fifo_overflow;
  logic lane_overflow;

  always_ff @(posedge adc_clock or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      lane_overflow <= 1'b0;
    end else if (fifo_overflow) begin
      lane_overflow <= 1'b1;
    end else if (fifo_write && fifo_write_data[20]) begin
      lane_overflow <= 1'b0;
    end
  end

  // SAMPLE FIFO
  logic                    fifo_clear;
  logic                    fifo_read;
  logic [20:0]             fifo_read_data;
  logic                    fifo_data_valid;
  logic [FIFO_ADDR_BITS:0] fifo_level;
  logic                    fifo_write_active;

  cdc_fifo #(
    .WIDTH(21),
    .DEPTH(FIFO_DEPTH)
  ) u_fifo (
    .wr_clk       (adc_clock),
    .wr_rst_n     (adc_rst_n),
    .wr_clear     (lane_clear),
    .wr_en        (fifo_write),
    .wr_data      (fifo_write_data),
    .wr_overflow  (fifo_overflow),
    .rd_clk       (core_clk),
    .rd_rst_n     (core_rst_n),
    .rd_clear     (fifo_clear),
    .rd_en        (fifo_read),
    .rd_data      (fifo_read_data),
    .rd_data_valid(fifo_data_valid),
    .rd_level     (fifo_level),
    .rd_wr_active (fifo_write_active)
  );

  // LANE STATE INTO THE CORE
  logic lane_busy_core;
  logic lane_clear_core;
  logic lane_overflow_core;
  logic lane_reset_core;

  sync_2ff #(
    .WIDTH(3)
  ) u_lane_state_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    ({lane_busy, lane_clear_state, lane_overflow}),
    .q    ({lane_busy_core, lane_clear_core, lane_overflow_core})
  );

  sync_2ff u_lane_reset_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (lane_reset),
    .q    (lane_reset_core)
  );

  // PULSE CONTROL
  logic        pulse_clear;
  logic        sample_valid;
  logic [7:0]  sample_index;
  logic [19:0] sample;
  logic [31:0] sample_replica;
  logic        units_busy;
  logic        peak_done;
  logic        phase_done;
  logic        result_valid;
  logic [9:0]  first_i;
  logic [9:0]  first_q;
  logic        status_busy;
  logic        status_first_error;

  chan_ctrl u_ctrl (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .start              (trigger_q),
    .pop                (pop_q),
    .flush              (flush_q),
    .replica            (replica_q),
    .lane_reset         (lane_reset_core),
    .lane_clear         (lane_clear_core),
    .lane_clear_request (lane_clear_request),
    .lane_busy          (lane_busy_core),
    .fifo_clear         (fifo_clear),
    .fifo_read          (fifo_read),
    .fifo_level         (fifo_level),
    .fifo_write_active  (fifo_write_active),
    .fifo_data_valid    (fifo_data_valid),
    .fifo_data          (fifo_read_data),
    .pulse_clear        (pulse_clear),
    .sample_valid       (sample_valid),
    .sample_index       (sample_index),
    .sample             (sample),
    .sample_replica     (sample_replica),
    .units_busy         (units_busy),
    .peak_done          (peak_done),
    .phase_done         (phase_done),
    .result_valid       (result_valid),
    .first_i            (first_i),
    .first_q            (first_q),
    .status_busy        (status_busy),
    .status_first_error (status_first_error),
    .smp_count          (smp_count),
    .smp_in_reset       (smp_in_reset),
    .smp_idle           (smp_idle)
  );

  // DECHIRP
  logic        point_valid;
  logic [7:0]  point_index;
  logic [31:0] point;
  logic        dechirp_busy;

  dechirp u_dechirp (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .clear     (pulse_clear),
    .in_valid  (sample_valid),
    .in_index  (sample_index),
    .in_sample (sample),
    .in_replica(sample_replica),
    .out_valid (point_valid),
    .out_index (point_index),
    .out_point (point),
    .busy      (dechirp_busy)
  );

  // TRANSFORM
  logic        read_valid;
  logic [7:0]  read_bin;
  logic        read_data_valid;
  logic [31:0] read_data;
  logic        engine_done;
  logic        engine_busy;
  logic [3:0]  engine_exponent;
  logic [15:0] engine_cycles;

  fft_engine u_engine (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .clear          (pulse_clear),
    .test_mode      (test_mode),
    .load_valid     (point_valid),
    .load_index     (point_index),
    .load_data      (point),
    .read_valid     (read_valid),
    .read_bin       (read_bin),
    .read_data_valid(read_data_valid),
    .read_data      (read_data),
    .done           (engine_done),
    .busy           (engine_busy),
    .exponent       (engine_exponent),
    .xform_cycles   (engine_cycles)
  );

  // READ-OUT
  logic bin_out_busy;

  bin_out u_bin_out (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .clear          (pulse_clear),
    .engine_done    (engine_done),
    .engine_exponent(engine_exponent),
    .read_valid     (read_valid),
    .read_bin       (read_bin),
    .read_data_valid(read_data_valid),
    .read_data      (read_data),
    .bin_valid      (bin_valid),
    .bin_addr       (bin_addr),
    .bin_data       (bin_data),
    .bin_exp        (bin_exp),
    .busy           (bin_out_busy)
  );

  // PEAK AND DELAY
  logic        located;
  logic [7:0]  peak_bin;
  logic [15:0] peak_mag;
  logic [31:0] peak_point;
  logic [15:0] delay;
  logic        peak_busy;

  peak_interp u_peak (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .clear     (pulse_clear),
    .bin_valid (bin_valid),
    .bin_index (bin_addr),
    .bin_point (bin_data),
    .located   (located),
    .peak_bin  (peak_bin),
    .peak_mag  (peak_mag),
    .peak_point(peak_point),
    .done      (peak_done),
    .delay     (delay),
    .busy      (peak_busy)
  );

  // PHASE
  logic        cordic_busy;
  logic [15:0] phase;

  cordic_phase u_cordic (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .clear(pulse_clear),
    .start(located),
    .point(peak_point),
    .busy (cordic_busy),
    .done (phase_done),
    .phase(phase)
  );

  assign units_busy = dechirp_busy | engine_busy | bin_out_busy | peak_busy | cordic_busy;

  // RING NODE AND REGISTERS
  logic [3:0]  reg_raddr;
  logic [15:0] reg_rdata;
  logic        reg_write;
  logic [3:0]  reg_waddr;
  logic [15:0] reg_wdata;

  ring_node u_ring_node (
    .clk           (ring_clock),
    .rst_n         (ring_rst_n),
    .ring_in       (ring_in),
    .ring_frame_in (ring_frame_in),
    .ring_out      (ring_out),
    .ring_frame_out(ring_frame_out),
    .reg_raddr     (reg_raddr),
    .reg_rdata     (reg_rdata),
    .reg_write     (reg_write),
    .reg_waddr     (reg_waddr),
    .reg_wdata     (reg_wdata)
  );

  chan_regs u_regs (
    .ring_clk          (ring_clock),
    .ring_rst_n        (ring_rst_n),
    .reg_raddr         (reg_raddr),
    .reg_rdata         (reg_rdata),
    .reg_write         (reg_write),
    .reg_waddr         (reg_waddr),
    .reg_wdata         (reg_wdata),
    .lane_reset        (lane_reset),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .result_valid      (result_valid),
    .peak_bin          (peak_bin),
    .delay             (delay),
    .phase             (phase),
    .peak_mag          (peak_mag),
    .exponent          (bin_exp),
    .xform_cycles      (engine_cycles),
    .first_i           (first_i),
    .first_q           (first_q),
    .status_in_reset   (smp_in_reset),
    .status_busy       (status_busy),
    .status_overflow   (lane_overflow_core),
    .status_first_error(status_first_error)
  );

  // SCAN
  assign scan_out = 1'b0;

endmodule
