// Pulse sequencer: accepts a trigger, starts the lanes, pops them in lockstep and ends or aborts the pulse.
module pulse_seq
  import garfish_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            clear,           // core soft reset, synchronised
  input  logic            test_mode,

  // TRIGGER AND SETTINGS
  input  logic            trigger_pad,     // asynchronous
  input  logic [3:0]      lane_enable,
  input  logic [15:0]     timeout,

  // PARTITION HANDSHAKE
  input  logic [3:0][8:0] smp_count,
  input  logic [3:0]      smp_in_reset,
  input  logic [3:0]      smp_idle,
  output logic [3:0]      lane_trigger,
  output logic            smp_pop,
  output logic            smp_flush,

  // REPLICA
  output logic            capturing,
  output logic            prefetch,
  output logic            pop,             // decided this cycle, reaches the pins next cycle
  input  logic            rep_dropped,

  // TRANSPOSE AND SPATIAL STAGE
  input  logic [3:0]      bin_last,
  output logic            sweep_start,
  output logic [3:0]      included,        // lanes of the last accepted pulse
  output logic            datapath_clear,
  input  logic            angle_done,

  // STATUS AND RESULTS
  output logic            busy,
  output logic            aborted,
  output logic            dropped,
  output logic [3:0]      late_lanes,
  output logic [7:0]      ignored_count,
  output logic [7:0]      abort_count,
  output logic            result_valid,
  output logic [15:0]     capture_cycles,
  output logic [15:0]     pulse_cycles
);

  typedef enum logic [2:0] {
    IDLE,
    CAPTURE,
    TRANSFORM,
    SPATIAL,
    FINISH,
    ABORT
  } state_t;

  state_t state;

  // TRIGGER EDGE
  logic trigger_level;
  logic trigger_history;
  logic trigger_rise;

  sync_2ff u_trigger_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (trigger_pad),
    .q    (trigger_level)
  );

  // The history resets to 1, so a trigger held high through reset is no edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_history <= 1'b1;
    end else begin
      trigger_history <= trigger_level;
    end
  end

  assign trigger_rise = trigger_level & ~trigger_history;

  // PARTITION INPUTS
  logic [3:0][8:0] count_seen;
  logic [3:0]      in_reset_seen;
  logic [3:0]      idle_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_seen <= '0;
      in_reset_seen <= '0;
      idle_seen <= '0;
    end else begin
      count_seen <= smp_count;
      in_reset_seen <= smp_in_reset;
      idle_seen <= smp_idle;
    end
  end

  // ACCEPTANCE
  logic [3:0] candidates;
  logic       accept;
  logic       ignore;

  assign candidates = lane_enable & ~in_reset_seen;
  assign accept = trigger_rise && state == IDLE && candidates != 4'd0 && (candidates & ~idle_seen) == 4'd0;
  assign ignore = trigger_rise && !accept;

  // LOCKSTEP POP
  logic [8:0] pop_count;
  logic       start_active;
  logic [3:0] lane_ahead;

  for (genvar lane = 0; lane < 4; lane++) begin : gen_ahead
    assign lane_ahead[lane] = !included[lane] || count_seen[lane] > pop_count;
  end

  // Counts seen during the start pulse may still be those of the last pulse,
  // so no pop is decided before the start pulse has ended.
  assign pop = capturing && !start_active && !pop_count[8] && &lane_ahead;

  // A lane that is not ahead of the pops issued, this cycle's pop included,
  // holds the next pop back.
  logic [8:0] pops_issued;
  logic [3:0] lane_behind;

  assign pops_issued = pop_count + 9'(pop);

  for (genvar lane = 0; lane < 4; lane++) begin : gen_behind
    assign lane_behind[lane] = count_seen[lane] <= pops_issued;
  end

  // ABORT
  // TIMEOUT is taken at acceptance, so a write during a pulse acts on the next.
  logic [15:0] cycle_count;
  logic [15:0] next_cycle_count;
  logic [15:0] pulse_timeout;
  logic        active;
  logic        lane_lost;
  logic        timed_out;
  logic        abort;

  assign active = state == CAPTURE || state == TRANSFORM || state == SPATIAL || state == FINISH;
  assign lane_lost = (included & in_reset_seen) != 4'd0;
  assign timed_out = capturing && cycle_count >= pulse_timeout;
  assign next_cycle_count = &cycle_count ? cycle_count : cycle_count + 16'd1;
  assign abort = active && (lane_lost || timed_out);

  // SEQUENCE
  logic [2:0] start_count;
  logic [5:0] flush_count;
  logic [3:0] bins_done;
  logic       abandon;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= 1'b0;
      capturing <= 1'b0;
      prefetch <= 1'b0;
      lane_trigger <= '0;
      start_active <= 1'b0;
      start_count <= '0;
      pop_count <= '0;
      smp_pop <= 1'b0;
      smp_flush <= 1'b0;
      flush_count <= '0;
      bins_done <= '0;
      sweep_start <= 1'b0;
      result_valid <= 1'b0;
      cycle_count <= '0;
      pulse_timeout <= 16'(TIMEOUT_DEFAULT);
      abandon <= 1'b0;
    end else if (clear) begin
      state <= IDLE;
      busy <= 1'b0;
      capturing <= 1'b0;
      prefetch <= 1'b0;
      lane_trigger <= '0;
      start_active <= 1'b0;
      start_count <= '0;
      pop_count <= '0;
      smp_pop <= 1'b0;
      smp_flush <= !test_mode;
      flush_count <= '0;
      bins_done <= '0;
      sweep_start <= 1'b0;
      result_valid <= 1'b0;
      cycle_count <= '0;
      abandon <= 1'b0;
    end else begin
      prefetch <= 1'b0;
      smp_pop <= pop;
      smp_flush <= state == ABORT && flush_count < 6'(FLUSH_CYCLES - 1) && !test_mode;
      sweep_start <= 1'b0;
      result_valid <= 1'b0;
      abandon <= 1'b0;
      bins_done <= bins_done | bin_last;

      if (busy) begin
        cycle_count <= next_cycle_count;
      end

      if (pop) begin
        pop_count <= pop_count + 9'd1;
      end

      // start pulse, eight cycles
      if (start_active) begin
        start_count <= start_count + 3'd1;
        if (start_count == 3'(START_CYCLES - 1)) begin
          start_active <= 1'b0;
          lane_trigger <= '0;
        end
      end

      if (accept) begin
        state <= CAPTURE;
        busy <= 1'b1;
        capturing <= 1'b1;
        prefetch <= 1'b1;
        lane_trigger <= candidates;
        start_active <= 1'b1;
        start_count <= '0;
        pop_count <= '0;
        bins_done <= ~candidates;
        cycle_count <= '0;
        pulse_timeout <= timeout;
      end else if (abort) begin
        state <= ABORT;
        capturing <= 1'b0;
        lane_trigger <= '0;
        start_active <= 1'b0;
        smp_flush <= !test_mode;
        flush_count <= '0;
        abandon <= 1'b1;
      end else begin
        case (state)
          CAPTURE: begin
            if (pop && pop_count == 9'd255) begin
              state <= TRANSFORM;
              capturing <= 1'b0;
            end
          end
          TRANSFORM: begin
            if (bins_done == 4'hF) begin
              state <= SPATIAL;
              sweep_start <= 1'b1;
            end
          end
          SPATIAL: begin
            if (angle_done) begin
              state <= FINISH;
            end
          end
          FINISH: begin
            if ((included & ~idle_seen) == 4'd0) begin
              state <= IDLE;
              busy <= 1'b0;
              result_valid <= 1'b1;
            end
          end
          // A flushed FIFO reports its sides active again up to 13 cycles
          // after the flush, so the sequencer stays busy 32 cycles longer. A
          // trigger right after an abort then cannot leave a lane out.
          ABORT: begin
            flush_count <= flush_count + 6'd1;
            if (flush_count == 6'(FLUSH_CYCLES + 31)) begin
              state <= IDLE;
              busy <= 1'b0;
            end
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  assign datapath_clear = clear | abandon;

  // STATUS AND COUNTS
  // These survive the core soft reset, which only ends the pulse in progress.
  logic [15:0] first_pop_cycle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pop_cycle <= '0;
      included <= '0;
      aborted <= 1'b0;
      dropped <= 1'b0;
      late_lanes <= '0;
      ignored_count <= '0;
      abort_count <= '0;
      capture_cycles <= '0;
      pulse_cycles <= '0;
    end else if (!clear) begin
      if (accept) begin
        included <= candidates;
        aborted <= 1'b0;
        dropped <= 1'b0;
        late_lanes <= '0;
      end

      if (ignore) begin
        ignored_count <= ignored_count + 8'd1;
      end

      if (rep_dropped) begin
        dropped <= 1'b1;
      end

      // Once the 256th pop is out no lane holds the pops back, so a later
      // abort names only the lanes that reported reset.
      if (abort) begin
        aborted <= 1'b1;
        abort_count <= abort_count + 8'd1;
        late_lanes <= included & (({4{capturing}} & lane_behind) | in_reset_seen);
      end

      // capture window, from the first pop to the 256th, both included
      if (state == CAPTURE && !abort && pop && pop_count == 9'd0) begin
        first_pop_cycle <= cycle_count;
      end

      if (state == CAPTURE && !abort && pop && pop_count == 9'd255) begin
        capture_cycles <= cycle_count - first_pop_cycle + 16'd1;
      end

      if (state == FINISH && !abort && (included & ~idle_seen) == 4'd0) begin
        pulse_cycles <= next_cycle_count;
      end
    end
  end

endmodule
