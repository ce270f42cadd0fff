// Unit testbench of the FFT engine, checked bin for bin against a reference model.
`timescale 1ns / 1ps

module fft_engine_tb;
  import garfish_pkg::*;

  localparam int ISSUE_CYCLES   = POINTS / (2 * BUTTERFLIES);
  localparam int XFORM_EXPECTED = 8 * (ISSUE_CYCLES + 9);
  localparam int XFORM_LIMIT    = (BUTTERFLIES == 2) ? 600 : 1100;
  localparam int READ_LATENCY   = 4;
  localparam real PI            = 3.14159265358979323846;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        clear = 1'b0;
  logic        load_valid = 1'b0;
  logic [7:0]  load_index = 8'd0;
  logic [31:0] load_data = 32'd0;
  logic        read_valid = 1'b0;
  logic [7:0]  read_bin = 8'd0;
  logic        read_data_valid;
  logic [31:0] read_data;
  logic        done;
  logic        busy;
  logic [3:0]  exponent;
  logic [15:0] xform_cycles;

  fft_engine u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (clear),
    .test_mode      (1'b0),
    .load_valid     (load_valid),
    .load_index     (load_index),
    .load_data      (load_data),
    .read_valid     (read_valid),
    .read_bin       (read_bin),
    .read_data_valid(read_data_valid),
    .read_data      (read_data),
    .done           (done),
    .busy           (busy),
    .exponent       (exponent),
    .xform_cycles   (xform_cycles)
  );

  always #5 clk = ~clk;

  int errors = 0;
  int transforms = 0;
  int bins_checked = 0;

  // REFERENCE MODEL
  int twiddle_re [128];
  int twiddle_im [128];

  function automatic longint sat16(input longint value);
    if (value > 32767) begin
      return 32767;
    end
    if (value < -32768) begin
      return -32768;
    end
    return value;
  endfunction

  function automatic longint rnd(input longint value, input int k);
    longint bias;
    bias = (k > 0) ? (longint'(1) <<< (k - 1)) : 0;
    return (value + bias) >>> k;
  endfunction

  function automatic int bitrev8(input int value);
    int result;
    result = 0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      result = result | (((value >> bit_index) & 1) << (7 - bit_index));
    end
    return result;
  endfunction

  function automatic int shift_for(input longint re [256], input longint im [256]);
    int k;
    k = 0;
    for (int n = 0; n < 256; n++) begin
      if (re[n] < -16384 || re[n] > 16383 || im[n] < -16384 || im[n] > 16383) begin
        k = 2;
      end else if (k == 0 && (re[n] < -8192 || re[n] > 8191 || im[n] < -8192 || im[n] > 8191)) begin
        k = 1;
      end
    end
    return k;
  endfunction

  task automatic reference(input longint in_re [256], input longint in_im [256],
                           output longint out_re [256], output longint out_im [256],
                           output int block_exponent);
    longint re [256];
    longint im [256];
    re = in_re;
    im = in_im;
    block_exponent = 0;
    for (int stage = 0; stage < 8; stage++) begin
      int k;
      int span;
      k = shift_for(re, im);
      block_exponent += k;
      span = 1 << (7 - stage);
      for (int p = 0; p < 256; p++) begin
        if ((p & span) == 0) begin
          longint x_re;
          longint x_im;
          longint y_re;
          longint y_im;
          longint d_re;
          longint d_im;
          longint bias;
          int m;
          x_re = re[p];
          x_im = im[p];
          y_re = re[p + span];
          y_im = im[p + span];
          d_re = x_re - y_re;
          d_im = x_im - y_im;
          m = (p % span) * (1 << stage);
          bias = longint'(1) <<< (13 + k);
          re[p] = sat16(rnd(x_re + y_re, k));
          im[p] = sat16(rnd(x_im + y_im, k));
          re[p + span] = sat16((d_re * twiddle_re[m] - d_im * twiddle_im[m] + bias) >>> (14 + k));
          im[p + span] = sat16((d_re * twiddle_im[m] + d_im * twiddle_re[m] + bias) >>> (14 + k));
        end
      end
    end
    for (int bin = 0; bin < 256; bin++) begin
      out_re[bin] = re[bitrev8(bin)];
      out_im[bin] = im[bitrev8(bin)];
    end
  endtask

  initial begin
    for (int m = 0; m < 128; m++) begin
      twiddle_re[m] = int'($floor(16384.0 * $cos(2.0 * PI * m / 256.0) + 0.5));
      twiddle_im[m] = int'($floor(-16384.0 * $sin(2.0 * PI * m / 256.0) + 0.5));
    end
  end

  // MONITOR
  // Every check of timing samples the values of the cycle that ends at the
  // edge. Memory activity is collected from the first read after the last load.
  int     cycle = 0;
  int     read_issue [$];
  int     read_expect [$];
  int     done_count = 0;
  logic   done_last = 1'b0;
  int     done_cycle = 0;
  int     last_load_cycle = 0;
  logic   collecting = 1'b0;
  int     read_edges [$];
  int     write_edges [$];
  int     both_read_cycles = 0;
  int     both_write_cycles = 0;
  logic [31:0] expected_bins [256];

  logic [1:0][1:0] macro_read;
  logic [1:0][1:0] macro_write;

  assign macro_read[0][0] = u_dut.u_banks.g_set[0].g_bank[0].u_sram.u_macro.A_MEN & u_dut.u_banks.g_set[0].g_bank[0].u_sram.u_macro.A_REN;
  assign macro_read[0][1] = u_dut.u_banks.g_set[0].g_bank[1].u_sram.u_macro.A_MEN & u_dut.u_banks.g_set[0].g_bank[1].u_sram.u_macro.A_REN;
  assign macro_read[1][0] = u_dut.u_banks.g_set[1].g_bank[0].u_sram.u_macro.A_MEN & u_dut.u_banks.g_set[1].g_bank[0].u_sram.u_macro.A_REN;
  assign macro_read[1][1] = u_dut.u_banks.g_set[1].g_bank[1].u_sram.u_macro.A_MEN & u_dut.u_banks.g_set[1].g_bank[1].u_sram.u_macro.A_REN;
  assign macro_write[0][0] = u_dut.u_banks.g_set[0].g_bank[0].u_sram.u_macro.A_MEN & u_dut.u_banks.g_set[0].g_bank[0].u_sram.u_macro.A_WEN;
  assign macro_write[0][1] = u_dut.u_banks.g_set[0].g_bank[1].u_sram.u_macro.A_MEN & u_dut.u_banks.g_set[0].g_bank[1].u_sram.u_macro.A_WEN;
  assign macro_write[1][0] = u_dut.u_banks.g_set[1].g_bank[0].u_sram.u_macro.A_MEN & u_dut.u_banks.g_set[1].g_bank[0].u_sram.u_macro.A_WEN;
  assign macro_write[1][1] = u_dut.u_banks.g_set[1].g_bank[1].u_sram.u_macro.A_MEN & u_dut.u_banks.g_set[1].g_bank[1].u_sram.u_macro.A_WEN;

  always @(posedge clk) begin
    cycle++;

    // read-out latency and data
    if (read_valid) begin
      read_issue.push_back(cycle);
      read_expect.push_back(int'(read_bin));
    end
    if (read_data_valid) begin
      if (read_issue.size() == 0) begin
        $error("read_data_valid with no read pending at cycle %0d", cycle);
        errors++;
      end else begin
        int issued;
        int bin;
        issued = read_issue.pop_front();
        bin = read_expect.pop_front();
        if (cycle - issued != READ_LATENCY) begin
          $error("bin %0d read latency %0d, expected %0d", bin, cycle - issued, READ_LATENCY);
          errors++;
        end
        bins_checked++;
        if (read_data !== expected_bins[bin]) begin
          $error("bin %0d read %08h, expected %08h", bin, read_data, expected_bins[bin]);
          errors++;
        end
      end
    end

    // done pulse
    if (load_valid && load_index == 8'd255) begin
      last_load_cycle = cycle;
    end
    if (done) begin
      done_count++;
      done_cycle = cycle;
      if (done_last) begin
        $error("done high for more than one cycle at cycle %0d", cycle);
        errors++;
      end
      if (busy) begin
        $error("busy high with done at cycle %0d", cycle);
        errors++;
      end
    end
    done_last = done;

    // memory activity at the macro pins
    for (int set = 0; set < 2; set++) begin
      for (int bank = 0; bank < 2; bank++) begin
        if (macro_read[set][bank] && macro_write[set][bank]) begin
          $error("read and write on set %0d bank %0d at cycle %0d", set, bank, cycle);
          errors++;
        end
      end
    end
    if (collecting) begin
      if (macro_read != 4'd0) begin
        read_edges.push_back(cycle);
      end
      if (macro_write != 4'd0 && read_edges.size() != 0) begin
        write_edges.push_back(cycle);
      end
      if (macro_read[0] == 2'b11 || macro_read[1] == 2'b11) begin
        both_read_cycles++;
      end
      if (macro_write[0] == 2'b11 || macro_write[1] == 2'b11) begin
        both_write_cycles++;
      end
    end
  end

  // STIMULUS
  task automatic step(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic load_points(input longint re [256], input longint im [256], input int gap_percent, input int stop_at);
    for (int n = 0; n < 256; n++) begin
      while (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
        load_valid <= 1'b0;
        step(1);
      end
      if (n == stop_at) begin
        break;
      end
      load_valid <= 1'b1;
      load_index <= 8'(n);
      load_data <= {16'(re[n]), 16'(im[n])};
      if (n == 255) begin
        collecting <= 1'b1;
      end
      step(1);
    end
    load_valid <= 1'b0;
  endtask

  task automatic wait_done(output logic seen);
    int start;
    start = done_count;
    seen = 1'b0;
    for (int wait_cycles = 0; wait_cycles < 2 * XFORM_LIMIT; wait_cycles++) begin
      step(1);
      if (done_count != start) begin
        seen = 1'b1;
        break;
      end
    end
    collecting <= 1'b0;
  endtask

  task automatic read_bins(input int gap_percent, input logic shuffled);
    int order [256];
    for (int bin = 0; bin < 256; bin++) begin
      order[bin] = bin;
    end
    if (shuffled) begin
      order.shuffle();
    end
    for (int index = 0; index < 256; index++) begin
      while (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
        read_valid <= 1'b0;
        step(1);
      end
      read_valid <= 1'b1;
      read_bin <= 8'(order[index]);
      step(1);
    end
    read_valid <= 1'b0;
    step(READ_LATENCY + 2);
    if (read_issue.size() != 0) begin
      $error("%0d reads never returned data", read_issue.size());
      errors++;
      read_issue.delete();
      read_expect.delete();
    end
  endtask

  // Checks the schedule seen at the macro pins: every word is written nine
  // cycles after it was read, and a stage reads right after the last write of
  // the stage before.
  task automatic check_schedule(input string name);
    int span;
    if (read_edges.size() != 8 * ISSUE_CYCLES || write_edges.size() != 8 * ISSUE_CYCLES) begin
      $error("%s: %0d read and %0d write cycles, expected %0d each", name, read_edges.size(), write_edges.size(), 8 * ISSUE_CYCLES);
      errors++;
      return;
    end
    for (int index = 0; index < 8 * ISSUE_CYCLES; index++) begin
      if (write_edges[index] - read_edges[index] != 9) begin
        $error("%s: word %0d written %0d cycles after its read", name, index, write_edges[index] - read_edges[index]);
        errors++;
        return;
      end
    end
    for (int stage = 1; stage < 8; stage++) begin
      if (read_edges[stage * ISSUE_CYCLES] != write_edges[stage * ISSUE_CYCLES - 1] + 1) begin
        $error("%s: stage %0d starts %0d cycles after the last write", name, stage,
               read_edges[stage * ISSUE_CYCLES] - write_edges[stage * ISSUE_CYCLES - 1]);
        errors++;
      end
    end
    span = write_edges[8 * ISSUE_CYCLES - 1] - read_edges[0] + 1;
    if (span != int'(xform_cycles)) begin
      $error("%s: macro pins show %0d cycles, xform_cycles reads %0d", name, span, xform_cycles);
      errors++;
    end
    if (BUTTERFLIES == 2 && both_read_cycles != 8 * ISSUE_CYCLES) begin
      $error("%s: both banks read in %0d cycles, expected %0d", name, both_read_cycles, 8 * ISSUE_CYCLES);
      errors++;
    end
    if (BUTTERFLIES == 2 && both_write_cycles != 8 * ISSUE_CYCLES) begin
      $error("%s: both banks written in %0d cycles, expected %0d", name, both_write_cycles, 8 * ISSUE_CYCLES);
      errors++;
    end
    if (BUTTERFLIES == 1 && both_write_cycles != 7 * ISSUE_CYCLES) begin
      $error("%s: both banks written in %0d cycles, expected %0d", name, both_write_cycles, 7 * ISSUE_CYCLES);
      errors++;
    end
  endtask

  task automatic run_transform(input string name, input longint re [256], input longint im [256],
                               input int load_gap, input int read_gap);
    longint out_re [256];
    longint out_im [256];
    int     block_exponent;
    logic   seen;
    reference(re, im, out_re, out_im, block_exponent);
    for (int bin = 0; bin < 256; bin++) begin
      expected_bins[bin] = {16'(out_re[bin]), 16'(out_im[bin])};
    end
    read_edges.delete();
    write_edges.delete();
    both_read_cycles = 0;
    both_write_cycles = 0;
    load_points(re, im, load_gap, 256);
    wait_done(seen);
    transforms++;
    if (!seen) begin
      $error("%s: no done", name);
      errors++;
      return;
    end
    if (int'(xform_cycles) != XFORM_EXPECTED || int'(xform_cycles) > XFORM_LIMIT) begin
      $error("%s: xform_cycles %0d, expected %0d (limit %0d)", name, xform_cycles, XFORM_EXPECTED, XFORM_LIMIT);
      errors++;
    end
    if (int'(exponent) != block_exponent) begin
      $error("%s: exponent %0d, expected %0d", name, exponent, block_exponent);
      errors++;
    end
    check_schedule(name);
    read_bins(read_gap, read_gap > 0);
    if (int'(exponent) != block_exponent) begin
      $error("%s: exponent changed to %0d during the read-out", name, exponent);
      errors++;
    end
    $display("%s: exponent %0d, xform_cycles %0d, done %0d cycles after the last load", name, exponent,
             xform_cycles, done_cycle - last_load_cycle);
  endtask

  // Starts a transform and clears it after the given number of cycles from
  // the last load (negative: during the load, at that point).
  task automatic abandon(input string name, input longint re [256], input longint im [256], input int after);
    int start;
    read_edges.delete();
    write_edges.delete();
    start = done_count;
    if (after < 0) begin
      load_points(re, im, 0, -after);
    end else begin
      load_points(re, im, 10, 256);
      step(after);
    end
    clear <= 1'b1;
    step(1);
    clear <= 1'b0;
    collecting <= 1'b0;
    step(1);
    if (busy) begin
      $error("%s: busy after clear", name);
      errors++;
    end
    step(2 * XFORM_LIMIT);
    if (done_count != start) begin
      $error("%s: done after clear", name);
      errors++;
    end
    $display("%s: cleared", name);
  endtask

  // TEST VECTORS
  longint vector_re [256];
  longint vector_im [256];

  task automatic fill_random(input int amplitude);
    for (int n = 0; n < 256; n++) begin
      vector_re[n] = longint'($urandom_range(2 * amplitude)) - longint'(amplitude);
      vector_im[n] = longint'($urandom_range(2 * amplitude)) - longint'(amplitude);
      vector_re[n] = (vector_re[n] > 32767) ? 32767 : vector_re[n];
      vector_im[n] = (vector_im[n] > 32767) ? 32767 : vector_im[n];
    end
  endtask

  task automatic fill_constant(input longint re, input longint im);
    for (int n = 0; n < 256; n++) begin
      vector_re[n] = re;
      vector_im[n] = im;
    end
  endtask

  task automatic fill_tone(input int bin, input real amplitude);
    for (int n = 0; n < 256; n++) begin
      vector_re[n] = longint'($floor(amplitude * $cos(2.0 * PI * bin * n / 256.0) + 0.5));
      vector_im[n] = longint'($floor(amplitude * $sin(2.0 * PI * bin * n / 256.0) + 0.5));
    end
  endtask

  // SEQUENCE
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("FFT engine unit test, %0d butterfly units, seed %0d", BUTTERFLIES, seed);

    step(3);
    rst_n <= 1'b1;
    step(3);

    fill_constant(0, 0);
    vector_re[0] = 20000;
    vector_im[0] = -12000;
    run_transform("impulse at 0", vector_re, vector_im, 0, 0);

    fill_constant(0, 0);
    vector_re[37] = -32768;
    vector_im[37] = 32767;
    run_transform("impulse at 37", vector_re, vector_im, 20, 20);

    fill_tone(5, 32767.0);
    run_transform("full-scale tone at bin 5", vector_re, vector_im, 0, 0);

    fill_tone(200, 32767.0);
    run_transform("full-scale tone at bin 200", vector_re, vector_im, 30, 0);

    fill_constant(32767, 32767);
    run_transform("all maximum", vector_re, vector_im, 0, 10);

    fill_constant(-32768, -32768);
    run_transform("all minimum", vector_re, vector_im, 0, 0);

    fill_constant(0, 0);
    run_transform("all zero", vector_re, vector_im, 0, 0);

    // shift thresholds, each in one part only
    fill_random(100);
    vector_re[3] = 8192;
    run_transform("real part at 8192", vector_re, vector_im, 0, 0);

    fill_random(100);
    vector_im[250] = -8193;
    vector_re[17] = 8191;
    vector_im[18] = -8192;
    run_transform("imaginary part at -8193", vector_re, vector_im, 0, 0);

    fill_random(100);
    vector_re[128] = 16384;
    run_transform("real part at 16384", vector_re, vector_im, 0, 0);

    fill_random(100);
    vector_im[1] = -16385;
    vector_re[2] = -16384;
    run_transform("imaginary part at -16385", vector_re, vector_im, 0, 0);

    fill_tone(3, 12000.0);
    vector_im = '{default: 0};
    run_transform("real tone, amplitude 12000", vector_re, vector_im, 0, 0);

    fill_tone(3, 12000.0);
    vector_re = '{default: 0};
    run_transform("imaginary tone, amplitude 12000", vector_re, vector_im, 0, 0);

    fill_random(40);
    run_transform("random, amplitude 40", vector_re, vector_im, 10, 10);

    fill_random(9000);
    run_transform("random, amplitude 9000", vector_re, vector_im, 0, 30);

    for (int trial = 0; trial < 4; trial++) begin
      fill_random(32768);
      run_transform($sformatf("random, full scale %0d", trial), vector_re, vector_im, 5 * trial, 5 * trial);
    end

    // clear in the middle of a transform, then a clean one
    fill_random(32768);
    abandon("clear in stage 3", vector_re, vector_im, 3 * (ISSUE_CYCLES + 9) + 20);
    fill_tone(17, 30000.0);
    run_transform("tone after clear in stage 3", vector_re, vector_im, 0, 0);

    fill_random(32768);
    abandon("clear at the last write", vector_re, vector_im, XFORM_EXPECTED - 1);
    fill_random(32768);
    run_transform("random after clear at the last write", vector_re, vector_im, 0, 0);

    fill_random(32768);
    abandon("clear during the load", vector_re, vector_im, -100);
    fill_random(20000);
    run_transform("random after clear during the load", vector_re, vector_im, 10, 0);

    $display("FIGURE xform_cycles %0d", xform_cycles);
    if (bins_checked != 256 * transforms) begin
      $error("%0d bins compared, expected %0d", bins_checked, 256 * transforms);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS: %0d transforms, %0d bins compared, %0d butterfly units", transforms, bins_checked, BUTTERFLIES);
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
