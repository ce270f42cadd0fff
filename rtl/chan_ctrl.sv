// Pulse control of the channel in the core clock domain.
module chan_ctrl
  import garfish_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,

  // PORT INPUTS, REGISTERED AT THE PINS
  input  logic                      start,
  input  logic                      pop,
  input  logic                      flush,
  input  logic [31:0]               replica,

  // LANE SIDE, SYNCHRONISED
  input  logic                      lane_reset,   // soft reset from the ring registers
  input  logic                      lane_clear,   // lane side in clear
  output logic                      lane_clear_request,  // held until acknowledged
  input  logic                      lane_busy,    // capture in progress

  // FIFO READ SIDE
  output logic                      fifo_clear,
  output logic                      fifo_read,
  input  logic [FIFO_ADDR_BITS:0]   fifo_level,
  input  logic                      fifo_write_active,
  input  logic                      fifo_data_valid,
  input  logic [20:0]               fifo_data,    // {first, I, Q}

  // SAMPLES TO THE DECHIRP
  output logic                      pulse_clear,
  output logic                      sample_valid,
  output logic [7:0]                sample_index,
  output logic [19:0]               sample,
  output logic [31:0]               sample_replica,
  input  logic                      units_busy,

  // RESULTS
  input  logic                      peak_done,
  input  logic                      phase_done,
  output logic                      result_valid,
  output logic [9:0]                first_i,
  output logic [9:0]                first_q,
  output logic                      status_busy,
  output logic                      status_first_error,

  // HANDSHAKE PORTS
  output logic [8:0]                smp_count,
  output logic                      smp_in_reset,
  output logic                      smp_idle
);

  // CLEARS
  // The flush and the lane soft reset act synchronously here.
  logic soft_request;

  assign soft_request = (flush | lane_reset) & ~test_mode;
  assign pulse_clear = flush & ~test_mode;
  assign fifo_clear = soft_request;

  // LANE CLEAR HANDSHAKE
  // The request to the lane side is held until the lane acknowledges it, so a
  // lane whose clock has stopped acts on it once the clock runs again. A clear
  // wanted while the last acknowledge is still falling waits for it, so that
  // every request meets an acknowledge of its own.
  logic clear_pending;
  logic clear_wanted;

  assign clear_wanted = soft_request | clear_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_clear_request <= 1'b0;
      clear_pending <= 1'b0;
    end else if (lane_clear_request) begin
      lane_clear_request <= soft_request | ~lane_clear;
      clear_pending <= 1'b0;
    end else begin
      lane_clear_request <= clear_wanted & ~lane_clear;
      clear_pending <= clear_wanted & lane_clear;
    end
  end

  // START PULSE
  // The history flop resets to 1, so that a start already high when the core
  // leaves reset is not taken as an edge.
  logic start_previous;
  logic start_rise;

  assign start_rise = start & ~start_previous;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_previous <= 1'b1;
    end else begin
      start_previous <= start;
    end
  end

  // RESULT COLLECTION
  // The units hold their results until the next pulse reaches them, and the
  // ring registers take them all in the cycle of result_valid.
  logic pulse_active;
  logic peak_ready;
  logic phase_ready;
  logic collect;

  assign collect = peak_ready & phase_ready & ~pulse_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse_active <= 1'b0;
      peak_ready <= 1'b0;
      phase_ready <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      if (pulse_clear || collect) begin
        pulse_active <= 1'b0;
      end else if (start_rise) begin
        pulse_active <= 1'b1;
      end
      if (pulse_clear || collect) begin
        peak_ready <= 1'b0;
        phase_ready <= 1'b0;
      end else begin
        if (peak_done) begin
          peak_ready <= 1'b1;
        end
        if (phase_done) begin
          phase_ready <= 1'b1;
        end
      end
      result_valid <= collect;
    end
  end

  // POPS
  // A pop is taken only from a FIFO that holds a word, and at most 256 a pulse.
  // The count returns to 0 when the pulse ends, before smp_idle rises, so that
  // the next pulse never starts against the last one's count.
  logic [8:0] pop_count;
  logic       fifo_empty;

  assign fifo_empty = fifo_level == '0;
  assign fifo_read = pop & ~fifo_empty & ~pop_count[8] & ~fifo_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_count <= '0;
      sample_index <= '0;
      sample_replica <= '0;
    end else begin
      if (fifo_clear || start_rise || collect) begin
        pop_count <= '0;
      end else if (fifo_read) begin
        pop_count <= pop_count + 9'd1;
      end
      if (fifo_read) begin
        sample_index <= pop_count[7:0];
        sample_replica <= replica;
      end
    end
  end

  assign sample_valid = fifo_data_valid & ~fifo_clear;
  assign sample = fifo_data[19:0];

  // FIRST SAMPLE
  logic first_pop;

  assign first_pop = sample_valid && sample_index == 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_first_error <= 1'b0;
      first_i <= '0;
      first_q <= '0;
    end else begin
      if (start_rise) begin
        status_first_error <= 1'b0;
      end else if (first_pop && !fifo_data[20]) begin
        status_first_error <= 1'b1;
      end
      if (first_pop) begin
        first_i <= fifo_data[19:10];
        first_q <= fifo_data[9:0];
      end
    end
  end

  // HANDSHAKE PORTS
  // After a flush or a soft reset the channel reports reset, and so not idle,
  // until the lane side has taken and released its clear and both sides of
  // the FIFO are active again.
  logic in_reset;
  logic idle;

  assign in_reset = soft_request | clear_pending | lane_clear_request | lane_clear | ~fifo_write_active;
  assign idle = ~(in_reset | pulse_active | lane_busy | ~fifo_empty | units_busy | peak_ready | phase_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_count <= '0;
      smp_in_reset <= 1'b1;
      smp_idle <= 1'b0;
      status_busy <= 1'b1;
    end else begin
      smp_count <= pop_count + 9'(fifo_level);
      smp_in_reset <= in_reset;
      smp_idle <= idle;
      status_busy <= ~idle;
    end
  end

endmodule
