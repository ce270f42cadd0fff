// Unit testbench of the top band's spatial transform, angle interpolation and pulse sequencer.
`timescale 1ps / 1ps

module top_dsp_tb;
  import garfish_pkg::*;

  localparam int CORE_HALF_PS = 3225;
  localparam int LANE_HALF_PS = 10000;

  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL %0t %s", $time, message);
  endtask

  task automatic expect_equal(input string what, input longint seen, input longint wanted);
    checks++;
    if (seen != wanted) begin
      fail($sformatf("%s: got %0d, expected %0d", what, seen, wanted));
    end
  endtask

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(CORE_HALF_PS) clk = ~clk;

  // SEQUENCER SETTINGS
  logic            clear = 1'b0;
  logic            trigger_pad = 1'b0;
  logic [3:0]      lane_enable = 4'hF;
  logic [15:0]     timeout = 16'(TIMEOUT_DEFAULT);

  // DUT WIRING
  logic [3:0][8:0] smp_count;
  logic [3:0]      smp_in_reset;
  logic [3:0]      smp_idle;
  logic [3:0]      lane_trigger;
  logic            smp_pop;
  logic            smp_flush;
  logic            capturing;
  logic            prefetch;
  logic            pop;
  logic            write_dropped;
  logic [3:0]      bin_last;
  logic            sweep_start;
  logic [3:0]      included;
  logic            datapath_clear;
  logic            angle_done;
  logic            busy;
  logic            aborted;
  logic            dropped;
  logic [3:0]      late_lanes;
  logic [7:0]      ignored_count;
  logic [7:0]      abort_count;
  logic            result_valid;
  logic [15:0]     capture_cycles;
  logic [15:0]     pulse_cycles;

  logic            rep_write = 1'b0;
  logic [7:0]      rep_write_address = '0;
  logic [31:0]     rep_write_data = '0;
  logic [31:0]     rep_data;
  logic            mem_read = 1'b0;
  logic [7:0]      mem_address = '0;
  logic            mem_data_valid;
  logic [31:0]     mem_data;

  logic            model_start = 1'b0;
  logic            spatial_start;
  logic [3:0]      model_included = 4'hF;
  logic [3:0]      spatial_included;
  logic            sequencer_mode = 1'b0;
  logic [3:0][3:0] exponents;
  logic            source_valid = 1'b0;
  logic [7:0]      source_bin = '0;
  logic [3:0][31:0] source_data = '0;
  logic            vector_valid;
  logic [7:0]      vector_bin;
  logic [3:0][31:0] vector_data;
  logic            best_valid;
  logic [7:0]      best_bin;
  logic [2:0]      best_beam;
  logic [7:0][18:0] best_magnitudes;
  logic [10:0]     angle;
  logic [2:0]      beam;
  logic [7:0]      beam_bin;

  pulse_seq u_pulse_seq (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (clear),
    .test_mode     (1'b0),
    .trigger_pad   (trigger_pad),
    .lane_enable   (lane_enable),
    .timeout       (timeout),
    .smp_count     (smp_count),
    .smp_in_reset  (smp_in_reset),
    .smp_idle      (smp_idle),
    .lane_trigger  (lane_trigger),
    .smp_pop       (smp_pop),
    .smp_flush     (smp_flush),
    .capturing     (capturing),
    .prefetch      (prefetch),
    .pop           (pop),
    .rep_dropped   (write_dropped),
    .bin_last      (bin_last),
    .sweep_start   (sweep_start),
    .included      (included),
    .datapath_clear(datapath_clear),
    .angle_done    (angle_done),
    .busy          (busy),
    .aborted       (aborted),
    .dropped       (dropped),
    .late_lanes    (late_lanes),
    .ignored_count (ignored_count),
    .abort_count   (abort_count),
    .result_valid  (result_valid),
    .capture_cycles(capture_cycles),
    .pulse_cycles  (pulse_cycles)
  );

  replica_bcast u_replica_bcast (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (datapath_clear),
    .write         (rep_write),
    .write_address (rep_write_address),
    .write_data    (rep_write_data),
    .write_dropped (write_dropped),
    .capturing     (capturing),
    .prefetch      (prefetch),
    .pop           (pop),
    .rep_data      (rep_data),
    .mem_read      (mem_read),
    .mem_address   (mem_address),
    .mem_data_valid(mem_data_valid),
    .mem_data      (mem_data)
  );

  // In the sequencer runs the vectors come from the transpose banks, which the
  // partition stand-ins fill, and otherwise from the vector source below.
  logic             bank_valid;
  logic [7:0]       bank_bin;
  logic [3:0][31:0] bank_data;
  logic [3:0]       bin_valid;
  logic [3:0][7:0]  bin_addr;
  logic [3:0][31:0] bin_data;
  logic             bank_read = 1'b0;
  logic [1:0]       bank_select = '0;
  logic [7:0]       bank_address = '0;
  logic             bank_read_valid;
  logic [31:0]      bank_read_data;

  transpose_buf u_transpose_buf (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (datapath_clear),
    .bin_valid     (bin_valid),
    .bin_addr      (bin_addr),
    .bin_data      (bin_data),
    .bin_last      (bin_last),
    .sweep_start   (sweep_start),
    .vector_valid  (bank_valid),
    .vector_bin    (bank_bin),
    .vector_data   (bank_data),
    .mem_read      (bank_read),
    .mem_bank      (bank_select),
    .mem_address   (bank_address),
    .mem_data_valid(bank_read_valid),
    .mem_data      (bank_read_data)
  );

  assign vector_valid = sequencer_mode ? bank_valid : source_valid;
  assign vector_bin = sequencer_mode ? bank_bin : source_bin;
  assign vector_data = sequencer_mode ? bank_data : source_data;

  assign spatial_start = model_start | sweep_start;
  assign spatial_included = sequencer_mode ? included : model_included;

  spatial_fft u_spatial_fft (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (datapath_clear),
    .start          (spatial_start),
    .included       (spatial_included),
    .exponents      (exponents),
    .vector_valid   (vector_valid),
    .vector_bin     (vector_bin),
    .vector_data    (vector_data),
    .best_valid     (best_valid),
    .best_bin       (best_bin),
    .best_beam      (best_beam),
    .best_magnitudes(best_magnitudes)
  );

  angle_interp u_angle_interp (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (datapath_clear),
    .best_valid     (best_valid),
    .best_bin       (best_bin),
    .best_beam      (best_beam),
    .best_magnitudes(best_magnitudes),
    .done           (angle_done),
    .angle          (angle),
    .beam           (beam),
    .bin            (beam_bin)
  );

  // REFERENCE MODEL
  int bin_re [4][256];
  int bin_im [4][256];
  int bin_exponent [4];

  int reference_bin;
  int reference_beam;
  int reference_angle;
  int reference_magnitude [8];

  function automatic int magnitude_of(input int re, input int im);
    int a;
    int b;
    a = re < 0 ? -re : re;
    b = im < 0 ? -im : im;
    if (a >= b) begin
      return a + (b >> 1);
    end
    return b + (a >> 1);
  endfunction

  // R(v, q): J^(q div 2) applied to v, or to H(v) for odd q.
  function automatic void rotate(input int re, input int im, input int q, output int out_re, output int out_im);
    longint sum;
    longint difference;
    int a;
    int b;
    int swap;
    a = re;
    b = im;
    if (q % 2 == 1) begin
      sum = longint'(re) + longint'(im);
      difference = longint'(im) - longint'(re);
      a = int'((sum * 23170 + 16384) >>> 15);
      b = int'((difference * 23170 + 16384) >>> 15);
    end
    for (int turn = 0; turn < q / 2; turn++) begin
      swap = a;
      a = b;
      b = -swap;
    end
    out_re = a;
    out_im = b;
  endfunction

  function automatic void reference_model(input logic [3:0] lanes);
    int largest;
    int best;
    int value_re [4];
    int value_im [4];
    int magnitude [8];
    int term_re;
    int term_im;
    int beam_re;
    int beam_im;
    int left;
    int peak;
    int right;
    int curvature;
    int fraction;

    largest = 0;
    for (int channel = 0; channel < 4; channel++) begin
      if (lanes[channel] && bin_exponent[channel] > largest) begin
        largest = bin_exponent[channel];
      end
    end

    best = -1;
    for (int k = 0; k < 256; k++) begin
      for (int channel = 0; channel < 4; channel++) begin
        if (lanes[channel]) begin
          value_re[channel] = bin_re[channel][k] >>> (largest - bin_exponent[channel]);
          value_im[channel] = bin_im[channel][k] >>> (largest - bin_exponent[channel]);
        end else begin
          value_re[channel] = 0;
          value_im[channel] = 0;
        end
      end
      for (int m = 0; m < 8; m++) begin
        beam_re = 0;
        beam_im = 0;
        for (int channel = 0; channel < 4; channel++) begin
          rotate(value_re[channel], value_im[channel], (channel * m) % 8, term_re, term_im);
          beam_re += term_re;
          beam_im += term_im;
        end
        magnitude[m] = magnitude_of(beam_re, beam_im);
      end
      for (int m = 0; m < 8; m++) begin
        if (magnitude[m] > best) begin
          best = magnitude[m];
          reference_bin = k;
          reference_beam = m;
          reference_magnitude = magnitude;
        end
      end
    end

    left = reference_magnitude[(reference_beam + 7) % 8];
    peak = reference_magnitude[reference_beam];
    right = reference_magnitude[(reference_beam + 1) % 8];
    curvature = 2 * peak - left - right;
    if (curvature == 0) begin
      fraction = 0;
    end else begin
      fraction = int'((longint'(128) * longint'(right - left)) / longint'(curvature));
      if (fraction > 127) begin
        fraction = 127;
      end
      if (fraction < -128) begin
        fraction = -128;
      end
    end
    reference_angle = ((256 * reference_beam + fraction) % 2048 + 2048) % 2048;
  endfunction

  // VECTOR SOURCE
  // Stands in for the transpose banks: the first vector comes three cycles
  // after the start, as from the banks' read pipeline.
  for (genvar channel = 0; channel < 4; channel++) begin : gen_exponent
    assign exponents[channel] = 4'(bin_exponent[channel]);
  end

  logic start_first = 1'b0;
  logic start_second = 1'b0;
  int   vector_index = 256;

  always @(posedge clk) begin
    start_first <= spatial_start;
    start_second <= start_first;
    if (start_second || vector_index < 256) begin
      source_valid <= 1'b1;
      source_bin <= start_second ? 8'd0 : 8'(vector_index);
      for (int channel = 0; channel < 4; channel++) begin
        source_data[channel] <= start_second ? {16'(bin_re[channel][0]), 16'(bin_im[channel][0])} : {16'(bin_re[channel][vector_index]), 16'(bin_im[channel][vector_index])};
      end
      vector_index <= start_second ? 1 : vector_index + 1;
    end else begin
      source_valid <= 1'b0;
    end
  end


  // SPATIAL CASES
  function automatic int random_range(input int low, input int high);
    return low + int'($urandom_range(0, high - low));
  endfunction

  function automatic void fill_random(input int span);
    for (int channel = 0; channel < 4; channel++) begin
      for (int k = 0; k < 256; k++) begin
        bin_re[channel][k] = random_range(-span, span - 1);
        bin_im[channel][k] = random_range(-span, span - 1);
      end
    end
  endfunction

  // A plane wave on one bin: channel c has phase c * step, plus small noise
  // everywhere. The stored size is the same in every channel, so a channel
  // with a larger exponent is that much stronger.
  function automatic void fill_wave(input int peak_bin, input real step, input int size, input int noise);
    real phase;
    for (int channel = 0; channel < 4; channel++) begin
      for (int k = 0; k < 256; k++) begin
        bin_re[channel][k] = random_range(-noise, noise);
        bin_im[channel][k] = random_range(-noise, noise);
      end
      phase = step * real'(channel);
      bin_re[channel][peak_bin] = int'($floor(real'(size) * $cos(phase)));
      bin_im[channel][peak_bin] = int'($floor(real'(size) * $sin(phase)));
    end
  endfunction

  task automatic run_spatial(input string name, input logic [3:0] lanes);
    int latency;
    model_included = lanes;
    reference_model(lanes);
    @(negedge clk);
    model_start = 1'b1;
    @(negedge clk);
    model_start = 1'b0;
    latency = 0;
    while (!angle_done) begin
      @(negedge clk);
      latency++;
      if (latency > 2000) begin
        fail({name, ": no result"});
        return;
      end
    end
    expect_equal({name, " bin"}, beam_bin, reference_bin);
    expect_equal({name, " beam"}, beam, reference_beam);
    expect_equal({name, " angle"}, angle, reference_angle);
    for (int m = 0; m < 8; m++) begin
      expect_equal($sformatf("%s magnitude %0d", name, m), best_magnitudes[m], reference_magnitude[m]);
    end
    $display("spatial %-24s lanes %b bin %3d beam %0d angle %4d, %0d cycles from start", name, lanes, beam_bin, beam, angle, latency);
  endtask

  task automatic spatial_tests();
    real pi;
    pi = 3.14159265358979;

    for (int round = 0; round < 6; round++) begin
      for (int channel = 0; channel < 4; channel++) begin
        bin_exponent[channel] = random_range(0, 15);
      end
      fill_random(32768);
      run_spatial($sformatf("random full scale %0d", round), 4'hF);
    end

    for (int round = 0; round < 8; round++) begin
      for (int channel = 0; channel < 4; channel++) begin
        bin_exponent[channel] = 6;
      end
      fill_wave(random_range(0, 255), 2.0 * pi * (real'(round) + 0.37 * real'(round % 3)) / 8.0, 30000, 200);
      run_spatial($sformatf("plane wave %0d", round), 4'hF);
    end

    // one channel 6 dB stronger, carried in its exponent
    bin_exponent[0] = 4;
    bin_exponent[1] = 4;
    bin_exponent[2] = 5;
    bin_exponent[3] = 4;
    fill_wave(77, 2.0 * pi * 2.6 / 8.0, 20000, 100);
    run_spatial("one channel 6 dB up", 4'hF);

    for (int round = 0; round < 6; round++) begin
      logic [3:0] lanes;
      lanes = 4'(random_range(1, 15));
      for (int channel = 0; channel < 4; channel++) begin
        bin_exponent[channel] = random_range(0, 15);
      end
      fill_random(32768);
      run_spatial($sformatf("excluded lanes %0d", round), lanes);
    end

    for (int channel = 0; channel < 4; channel++) begin
      bin_exponent[channel] = 0;
      for (int k = 0; k < 256; k++) begin
        bin_re[channel][k] = 0;
        bin_im[channel][k] = 0;
      end
    end
    run_spatial("all zero", 4'hF);

    for (int channel = 0; channel < 4; channel++) begin
      for (int k = 0; k < 256; k++) begin
        bin_re[channel][k] = 1000;
        bin_im[channel][k] = -1000;
      end
    end
    run_spatial("every bin equal", 4'hF);

    for (int channel = 0; channel < 4; channel++) begin
      for (int k = 0; k < 256; k++) begin
        bin_re[channel][k] = -32768;
        bin_im[channel][k] = -32768;
      end
    end
    run_spatial("full negative", 4'hF);

    bin_exponent[0] = 0;
    bin_exponent[1] = 15;
    bin_exponent[2] = 7;
    bin_exponent[3] = 15;
    fill_random(32768);
    run_spatial("largest shifts", 4'hF);

    // (re + im) * 23170 lands exactly halfway between two outputs of H
    for (int channel = 0; channel < 4; channel++) begin
      bin_exponent[channel] = 0;
      for (int k = 0; k < 256; k++) begin
        bin_re[channel][k] = channel % 2 == 1 ? 8192 : 0;
        bin_im[channel][k] = 0;
      end
    end
    run_spatial("rounding halfway", 4'hF);

    // Beams 0 and 1 equal and strongest, so the quotient is 128 and clamps.
    for (int channel = 0; channel < 4; channel++) begin
      for (int k = 0; k < 256; k++) begin
        bin_re[channel][k] = channel == 0 ? 3000 : 1000;
        bin_im[channel][k] = channel == 0 ? 0 : 1000;
      end
    end
    run_spatial("neighbour equal to peak", 4'b0101);
    expect_equal("neighbour equal to peak clamps", angle, 127);
  endtask

  // REPLICA CONTENT
  logic [31:0] replica_word [256];

  task automatic load_replica();
    for (int address = 0; address < 256; address++) begin
      replica_word[address] = $urandom();
      @(negedge clk);
      rep_write = 1'b1;
      rep_write_address = 8'(address);
      rep_write_data = replica_word[address];
    end
    @(negedge clk);
    rep_write = 1'b0;
  endtask

  task automatic check_replica_reads();
    for (int address = 0; address < 256; address += 37) begin
      @(negedge clk);
      mem_read = 1'b1;
      mem_address = 8'(address);
      @(negedge clk);
      mem_read = 1'b0;
      @(negedge clk);
      expect_equal($sformatf("replica read %0d valid", address), mem_data_valid, 1);
      expect_equal($sformatf("replica read %0d", address), mem_data, replica_word[address]);
    end
  endtask

  task automatic check_bank_reads();
    for (int channel = 0; channel < 4; channel++) begin
      for (int address = channel; address < 256; address += 51) begin
        @(negedge clk);
        bank_read = 1'b1;
        bank_select = 2'(channel);
        bank_address = 8'(address);
        @(negedge clk);
        bank_read = 1'b0;
        bank_select = 2'(~channel);
        @(negedge clk);
        expect_equal($sformatf("bank %0d read %0d valid", channel, address), bank_read_valid, 1);
        expect_equal($sformatf("bank %0d read %0d", channel, address), bank_read_data, {16'(bin_re[channel][address]), 16'(bin_im[channel][address])});
      end
    end
  endtask

  // PARTITION STAND-INS
  // Each lane writes a sample on every rising edge of its own clock once it
  // has seen the start pulse through two lane flops. The count crosses into
  // the core on two flops and leaves through an output register, and the pop
  // and replica word are registered at the inputs, as the partition ports are.
  int          lane_half_ps [4] = '{LANE_HALF_PS, LANE_HALF_PS, LANE_HALF_PS, LANE_HALF_PS};
  logic [3:0]  lane_running = 4'hF;
  logic [3:0]  lane_reset = 4'h0;
  int          written [4];
  int          popped [4];
  bit          check_depth = 1'b1;
  int          transform_cycles = 584;
  int          results_cycles [4] = '{60, 60, 60, 60};
  int          last_bin_gap [4] = '{0, 0, 0, 0};
  logic [3:0]  start_request = '0;
  logic [3:0]  stand_idle;
  logic [3:0]  hold_busy = 4'h0;

  assign smp_idle = stand_idle & ~hold_busy;


  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
    logic lane_clk = 1'b0;
    logic request_first = 1'b0;
    logic request_second = 1'b0;

    initial begin
      #(lane * 3700 + 1000);
      forever begin
        #(lane_half_ps[lane]);
        if (lane_running[lane]) begin
          lane_clk = ~lane_clk;
        end
      end
    end

    always @(posedge lane_clk) begin
      request_first <= start_request[lane];
      request_second <= request_first;
      if (request_second && written[lane] < 256 && !lane_reset[lane]) begin
        if (check_depth && written[lane] - popped[lane] >= FIFO_DEPTH) begin
          fail($sformatf("lane %0d FIFO overflow, %0d written, %0d popped", lane, written[lane], popped[lane]));
        end
        written[lane] = written[lane] + 1;
      end
    end

    typedef enum {
      STAND_IDLE,
      STAND_CAPTURE,
      STAND_TRANSFORM,
      STAND_BINS,
      STAND_RESULTS,
      STAND_FLUSH
    } stand_t;

    stand_t      state = STAND_IDLE;
    logic        trigger_in = 1'b0;
    logic        trigger_before = 1'b0;
    logic        pop_in = 1'b0;
    logic        flush_in = 1'b0;
    logic [31:0] replica_in = '0;
    int          count_first = 0;
    int          count_second = 0;
    int          timer = 0;
    int          gap = 0;

    initial begin
      smp_count[lane] = '0;
      smp_in_reset[lane] = 1'b0;
      stand_idle[lane] = 1'b1;
      bin_valid[lane] = 1'b0;
    end

    always @(posedge clk) begin
      trigger_in <= lane_trigger[lane];
      trigger_before <= trigger_in;
      pop_in <= smp_pop;
      flush_in <= smp_flush;
      replica_in <= rep_data;
      count_first <= written[lane];
      count_second <= count_first;
      smp_count[lane] <= 9'(count_second);
      bin_valid[lane] <= 1'b0;

      if (flush_in || lane_reset[lane]) begin
        state <= STAND_FLUSH;
        smp_in_reset[lane] <= 1'b1;
        stand_idle[lane] <= 1'b0;
        start_request[lane] <= 1'b0;
        written[lane] = 0;
        popped[lane] = 0;
        timer <= 6;
      end else begin
        case (state)
          STAND_IDLE: begin
            if (trigger_in && !trigger_before) begin
              state <= STAND_CAPTURE;
              stand_idle[lane] <= 1'b0;
              written[lane] = 0;
              popped[lane] = 0;
              start_request[lane] <= 1'b1;
            end
          end
          STAND_CAPTURE: begin
            if (pop_in) begin
              if (popped[lane] >= count_second) begin
                fail($sformatf("lane %0d popped while empty, %0d popped, %0d readable", lane, popped[lane], count_second));
              end
              if (replica_in != replica_word[popped[lane] % 256]) begin
                fail($sformatf("lane %0d pop %0d carries replica %h, expected %h", lane, popped[lane], replica_in, replica_word[popped[lane] % 256]));
              end
              checks++;
              popped[lane] = popped[lane] + 1;
              if (popped[lane] == 256) begin
                state <= STAND_TRANSFORM;
                start_request[lane] <= 1'b0;
                timer <= transform_cycles;
              end
            end
          end
          STAND_TRANSFORM: begin
            timer <= timer - 1;
            if (timer <= 1) begin
              state <= STAND_BINS;
              timer <= 256;
              gap <= 0;
            end
          end
          STAND_BINS: begin
            if (timer == 1 && gap < last_bin_gap[lane]) begin
              gap <= gap + 1;
            end else begin
              timer <= timer - 1;
              bin_valid[lane] <= 1'b1;
              bin_addr[lane] <= 8'(256 - timer);
              bin_data[lane] <= {16'(bin_re[lane][256 - timer]), 16'(bin_im[lane][256 - timer])};
              if (timer <= 1) begin
                state <= STAND_RESULTS;
                timer <= results_cycles[lane];
              end
            end
          end
          STAND_RESULTS: begin
            timer <= timer - 1;
            if (timer <= 1) begin
              state <= STAND_IDLE;
              stand_idle[lane] <= 1'b1;
            end
          end
          STAND_FLUSH: begin
            timer <= timer - 1;
            if (timer <= 1) begin
              state <= STAND_IDLE;
              smp_in_reset[lane] <= 1'b0;
              stand_idle[lane] <= 1'b1;
            end
          end
          default: begin
            state <= STAND_IDLE;
          end
        endcase
      end

      // A pop that reaches an included lane outside its capture is an error,
      // unless the lane is in reset: its count reaches the sequencer two
      // cycles late, and a lane in reset ignores its pops.
      if (pop_in && state != STAND_CAPTURE && state != STAND_FLUSH && !flush_in && included[lane]) begin
        fail($sformatf("lane %0d popped outside its capture", lane));
      end
    end
  end

  // PULSE MONITOR
  // Cycle 0 of a pulse is the first cycle with a start pulse at the pins. An
  // abort is decided on the inputs of the cycle before, and its flush shows a
  // cycle after, so the late lanes come from the inputs two cycles before the
  // first flush cycle and the pops issued up to that cycle.
  int   pulse_index = -1;
  int   start_length [4];
  int   pop_total;
  int   first_pop_index;
  int   last_pop_index;
  logic [3:0][8:0] count_before;
  logic [3:0][8:0] count_older;
  logic [3:0]      in_reset_before;
  logic [3:0]      in_reset_older;
  logic [3:0]      flush_late;
  int   result_index;
  int   flush_first;
  int   flush_length;
  logic [3:0] start_seen;
  logic       sweep_seen = 1'b0;

  always @(posedge clk) begin
    if (pulse_index < 0 && lane_trigger != 4'd0) begin
      pulse_index <= 1;
      pop_total <= 0;
      result_index <= -1;
      flush_first <= -1;
      flush_length <= 0;
      first_pop_index <= -1;
      last_pop_index <= -1;
      start_seen <= lane_trigger;
      sweep_seen <= 1'b0;
      for (int lane = 0; lane < 4; lane++) begin
        start_length[lane] <= lane_trigger[lane] ? 1 : 0;
      end
    end else if (pulse_index >= 0) begin
      pulse_index <= pulse_index + 1;
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_trigger[lane]) begin
          start_length[lane] <= start_length[lane] + 1;
        end
      end
      start_seen <= start_seen | lane_trigger;
      if (smp_pop) begin
        pop_total <= pop_total + 1;
        last_pop_index <= pulse_index;
        if (pop_total == 0) begin
          first_pop_index <= pulse_index;
        end
      end
      if (result_valid) begin
        result_index <= pulse_index;
        if ((included & ~stand_idle) != 4'd0) begin
          fail("results before every included lane is idle");
        end
      end
      if (sweep_start) begin
        sweep_seen <= 1'b1;
      end
      if (sweep_seen && u_transpose_buf.write_valid != 4'd0) begin
        fail("bin written into a bank after the sweep started");
      end
      if (smp_flush) begin
        flush_length <= flush_length + 1;
        if (flush_first < 0) begin
          flush_first <= pulse_index;
          for (int lane = 0; lane < 4; lane++) begin
            flush_late[lane] <= included[lane] && (int'(count_older[lane]) <= pop_total + int'(smp_pop) || in_reset_older[lane]);
          end
        end
      end
    end
  end

  always @(posedge clk) begin
    count_before <= smp_count;
    count_older <= count_before;
    in_reset_before <= smp_in_reset;
    in_reset_older <= in_reset_before;
  end

  task automatic pulse_trigger(input int high_cycles);
    @(negedge clk);
    trigger_pad = 1'b1;
    repeat (high_cycles) @(negedge clk);
    trigger_pad = 1'b0;
  endtask

  task automatic wait_idle(input string name, input int limit);
    int waited;
    waited = 0;
    @(negedge clk);
    while (busy) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail({name, ": sequencer still busy"});
        return;
      end
    end
    repeat (4) @(negedge clk);
  endtask

  task automatic fresh_bins();
    for (int channel = 0; channel < 4; channel++) begin
      bin_exponent[channel] = random_range(3, 9);
    end
    fill_random(32768);
  endtask

  // A complete pulse with the lanes in lane_enable, checked end to end.
  task automatic good_pulse(input string name, input logic [3:0] lanes);
    logic [7:0] ignored_before;
    int         waited;
    lane_enable = lanes;
    ignored_before = ignored_count;
    fresh_bins();
    repeat (4) @(negedge clk);
    @(negedge clk);
    pulse_index = -1;
    pulse_trigger(6);
    waited = 0;
    while (!result_valid) begin
      @(negedge clk);
      waited++;
      if (waited > 4000) begin
        fail({name, ": no result"});
        return;
      end
    end
    @(negedge clk);
    reference_model(lanes);
    expect_equal({name, " included"}, included, lanes);
    expect_equal({name, " lanes started"}, start_seen, lanes);
    for (int lane = 0; lane < 4; lane++) begin
      expect_equal($sformatf("%s start pulse length %0d", name, lane), start_length[lane], lanes[lane] ? START_CYCLES : 0);
    end
    expect_equal({name, " pops"}, pop_total, 256);
    expect_equal({name, " capture cycles"}, capture_cycles, last_pop_index - first_pop_index + 1);
    expect_equal({name, " pulse cycles"}, pulse_cycles, result_index);
    expect_equal({name, " no flush"}, flush_length, 0);
    expect_equal({name, " not aborted"}, aborted, 0);
    expect_equal({name, " ignored count"}, ignored_count, ignored_before);
    expect_equal({name, " angle"}, angle, reference_angle);
    expect_equal({name, " beam"}, beam, reference_beam);
    expect_equal({name, " bin"}, beam_bin, reference_bin);
    $display("pulse %-28s lanes %b capture %0d cycles, results at %0d, angle %0d", name, lanes, capture_cycles, pulse_cycles, angle);
    wait_idle(name, 100);
  endtask

  task automatic wait_abort(input string name, input int limit);
    int waited;
    waited = 0;
    while (!smp_flush) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail({name, ": no abort"});
        return;
      end
    end
    wait_idle(name, 100);
    $display("abort %s: late lanes %b, by the rule %b", name, late_lanes, flush_late);
  endtask

  task automatic sequencer_tests();
    logic [7:0] aborts_before;
    logic [7:0] ignored_before;
    int         waited;

    sequencer_mode = 1'b1;
    load_replica();
    check_replica_reads();

    // normal pulses, lanes at different phases and rates
    lane_half_ps = '{10000, 10001, 9999, 10001};
    good_pulse("all lanes", 4'hF);
    check_bank_reads();
    lane_half_ps = '{9999, 10001, 10000, 9999};
    good_pulse("all lanes again", 4'hF);
    good_pulse("lanes 1 and 3", 4'b1010);

    // one partition finishes its results late, another pauses before its last bin
    results_cycles[1] = 500;
    last_bin_gap[2] = 6;
    good_pulse("late results, late last bin", 4'hF);
    results_cycles[1] = 60;
    last_bin_gap[2] = 0;
    good_pulse("lane 0 alone", 4'b0001);

    // a trigger during the pulse is ignored and reaches no lane
    lane_enable = 4'hF;
    fresh_bins();
    ignored_before = ignored_count;
    @(negedge clk);
    pulse_index = -1;
    pulse_trigger(6);
    repeat (300) @(negedge clk);
    start_seen = 4'd0;
    pulse_trigger(6);
    repeat (20) @(negedge clk);
    expect_equal("overrun ignored", ignored_count, ignored_before + 8'd1);
    expect_equal("overrun starts no lane", start_seen, 0);
    waited = 0;
    while (!result_valid && waited < 4000) begin
      @(negedge clk);
      waited++;
    end
    expect_equal("pulse after overrun completes", result_valid, 1);
    @(negedge clk);
    reference_model(4'hF);
    expect_equal("pulse after overrun angle", angle, reference_angle);
    wait_idle("overrun", 100);

    // a replica write during the capture is dropped and flagged
    fresh_bins();
    @(negedge clk);
    pulse_index = -1;
    pulse_trigger(6);
    repeat (100) @(negedge clk);
    expect_equal("capturing before the write", capturing, 1);
    rep_write = 1'b1;
    rep_write_address = 8'd9;
    rep_write_data = 32'hDEAD_BEEF;
    @(negedge clk);
    rep_write = 1'b0;
    repeat (3) @(negedge clk);
    expect_equal("replica write dropped", dropped, 1);
    wait_idle("replica drop", 4000);
    check_replica_reads();

    // timeout with one lane clock stopped before the trigger
    aborts_before = abort_count;
    check_depth = 1'b0;
    lane_running[2] = 1'b0;
    fresh_bins();
    @(negedge clk);
    pulse_index = -1;
    pulse_trigger(6);
    wait_abort("stopped lane", 2000);
    expect_equal("timeout flush start", flush_first, 32'(timeout) + 1);
    expect_equal("timeout flush length", flush_length, FLUSH_CYCLES);
    expect_equal("timeout late lanes", late_lanes, 4'b0100);
    expect_equal("timeout late lanes by the rule", late_lanes, flush_late);
    expect_equal("timeout aborted", aborted, 1);
    expect_equal("timeout counted", abort_count, aborts_before + 8'd1);
    lane_running[2] = 1'b1;
    repeat (20) @(negedge clk);
    check_depth = 1'b1;
    good_pulse("after timeout", 4'hF);

    // a short timeout catches every lane
    timeout = 16'd300;
    check_depth = 1'b0;
    @(negedge clk);
    pulse_index = -1;
    pulse_trigger(6);
    wait_abort("short timeout", 1000);
    expect_equal("short timeout flush start", flush_first, 301);
    expect_equal("short timeout late lanes", late_lanes, flush_late);
    expect_equal("short timeout names a late lane", late_lanes != 4'd0, 1);
    timeout = 16'(TIMEOUT_DEFAULT);
    repeat (20) @(negedge clk);
    check_depth = 1'b1;

    // TIMEOUT written during a pulse acts on the next one
    aborts_before = abort_count;
    fresh_bins();
    @(negedge clk);
    pulse_index = -1;
    pulse_trigger(6);
    repeat (50) @(negedge clk);
    timeout = 16'd20;
    wait_idle("timeout written during a pulse", 4000);
    expect_equal("timeout written during a pulse, no abort", abort_count, aborts_before);
    expect_equal("timeout written during a pulse, result", result_index > 0, 1);
    aborts_before = abort_count;
    check_depth = 1'b0;
    @(negedge clk);
    pulse_index = -1;
    pulse_trigger(6);
    wait_abort("timeout of 20", 1000);
    expect_equal("timeout of 20 flush start", flush_first, 21);
    expect_equal("timeout of 20 late lanes", late_lanes, flush_late);
    expect_equal("timeout of 20 counted", abort_count, aborts_before + 8'd1);
    timeout = 16'(TIMEOUT_DEFAULT);
    repeat (20) @(negedge clk);
    check_depth = 1'b1;

    // lane reset in the middle of the capture
    aborts_before = abort_count;
    @(negedge clk);
    pulse_index = -1;
    pulse_trigger(6);
    repeat (200) @(negedge clk);
    lane_reset[1] = 1'b1;
    waited = 0;
    while (!smp_flush && waited < 10) begin
      @(negedge clk);
      waited++;
    end
    expect_equal("lane reset aborts at once", smp_flush, 1);
    $display("abort %0d cycles after the lane reset", waited);
    repeat (10) @(negedge clk);
    lane_reset[1] = 1'b0;
    wait_idle("lane reset", 100);
    $display("abort lane reset: late lanes %b, by the rule %b", late_lanes, flush_late);
    expect_equal("lane reset counted", abort_count, aborts_before + 8'd1);
    expect_equal("lane reset late lanes", late_lanes, flush_late);
    expect_equal("lane reset names the lane", late_lanes[1], 1);
    repeat (20) @(negedge clk);

    // a lane reset after the 256th pop names that lane alone
    aborts_before = abort_count;
    @(negedge clk);
    pulse_index = -1;
    pulse_trigger(6);
    repeat (900) @(negedge clk);
    expect_equal("capture over before the late lane reset", capturing, 0);
    expect_equal("pulse busy before the late lane reset", busy, 1);
    lane_reset[2] = 1'b1;
    repeat (10) @(negedge clk);
    lane_reset[2] = 1'b0;
    wait_idle("late lane reset", 100);
    $display("abort late lane reset: late lanes %b", late_lanes);
    expect_equal("late lane reset counted", abort_count, aborts_before + 8'd1);
    expect_equal("late lane reset late lanes", late_lanes, 4'b0100);
    repeat (20) @(negedge clk);

    // a lane held in reset is left out, and the pulse goes on without it
    lane_reset[3] = 1'b1;
    repeat (20) @(negedge clk);
    lane_reset[3] = 1'b0;
    good_pulse("after lane reset", 4'hF);

    // no enabled lane: the trigger is ignored
    lane_enable = 4'h0;
    ignored_before = ignored_count;
    pulse_trigger(6);
    repeat (10) @(negedge clk);
    expect_equal("no lane ignored", ignored_count, ignored_before + 8'd1);
    expect_equal("no lane busy", busy, 0);
    lane_enable = 4'hF;

    // an included lane that is not idle: the trigger is ignored
    hold_busy = 4'b0100;
    ignored_before = ignored_count;
    pulse_trigger(6);
    repeat (10) @(negedge clk);
    expect_equal("lane not idle ignored", ignored_count, ignored_before + 8'd1);
    expect_equal("lane not idle busy", busy, 0);
    hold_busy = 4'h0;
    repeat (4) @(negedge clk);

    // core soft reset in the middle of the pulse
    aborts_before = abort_count;
    @(negedge clk);
    pulse_index = -1;
    pulse_trigger(6);
    repeat (500) @(negedge clk);
    clear = 1'b1;
    repeat (12) @(negedge clk);
    expect_equal("soft reset flushes", smp_flush, 1);
    expect_equal("soft reset ends the pulse", busy, 0);
    clear = 1'b0;
    repeat (3) @(negedge clk);
    expect_equal("soft reset flush ends", smp_flush, 0);
    expect_equal("soft reset is no abort", abort_count, aborts_before);
    repeat (20) @(negedge clk);
    good_pulse("after soft reset", 4'hF);

    // a trigger in the first cycles after the results
    lane_enable = 4'hF;
    @(negedge clk);
    pulse_index = -1;
    pulse_trigger(6);
    waited = 0;
    while (!result_valid && waited < 4000) begin
      @(negedge clk);
      waited++;
    end
    good_pulse("back to back", 4'hF);
  endtask

  // MAIN
  initial begin
    void'($urandom(20240611));
    for (int channel = 0; channel < 4; channel++) begin
      bin_exponent[channel] = 0;
      written[channel] = 0;
      popped[channel] = 0;
    end
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    spatial_tests();
    sequencer_tests();

    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $fatal(1, "top band unit test failed");
    end
    $finish;
  end

  initial begin
    #(64'd1_000_000_000);
    fail("simulation time limit");
    $display("%0d passed, %0d failed", checks - errors, errors);
    $fatal(1, "top band unit test ran out of time");
  end

endmodule
