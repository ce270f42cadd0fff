// Unit testbench of the channel's dechirp, read-out, peak and phase units.
module chan_dsp_tb;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // CHECK COUNTS
  int unsigned passed = 0;
  int unsigned failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 25) begin
        $display("FAIL %0t %s", $time, what);
      end
    end
  endtask

  // REFERENCE ARITHMETIC
  // Written from the specification's Arithmetic section.
  function automatic logic [15:0] sat16(input longint value);
    if (value > 32767) begin
      return 16'h7fff;
    end
    if (value < -32768) begin
      return 16'h8000;
    end
    return 16'(value);
  endfunction

  function automatic logic [31:0] reference_dechirp(input logic [19:0] sample, input logic [31:0] replica);
    longint sample_i;
    longint sample_q;
    longint replica_re;
    longint replica_im;
    longint y_re;
    longint y_im;
    sample_i = longint'($signed(sample[19:10]));
    sample_q = longint'($signed(sample[9:0]));
    replica_re = longint'($signed(replica[31:16]));
    replica_im = longint'($signed(replica[15:0]));
    y_re = (sample_i * replica_re + sample_q * replica_im + 512) >>> 10;
    y_im = (sample_q * replica_re - sample_i * replica_im + 512) >>> 10;
    return {sat16(y_re), sat16(y_im)};
  endfunction

  function automatic int reference_mag(input logic [31:0] point);
    int re;
    int im;
    int larger;
    int smaller;
    re = int'($signed(point[31:16]));
    im = int'($signed(point[15:0]));
    re = re < 0 ? -re : re;
    im = im < 0 ? -im : im;
    larger = re > im ? re : im;
    smaller = re > im ? im : re;
    return larger + (smaller >> 1);
  endfunction

  function automatic longint wrap20(input longint value);
    logic [19:0] bits;
    bits = value[19:0];
    return longint'($signed(bits));
  endfunction

  function automatic logic [15:0] reference_phase(input logic [31:0] point);
    longint x;
    longint y;
    longint z;
    longint next_x;
    longint next_y;
    longint angle;
    real    pi;
    pi = $acos(-1.0);
    x = longint'($signed(point[31:16]));
    y = longint'($signed(point[15:0]));
    z = 0;
    if (x < 0) begin
      x = -x;
      y = -y;
      z = 32768;
    end
    for (int i = 0; i < 14; i++) begin
      angle = longint'($floor($atan(2.0 ** (-i)) * 32768.0 / pi + 0.5));
      if (y >= 0) begin
        next_x = x + (y >>> i);
        next_y = y - (x >>> i);
        z = z + angle;
      end else begin
        next_x = x - (y >>> i);
        next_y = y + (x >>> i);
        z = z - angle;
      end
      x = wrap20(next_x);
      y = wrap20(next_y);
    end
    return 16'(z);
  endfunction

  logic [31:0] spectrum [256];

  task automatic reference_peak(output int peak, output int mag, output int delay);
    int m [256];
    int left;
    int right;
    int divisor;
    int fraction;
    peak = 0;
    for (int k = 0; k < 256; k++) begin
      m[k] = reference_mag(spectrum[k]);
      if (m[k] > m[peak]) begin
        peak = k;
      end
    end
    mag = m[peak] > 65535 ? 65535 : m[peak];
    left = m[(peak + 255) % 256];
    right = m[(peak + 1) % 256];
    divisor = 2 * m[peak] - left - right;
    if (divisor == 0) begin
      fraction = 0;
    end else begin
      fraction = (128 * (right - left)) / divisor;
      fraction = fraction > 127 ? 127 : fraction;
      fraction = fraction < -128 ? -128 : fraction;
    end
    delay = (256 * peak + fraction) & 32'hffff;
  endtask

  // DECHIRP UNDER TEST
  logic        dechirp_clear = 1'b0;
  logic        dechirp_in_valid = 1'b0;
  logic [7:0]  dechirp_in_index = '0;
  logic [19:0] dechirp_in_sample = '0;
  logic [31:0] dechirp_in_replica = '0;
  logic        dechirp_out_valid;
  logic [7:0]  dechirp_out_index;
  logic [31:0] dechirp_out_point;
  logic        dechirp_busy;

  dechirp u_dechirp (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (dechirp_clear),
    .in_valid  (dechirp_in_valid),
    .in_index  (dechirp_in_index),
    .in_sample (dechirp_in_sample),
    .in_replica(dechirp_in_replica),
    .out_valid (dechirp_out_valid),
    .out_index (dechirp_out_index),
    .out_point (dechirp_out_point),
    .busy      (dechirp_busy)
  );

  logic [39:0] dechirp_expected [$];
  bit          dechirp_monitor = 1'b1;
  int unsigned dechirp_seen = 0;

  always @(negedge clk) begin
    if (dechirp_out_valid) begin
      dechirp_seen++;
      if (dechirp_monitor) begin
        if (dechirp_expected.size() == 0) begin
          check(1'b0, "dechirp gave a point that was never sent");
        end else begin
          logic [39:0] expected;
          expected = dechirp_expected.pop_front();
          check(dechirp_out_index == expected[39:32],
                $sformatf("dechirp index %0d, expected %0d", dechirp_out_index, expected[39:32]));
          check(dechirp_out_point == expected[31:0],
                $sformatf("dechirp point %h, expected %h", dechirp_out_point, expected[31:0]));
        end
      end
    end
  end

  task automatic send_sample(input logic [19:0] sample, input logic [31:0] replica, input logic [7:0] index);
    @(negedge clk);
    dechirp_in_valid = 1'b1;
    dechirp_in_index = index;
    dechirp_in_sample = sample;
    dechirp_in_replica = replica;
    dechirp_expected.push_back({index, reference_dechirp(sample, replica)});
    @(negedge clk);
    dechirp_in_valid = 1'b0;
  endtask

  task automatic send_back_to_back(input int count);
    for (int n = 0; n < count; n++) begin
      logic [19:0] sample;
      logic [31:0] replica;
      sample = 20'($urandom());
      replica = $urandom();
      @(negedge clk);
      dechirp_in_valid = 1'b1;
      dechirp_in_index = 8'(n);
      dechirp_in_sample = sample;
      dechirp_in_replica = replica;
      dechirp_expected.push_back({8'(n), reference_dechirp(sample, replica)});
    end
    @(negedge clk);
    dechirp_in_valid = 1'b0;
  endtask

  task automatic test_dechirp();
    logic [9:0]  parts [6];
    logic [15:0] replica_parts [7];
    parts = '{10'h200, 10'h1ff, 10'h000, 10'h3ff, 10'h001, 10'h155};
    replica_parts = '{16'h8000, 16'h7fff, 16'h0000, 16'hffff, 16'h0001, 16'hc000, 16'h4000};

    // Full-scale corners
    foreach (parts[a]) begin
      foreach (parts[b]) begin
        foreach (replica_parts[c]) begin
          foreach (replica_parts[d]) begin
            send_sample({parts[a], parts[b]}, {replica_parts[c], replica_parts[d]}, 8'($urandom()));
          end
        end
      end
    end

    // Random, one a cycle and with gaps
    send_back_to_back(256);
    for (int n = 0; n < 2000; n++) begin
      send_sample(20'($urandom()), $urandom(), 8'($urandom()));
      repeat ($urandom_range(0, 2)) @(negedge clk);
    end
    repeat (6) @(negedge clk);
    check(dechirp_expected.size() == 0, $sformatf("dechirp lost %0d points", dechirp_expected.size()));
    check(!dechirp_busy, "dechirp busy after the stream");

    // Clear with three points in flight and a fourth arriving with it
    dechirp_monitor = 1'b0;
    send_back_to_back(3);
    dechirp_clear = 1'b1;
    dechirp_in_valid = 1'b1;
    @(negedge clk);
    dechirp_clear = 1'b0;
    dechirp_in_valid = 1'b0;
    dechirp_seen = 0;
    repeat (6) @(negedge clk);
    check(dechirp_seen == 0, $sformatf("dechirp gave %0d points after a clear", dechirp_seen));
    check(!dechirp_busy, "dechirp busy after a clear");
    dechirp_expected.delete();
    dechirp_monitor = 1'b1;
    send_back_to_back(20);
    repeat (6) @(negedge clk);
    check(dechirp_expected.size() == 0, "dechirp lost points after a clear");
  endtask

  // READ-OUT, PEAK AND PHASE UNDER TEST
  // The engine's read port is modelled with a fixed latency.
  localparam int READ_LATENCY = 3;

  logic        units_clear = 1'b0;
  logic        engine_done = 1'b0;
  logic [3:0]  engine_exponent = '0;
  logic        read_valid;
  logic [7:0]  read_bin;
  logic        read_data_valid;
  logic [31:0] read_data;
  logic        bin_valid;
  logic [7:0]  bin_addr;
  logic [31:0] bin_data;
  logic [3:0]  bin_exp;
  logic        bin_out_busy;

  logic [READ_LATENCY-1:0] model_valid = '0;
  logic [7:0]              model_bin [READ_LATENCY];

  always @(posedge clk) begin
    model_valid <= {model_valid[READ_LATENCY-2:0], read_valid};
    model_bin[0] <= read_bin;
    for (int stage = 1; stage < READ_LATENCY; stage++) begin
      model_bin[stage] <= model_bin[stage-1];
    end
  end

  assign read_data_valid = model_valid[READ_LATENCY-1];
  assign read_data = spectrum[model_bin[READ_LATENCY-1]];

  bin_out u_bin_out (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (units_clear),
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

  logic        located;
  logic [7:0]  peak_bin;
  logic [15:0] peak_mag;
  logic [31:0] peak_point;
  logic        peak_done;
  logic [15:0] delay;
  logic        peak_busy;

  peak_interp u_peak (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (units_clear),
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

  logic        phase_busy;
  logic        phase_done;
  logic [15:0] phase;

  cordic_phase u_cordic (
    .clk  (clk),
    .rst_n(rst_n),
    .clear(units_clear),
    .start(located),
    .point(peak_point),
    .busy (phase_busy),
    .done (phase_done),
    .phase(phase)
  );

  // Request and bin order
  int unsigned next_request = 0;
  int unsigned next_bin = 0;
  int unsigned bins_seen = 0;

  always @(negedge clk) begin
    if (read_valid) begin
      check(read_bin == 8'(next_request), $sformatf("read of bin %0d, expected %0d", read_bin, next_request));
      next_request++;
    end
    if (bin_valid) begin
      bins_seen++;
      check(bin_addr == 8'(next_bin), $sformatf("bin_addr %0d, expected %0d", bin_addr, next_bin));
      check(bin_data == spectrum[bin_addr], $sformatf("bin %0d data %h, expected %h", bin_addr, bin_data, spectrum[bin_addr]));
      next_bin++;
    end
  end

  task automatic start_read_out(input logic [3:0] exponent);
    next_request = 0;
    next_bin = 0;
    bins_seen = 0;
    @(negedge clk);
    engine_done = 1'b1;
    engine_exponent = exponent;
    @(negedge clk);
    engine_done = 1'b0;
    engine_exponent = 4'($urandom());
  endtask

  task automatic run_spectrum(input string name);
    int          expected_bin;
    int          expected_mag;
    int          expected_delay;
    logic [15:0] expected_phase;
    logic [3:0]  exponent;
    bit          peak_finished;
    bit          phase_finished;
    exponent = 4'($urandom());
    reference_peak(expected_bin, expected_mag, expected_delay);
    expected_phase = reference_phase(spectrum[expected_bin]);
    start_read_out(exponent);
    check(bin_exp == exponent, $sformatf("%s: bin_exp %0d, expected %0d", name, bin_exp, exponent));
    peak_finished = 1'b0;
    phase_finished = 1'b0;
    for (int cycle = 0; cycle < 400 && !(peak_finished && phase_finished); cycle++) begin
      @(negedge clk);
      if (peak_done) begin
        peak_finished = 1'b1;
        check(int'(peak_bin) == expected_bin, $sformatf("%s: peak bin %0d, expected %0d", name, peak_bin, expected_bin));
        check(int'(peak_mag) == expected_mag, $sformatf("%s: peak mag %0d, expected %0d", name, peak_mag, expected_mag));
        check(int'(delay) == expected_delay, $sformatf("%s: delay %h, expected %h", name, delay, 16'(expected_delay)));
      end
      if (phase_done) begin
        phase_finished = 1'b1;
        check(phase == expected_phase, $sformatf("%s: phase %h, expected %h", name, phase, expected_phase));
      end
    end
    check(peak_finished, $sformatf("%s: no delay", name));
    check(phase_finished, $sformatf("%s: no phase", name));
    check(bins_seen == 256, $sformatf("%s: %0d bins", name, bins_seen));
    @(negedge clk);
    check(!bin_out_busy && !peak_busy && !phase_busy, $sformatf("%s: units busy at the end", name));
    check(bin_exp == exponent, $sformatf("%s: bin_exp not held", name));
  endtask

  // SPECTRA
  function automatic logic [31:0] random_point(input int limit);
    int re;
    int im;
    re = $urandom_range(0, 2 * limit) - limit;
    im = $urandom_range(0, 2 * limit) - limit;
    return {16'(re), 16'(im)};
  endfunction

  function automatic logic [31:0] point_of(input int re, input int im);
    return {16'(re), 16'(im)};
  endfunction

  task automatic fill_random(input int limit);
    for (int k = 0; k < 256; k++) begin
      spectrum[k] = random_point(limit);
    end
  endtask

  task automatic test_spectra();
    int p;

    // Full range
    for (int n = 0; n < 40; n++) begin
      fill_random(32767);
      run_spectrum("random full range");
    end

    // Planted peak with random neighbours
    for (int n = 0; n < 60; n++) begin
      fill_random(2000);
      p = $urandom_range(0, 255);
      spectrum[p] = random_point(32767);
      spectrum[p][31:16] = $urandom_range(0, 1) != 0 ? 16'sd30000 : -16'sd30000;
      spectrum[(p + 1) % 256] = random_point(20000);
      spectrum[(p + 255) % 256] = random_point(20000);
      run_spectrum("planted peak");
    end

    // Peak at bin 0 and at bin 255, neighbours across the wrap
    for (int n = 0; n < 10; n++) begin
      fill_random(1000);
      spectrum[0] = point_of(-25000, 12000);
      spectrum[255] = random_point(20000);
      spectrum[1] = random_point(20000);
      run_spectrum("peak at bin 0");
      fill_random(1000);
      spectrum[255] = point_of(12000, -25000);
      spectrum[0] = random_point(20000);
      spectrum[254] = random_point(20000);
      run_spectrum("peak at bin 255");
    end

    // Flat spectrum and all zero: D = 0
    for (int k = 0; k < 256; k++) begin
      spectrum[k] = point_of(-700, 300);
    end
    run_spectrum("flat spectrum");
    for (int k = 0; k < 256; k++) begin
      spectrum[k] = '0;
    end
    run_spectrum("zero spectrum");

    // Right neighbour as large as the peak: the fraction clamps to 127
    fill_random(500);
    spectrum[77] = point_of(20000, 0);
    spectrum[78] = point_of(0, -20000);
    run_spectrum("clamp to 127");

    // Bin 255 as large as bin 0: the fraction is -128 across the wrap
    fill_random(500);
    spectrum[0] = point_of(20000, 100);
    spectrum[255] = point_of(100, 20000);
    run_spectrum("fraction -128 at bin 0");

    // Ties: the lowest bin wins
    fill_random(500);
    spectrum[40] = point_of(10000, 10000);
    spectrum[90] = point_of(-10000, 10000);
    spectrum[200] = point_of(10000, -10000);
    run_spectrum("tie");

    // Full-scale parts, including -32768
    for (int k = 0; k < 256; k++) begin
      spectrum[k] = {$urandom_range(0, 1) != 0 ? 16'h8000 : 16'h7fff, $urandom_range(0, 1) != 0 ? 16'h8000 : 16'h7fff};
    end
    run_spectrum("full scale");
    fill_random(32767);
    spectrum[130] = point_of(-32768, -32768);
    run_spectrum("peak at -32768");
    fill_random(100);
    spectrum[9] = point_of(-32768, 0);
    run_spectrum("peak on the negative real axis");
    fill_random(100);
    spectrum[10] = point_of(-32768, -1);
    run_spectrum("peak just below the negative real axis");
  endtask

  // FLUSH DURING A READ-OUT
  int unsigned results_seen = 0;

  always @(negedge clk) begin
    if (located || peak_done || phase_done) begin
      results_seen++;
    end
  end

  task automatic flush_units(input int length, input string when);
    units_clear = 1'b1;
    repeat (length) @(negedge clk);
    units_clear = 1'b0;
    bins_seen = 0;
    results_seen = 0;
    repeat (40) @(negedge clk);
    check(bins_seen == 0, $sformatf("%0d bins after a flush %s", bins_seen, when));
    check(results_seen == 0, $sformatf("results after a flush %s", when));
    check(!bin_out_busy && !peak_busy && !phase_busy && !read_valid,
          $sformatf("units busy after a flush %s", when));
  endtask

  task automatic test_flush();
    int stop_after;
    int flush_lengths [2];
    flush_lengths = '{1, 16};
    for (int n = 0; n < 24; n++) begin
      fill_random(32767);
      stop_after = $urandom_range(1, 300);
      start_read_out(4'd3);
      repeat (stop_after) @(negedge clk);
      flush_units($urandom_range(1, 16), $sformatf("at cycle %0d", stop_after));
      fill_random(32767);
      run_spectrum("after a flush");
    end

    // Flush as the last bins pass the peak search, for one cycle and for 16
    foreach (flush_lengths[length]) begin
      for (int extra = 0; extra < 5; extra++) begin
        fill_random(32767);
        start_read_out(4'd3);
        while (!(bin_valid && bin_addr == 8'd253)) begin
          @(negedge clk);
        end
        repeat (extra) @(negedge clk);
        flush_units(flush_lengths[length], $sformatf("%0d cycles after bin 253", extra));
        run_spectrum("after a flush at the last bins");
      end
    end

    // Flush while the divider and the CORDIC run
    for (int wait_cycles = 0; wait_cycles < 16; wait_cycles++) begin
      fill_random(32767);
      start_read_out(4'd3);
      while (!located) begin
        @(negedge clk);
      end
      repeat (wait_cycles) @(negedge clk);
      flush_units($urandom_range(1, 16), $sformatf("%0d cycles after the peak", wait_cycles));
      run_spectrum("after a flush in the division");
    end
  endtask

  // PHASE ALONE
  logic        direct_start = 1'b0;
  logic [31:0] direct_point = '0;
  logic        direct_busy;
  logic        direct_done;
  logic [15:0] direct_phase;

  cordic_phase u_cordic_direct (
    .clk  (clk),
    .rst_n(rst_n),
    .clear(1'b0),
    .start(direct_start),
    .point(direct_point),
    .busy (direct_busy),
    .done (direct_done),
    .phase(direct_phase)
  );

  task automatic run_phase(input logic [31:0] point);
    logic [15:0] expected;
    bit          finished;
    expected = reference_phase(point);
    @(negedge clk);
    direct_start = 1'b1;
    direct_point = point;
    @(negedge clk);
    direct_start = 1'b0;
    direct_point = $urandom();
    finished = 1'b0;
    for (int cycle = 0; cycle < 20 && !finished; cycle++) begin
      @(negedge clk);
      if (direct_done) begin
        finished = 1'b1;
        check(direct_phase == expected,
              $sformatf("phase of %h: %h, expected %h", point, direct_phase, expected));
      end
    end
    check(finished, $sformatf("phase of %h never done", point));
  endtask

  task automatic test_phase();
    logic [15:0] parts [9];
    parts = '{16'h8000, 16'h8001, 16'hffff, 16'h0000, 16'h0001, 16'h7fff, 16'h4000, 16'hc000, 16'h0100};
    foreach (parts[a]) begin
      foreach (parts[b]) begin
        run_phase({parts[a], parts[b]});
      end
    end
    for (int n = 0; n < 3000; n++) begin
      run_phase($urandom());
    end
    for (int n = 0; n < 500; n++) begin
      run_phase({16'($urandom_range(0, 65535) | 16'h8000), 16'($urandom())});
    end
    for (int n = 0; n < 500; n++) begin
      run_phase({16'($urandom_range(0, 64)) - 16'd32, 16'($urandom_range(0, 64)) - 16'd32});
    end
  endtask

  // SEQUENCE
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("seed %0d", seed);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    test_dechirp();
    test_phase();
    test_spectra();
    test_flush();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "chan_dsp_tb failed");
    end
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "chan_dsp_tb timed out");
  end

endmodule
