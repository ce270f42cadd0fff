// Sequencer of the FFT load, its eight stages and the read-out of the bins.
module fft_ctrl
  import garfish_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        clear,
  input  logic                        load_valid,
  input  logic [7:0]                  load_index,
  input  logic [1:0][2:0]             load_top,        // bits 15:13 of re and im
  input  logic                        read_valid,
  input  logic [7:0]                  read_bin,
  output logic                        read_data_valid,
  output logic                        read_lower,      // the bin is the lower half of the word
  input  logic [BUTTERFLIES-1:0]      over_half,
  input  logic [BUTTERFLIES-1:0]      over_quarter,
  output logic                        running,
  output logic [1:0]                  shift,
  output logic [5:0]                  twiddle_index,
  output logic [BUTTERFLIES-1:0]      rotate,
  output logic [BUTTERFLIES-1:0]      read_enable,
  output logic                        read_set,
  output logic [BUTTERFLIES-1:0][6:0] read_key,
  output logic [1:0]                  write_enable,
  output logic                        write_set,
  output logic [1:0][6:0]             write_key,
  output logic [1:0][1:0]             write_half,
  output logic                        write_load,      // slot 0 carries a load point
  output logic                        write_final,     // stage 7 writes in its own layout
  output logic                        done,
  output logic                        busy,
  output logic [3:0]                  exponent,
  output logic [15:0]                 xform_cycles
);

  localparam int ISSUE_CYCLES = POINTS / (2 * BUTTERFLIES);
  localparam int LATENCY      = 9;      // SRAM read to write-back
  localparam int TWIDDLE_LAG  = 4;      // read request to the first butterfly register
  localparam int STAGE_CYCLES = ISSUE_CYCLES + LATENCY;
  localparam int INDEX_BITS   = $clog2(ISSUE_CYCLES);

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    RUN,
    DRAIN
  } state_t;

  // WORD KEYS
  // In the layout of stage s the key is the point index without bit 7-s.
  // The two words of a pair differ in key bit 6-s (bit 0 for stage 7), and
  // the outputs of a pair land on the same two keys in the other set.
  function automatic logic [6:0] word_key(input logic [2:0] stage_number, input logic [5:0] pair, input logic unit);
    case (stage_number)
      3'd0:    word_key = {unit, pair};
      3'd1:    word_key = {pair[5], unit, pair[4:0]};
      3'd2:    word_key = {pair[5:4], unit, pair[3:0]};
      3'd3:    word_key = {pair[5:3], unit, pair[2:0]};
      3'd4:    word_key = {pair[5:2], unit, pair[1:0]};
      3'd5:    word_key = {pair[5:1], unit, pair[0]};
      default: word_key = {pair, unit};
    endcase
  endfunction

  // TWIDDLE INDEX
  // m = (p mod span) * 2^s is the pair count shifted left by s, with the
  // unit bit above it. The unit bit becomes the rotation by -j.
  function automatic logic [5:0] twiddle_of(input logic [2:0] stage_number, input logic [5:0] pair);
    if (stage_number == 3'd7) begin
      twiddle_of = 6'd0;
    end else begin
      twiddle_of = pair << stage_number;
    end
  endfunction

  state_t      state;
  logic [2:0]  stage;
  logic [7:0]  count;         // cycle of the stage
  logic        seen_half;
  logic        seen_quarter;
  logic [3:0]  exponent_sum;
  logic [15:0] cycles;
  logic [3:0]  read_pipe;
  logic [3:0]  lower_pipe;

  // SCHEDULE
  // A stage requests its reads in cycles 0 to ISSUE_CYCLES-1 and its writes
  // LATENCY cycles later, so that the next stage reads the cycle after the
  // last write reached the banks.
  logic                  issuing;
  logic                  writing;
  logic                  last_stage;
  logic                  loading;
  logic                  reading_out;
  logic [INDEX_BITS-1:0] read_count;
  logic [INDEX_BITS-1:0] twiddle_count;
  logic [INDEX_BITS-1:0] write_count;
  logic [1:0]            next_shift;

  always_comb begin
    issuing = state == RUN && count < 8'(ISSUE_CYCLES);
    writing = state == RUN && count >= 8'(LATENCY);
    last_stage = stage == 3'd7;
    loading = (state == IDLE || state == LOAD) && load_valid && !clear;
    reading_out = state == IDLE && read_valid && !load_valid && !clear;
    read_count = INDEX_BITS'(count);
    twiddle_count = INDEX_BITS'(count - 8'(TWIDDLE_LAG));
    write_count = INDEX_BITS'(count - 8'(LATENCY));
    if (seen_half) begin
      next_shift = 2'd2;
    end else if (seen_quarter) begin
      next_shift = 2'd1;
    end else begin
      next_shift = 2'd0;
    end
  end

  // LOAD RANGE
  logic load_half;
  logic load_quarter;

  always_comb begin
    load_half = (load_top[1][2] ^ load_top[1][1]) | (load_top[0][2] ^ load_top[0][1]);
    load_quarter = load_half | (load_top[1][2] ^ load_top[1][0]) | (load_top[0][2] ^ load_top[0][0]);
  end

  // PAIR AND UNIT
  // Two units take both words of a pair in one cycle. One unit takes them in
  // consecutive cycles, so the low count bit selects the word.
  logic [5:0] read_pair;
  logic       read_unit;
  logic [5:0] twiddle_pair;
  logic       twiddle_unit;
  logic [5:0] write_pair;
  logic       write_unit;

  if (BUTTERFLIES == 2) begin : g_two_units
    assign read_pair = read_count;
    assign read_unit = 1'b0;
    assign twiddle_pair = twiddle_count;
    assign twiddle_unit = 1'b0;
    assign write_pair = write_count;
    assign write_unit = 1'b0;
  end else begin : g_one_unit
    assign read_pair = read_count[6:1];
    assign read_unit = read_count[0];
    assign twiddle_pair = twiddle_count[6:1];
    assign twiddle_unit = twiddle_count[0];
    assign write_pair = write_count[6:1];
    assign write_unit = write_count[0];
  end

  // READ REQUESTS
  always_comb begin
    twiddle_index = twiddle_of(stage, twiddle_pair);
    read_set = stage[0];
    for (int unit = 0; unit < BUTTERFLIES; unit++) begin
      read_enable[unit] = issuing && !clear;
      read_key[unit] = word_key(stage, read_pair, unit[0] | read_unit);
      rotate[unit] = !last_stage && (unit[0] | twiddle_unit);
    end
    if (reading_out) begin
      read_set = 1'b0;
      read_enable[0] = 1'b1;
      read_key[0] = {read_bin[0], read_bin[1], read_bin[2], read_bin[3], read_bin[4], read_bin[5], read_bin[6]};
    end
  end

  // WRITE REQUESTS
  always_comb begin
    write_set = ~stage[0];
    write_load = 1'b0;
    write_final = last_stage;
    write_key[0] = word_key(stage, write_pair, 1'b0);
    write_key[1] = word_key(stage, write_pair, 1'b1);
    write_enable = {2{writing && !clear}};
    write_half[0] = 2'b11;
    write_half[1] = 2'b11;
    if (BUTTERFLIES == 1) begin
      if (last_stage) begin
        write_key[0] = word_key(stage, write_pair, write_unit);
        write_enable[1] = 1'b0;
      end else if (write_unit) begin
        write_half[0] = 2'b01;
        write_half[1] = 2'b01;
      end else begin
        write_half[0] = 2'b10;
        write_half[1] = 2'b10;
      end
    end
    if (loading) begin
      write_set = 1'b0;
      write_load = 1'b1;
      write_enable = 2'b01;
      write_key[0] = load_index[6:0];
      write_half[0] = load_index[7] ? 2'b01 : 2'b10;
    end
  end

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      stage <= 3'd0;
      count <= 8'd0;
      seen_half <= 1'b0;
      seen_quarter <= 1'b0;
      shift <= 2'd0;
      exponent_sum <= 4'd0;
      cycles <= 16'd0;
    end else if (clear) begin
      state <= IDLE;
      stage <= 3'd0;
      count <= 8'd0;
      seen_half <= 1'b0;
      seen_quarter <= 1'b0;
    end else begin
      case (state)
        IDLE, LOAD: begin
          if (load_valid) begin
            state <= (load_index == 8'd255) ? RUN : LOAD;
            stage <= 3'd0;
            count <= 8'd0;
            cycles <= 16'd0;
            seen_half <= load_half | (state == LOAD && seen_half);
            seen_quarter <= load_quarter | (state == LOAD && seen_quarter);
          end
        end
        RUN: begin
          count <= count + 8'd1;
          cycles <= cycles + 16'd1;
          if (count == 8'd0) begin
            shift <= next_shift;
            exponent_sum <= (stage == 3'd0 ? 4'd0 : exponent_sum) + 4'(next_shift);
            seen_half <= 1'b0;
            seen_quarter <= 1'b0;
          end else if (writing) begin
            seen_half <= seen_half | (|over_half);
            seen_quarter <= seen_quarter | (|over_quarter);
          end
          if (count == 8'(STAGE_CYCLES - 1)) begin
            count <= 8'd0;
            stage <= stage + 3'd1;
            if (last_stage) begin
              state <= DRAIN;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // RESULTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      exponent <= 4'd0;
      xform_cycles <= 16'd0;
    end else begin
      done <= state == DRAIN && !clear;
      if (state == DRAIN && !clear) begin
        exponent <= exponent_sum;
        xform_cycles <= cycles;
      end
    end
  end

  // READ-OUT PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe <= 4'd0;
      lower_pipe <= 4'd0;
    end else if (clear) begin
      read_pipe <= 4'd0;
    end else begin
      read_pipe <= {read_pipe[2:0], reading_out};
      lower_pipe <= {lower_pipe[2:0], read_bin[7]};
    end
  end

  always_comb begin
    read_data_valid = read_pipe[3];
    read_lower = lower_pipe[3];
    running = state == RUN;
    busy = state != IDLE;
  end

endmodule
