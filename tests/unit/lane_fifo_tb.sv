// Unit testbench of the lane receiver, the sample FIFO and the clock and reset wrappers.
module lane_fifo_tb;

  // CLOCKS
  // Lane and core periods and the lane's starting phase come from plusargs, so
  // that each run meets the crossings at other relative phases.
  real lane_half_ns = 10.0;
  real core_half_ns = 3.225;
  real lane_phase_ns = 0.0;
  int  seed = 1;

  logic adc_clk = 1'b0;
  logic core_clk = 1'b0;
  logic lane_clock;

  initial begin
    int value;
    if ($value$plusargs("lane_ps=%d", value)) lane_half_ns = value / 2000.0;
    if ($value$plusargs("core_ps=%d", value)) core_half_ns = value / 2000.0;
    if ($value$plusargs("phase_ps=%d", value)) lane_phase_ns = value / 1000.0;
    if ($value$plusargs("seed=%d", value)) seed = value;
    void'($urandom(seed));
    #(lane_phase_ns);
    forever #(lane_half_ns) adc_clk = ~adc_clk;
  end

  initial begin
    forever #(core_half_ns) core_clk = ~core_clk;
  end

  // The lane clock passes the test mux in its functional setting, as in the partition.
  clock_mux u_lane_clock_mux (
    .clk_func   (adc_clk),
    .clk_test   (core_clk),
    .select_test(1'b0),
    .clk_out    (lane_clock)
  );

  // CONVERTER
  // I of sample n is n, Q is a scramble of n. Each value is held from a quarter
  // period words_before its edge to a quarter period after it.
  int unsigned lane_cycle = 0;
  logic [9:0]  adc_data = '0;

  function automatic logic [9:0] q_of(logic [9:0] i_value);
    return (i_value * 10'd7) ^ 10'h2A5;
  endfunction

  always @(posedge lane_clock) begin
    lane_cycle <= lane_cycle + 1;
    #(lane_half_ns / 2.0);
    adc_data = q_of(10'(lane_cycle));
    #(lane_half_ns);
    adc_data = 10'(lane_cycle + 1);
  end

  // RESETS AND CLEARS
  logic lane_rst_n_in = 1'b0;
  logic core_rst_n_in = 1'b0;
  logic lane_rst_n;
  logic core_rst_n;
  logic lane_clear_request = 1'b0;   // core domain, synchronised into the lane
  logic lane_clear;
  logic core_clear = 1'b0;

  reset_sync u_lane_reset_sync (
    .clk      (lane_clock),
    .rst_n_in (lane_rst_n_in),
    .test_mode(1'b0),
    .rst_n_out(lane_rst_n)
  );

  reset_sync u_core_reset_sync (
    .clk      (core_clk),
    .rst_n_in (core_rst_n_in),
    .test_mode(1'b0),
    .rst_n_out(core_rst_n)
  );

  sync_2ff u_clear_sync (
    .clk  (lane_clock),
    .rst_n(lane_rst_n),
    .d    (lane_clear_request),
    .q    (lane_clear)
  );

  // DESIGN
  logic        start = 1'b0;
  logic        fifo_write;
  logic [20:0] fifo_wdata;
  logic        busy;
  logic        wr_overflow;
  logic        rd_en;
  logic [20:0] rd_data;
  logic        rd_data_valid;
  logic [3:0]  rd_level;
  logic        rd_wr_active;

  lane_rx u_lane (
    .clk       (lane_clock),
    .rst_n     (lane_rst_n),
    .clear     (lane_clear),
    .start     (start),
    .adc_data  (adc_data),
    .fifo_write(fifo_write),
    .fifo_wdata(fifo_wdata),
    .busy      (busy)
  );

  cdc_fifo #(
    .WIDTH(21),
    .DEPTH(8)
  ) u_fifo (
    .wr_clk       (lane_clock),
    .wr_rst_n     (lane_rst_n),
    .wr_clear     (lane_clear),
    .wr_en        (fifo_write),
    .wr_data      (fifo_wdata),
    .wr_overflow  (wr_overflow),
    .rd_clk       (core_clk),
    .rd_rst_n     (core_rst_n),
    .rd_clear     (core_clear),
    .rd_en        (rd_en),
    .rd_data      (rd_data),
    .rd_data_valid(rd_data_valid),
    .rd_level     (rd_level),
    .rd_wr_active (rd_wr_active)
  );

  // CORE READER
  logic pop_enable = 1'b1;
  logic pop_random = 1'b0;
  logic pop_allowed;

  always @(posedge core_clk) begin
    pop_allowed <= pop_enable & (!pop_random | ($urandom_range(0, 2) != 0));
  end

  assign rd_en = pop_allowed & (rd_level != 0);

  // SAMPLE CHECKER
  // A pulse starts with a flagged word and continues with consecutive samples.
  // After a reset or clear of the read side alone, the lane keeps capturing,
  // so one unflagged continuation of the same pulse is accepted.
  logic        checking = 1'b0;       // from the first reset on
  int          errors = 0;
  int          words = 0;
  int          pulse_words = 0;
  int          overflows = 0;
  logic [9:0]  first_n = '0;
  logic [9:0]  last_n = '0;
  logic        in_pulse = 1'b0;
  logic        resume_allowed = 1'b0;
  logic        resume_required = 1'b0;
  int          resumes = 0;
  int          pulses = 0;
  int unsigned start_cycle = 0;

  task automatic fail(string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  always @(posedge core_clk) begin
    if (checking && rd_data_valid) begin
      logic        flag;
      logic [9:0]  i_value;
      logic [9:0]  q_value;
      int          offset;
      flag = rd_data[20];
      i_value = rd_data[19:10];
      q_value = rd_data[9:0];
      words++;
      if (q_value != q_of(i_value)) begin
        fail($sformatf("Q %0d does not belong to I %0d", q_value, i_value));
      end
      if (flag) begin
        offset = int'(10'(i_value - 10'(start_cycle)));
        if (offset < 2 || offset > 5) begin
          fail($sformatf("first sample %0d lane cycles after the start", offset));
        end
        first_n = i_value;
        pulses++;
        pulse_words = 1;
        in_pulse = 1'b1;
        resume_allowed = 1'b0;
      end else if (!in_pulse) begin
        fail($sformatf("word %0d outside a pulse", i_value));
      end else if (i_value == 10'(last_n + 1) && !resume_required) begin
        pulse_words++;
      end else if (resume_allowed) begin
        offset = int'(10'(i_value - first_n));
        if (offset <= int'(10'(last_n - first_n)) + int'(resume_required) || offset > 255) begin
          fail($sformatf("resumed at sample %0d of the pulse", offset));
        end
        pulse_words = offset + 1;
        resume_allowed = 1'b0;
        resume_required = 1'b0;
        resumes++;
      end else begin
        fail($sformatf("sample %0d after %0d", i_value, last_n));
      end
      if (pulse_words > 256) begin
        fail("more than 256 samples in a pulse");
      end
      last_n = i_value;
    end
  end

  always @(posedge lane_clock) begin
    if (wr_overflow) begin
      overflows++;
    end
  end

  // STEPS
  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic lane_cycles(int count);
    repeat (count) @(posedge lane_clock);
  endtask

  task automatic send_start(int length);
    @(posedge core_clk);
    start <= 1'b1;
    start_cycle = lane_cycle;
    core_cycles(length);
    start <= 1'b0;
  endtask

  task automatic wait_open();
    int guard = 0;
    while (!rd_wr_active && guard < 200) begin
      @(posedge core_clk);
      guard++;
    end
    if (!rd_wr_active) begin
      fail("FIFO did not open after reset");
    end
  endtask

  task automatic wait_reopen();
    int guard = 0;
    while (rd_wr_active && guard < 200) begin
      @(posedge core_clk);
      guard++;
    end
    if (rd_wr_active) begin
      fail("FIFO did not close for the disturbance");
    end
    wait_open();
  endtask

  task automatic wait_idle();
    int guard = 0;
    lane_cycles(8);
    while ((busy || rd_level != 0 || rd_data_valid) && guard < 20000) begin
      @(posedge core_clk);
      guard++;
    end
    core_cycles(20);
    if (busy) begin
      fail("lane still busy");
    end
  endtask

  task automatic expect_pulse_end(string name, int expected);
    if (pulse_words != expected) begin
      fail($sformatf("%s: %0d samples in the pulse, expected %0d", name, pulse_words, expected));
    end
    in_pulse = 1'b0;
  endtask

  task automatic full_pulse(string name);
    int words_before;
    words_before = words;
    send_start(8);
    wait_idle();
    expect_pulse_end(name, 256);
    if (words - words_before != 256) begin
      fail($sformatf("%s: %0d words", name, words - words_before));
    end
  endtask

  task automatic expect_quiet(string name, int cycles);
    int words_before;
    words_before = words;
    lane_cycles(cycles);
    if (busy || words != words_before || rd_level != 0) begin
      fail($sformatf("%s: lane or FIFO not quiet", name));
    end
  endtask

  // Resets and clears: 0 lane reset, 1 core reset, 2 both resets, 3 lane
  // clear, 4 core clear, 5 both clears, each held for three lane cycles, the
  // minimum length. Below that length: 6 lane clear for one lane cycle, 7 core
  // clear for one core cycle, 8 core reset for one core cycle.
  task automatic disturb(int kind);
    case (kind)
      6: begin
        @(posedge lane_clock);
        #1 lane_clear_request = 1'b1;
        @(posedge lane_clock);
        #1 lane_clear_request = 1'b0;
      end
      7: begin
        @(posedge core_clk);
        core_clear <= 1'b1;
        @(posedge core_clk);
        core_clear <= 1'b0;
      end
      8: begin
        @(posedge core_clk);
        core_rst_n_in <= 1'b0;
        @(posedge core_clk);
        core_rst_n_in <= 1'b1;
      end
      default: begin
        @(posedge core_clk);
        lane_rst_n_in <= !(kind == 0 || kind == 2);
        core_rst_n_in <= !(kind == 1 || kind == 2);
        lane_clear_request <= (kind == 3 || kind == 5);
        core_clear <= (kind == 4 || kind == 5);
        #(6.0 * lane_half_ns);
        @(posedge core_clk);
        lane_rst_n_in <= 1'b1;
        core_rst_n_in <= 1'b1;
        lane_clear_request <= 1'b0;
        core_clear <= 1'b0;
      end
    endcase
  endtask

  // WRAPPER CHECKS
  logic check_clk_a = 1'b0;
  logic check_clk_b = 1'b0;
  logic check_select = 1'b0;
  logic check_mux_out;
  logic gate_enable = 1'b0;
  logic gate_test = 1'b0;
  logic gated_clk;
  logic check_rst_n = 1'b1;
  logic check_test_mode = 1'b0;
  logic check_rst_out;
  int   gated_edges = 0;
  int   mux_edges = 0;
  real  gated_rise = 0.0;

  clock_mux u_check_mux (
    .clk_func   (check_clk_a),
    .clk_test   (check_clk_b),
    .select_test(check_select),
    .clk_out    (check_mux_out)
  );

  clock_gate u_check_gate (
    .clk        (core_clk),
    .enable     (gate_enable),
    .test_enable(gate_test),
    .gated_clk  (gated_clk)
  );

  reset_sync u_check_reset (
    .clk      (core_clk),
    .rst_n_in (check_rst_n),
    .test_mode(check_test_mode),
    .rst_n_out(check_rst_out)
  );

  always @(posedge gated_clk) begin
    gated_edges++;
    gated_rise = $realtime;
  end

  always @(negedge gated_clk) begin
    if (gated_edges > 0 && $realtime - gated_rise < 2.0 * core_half_ns * 0.45) begin
      fail("gated clock pulse shorter than half a period");
    end
  end

  always @(posedge check_mux_out) begin
    mux_edges++;
  end

  task automatic check_wrappers();
    int edges;

    // clock mux
    check_select = 1'b0;
    repeat (5) begin
      #3 check_clk_a = 1'b1;
      #3 check_clk_a = 1'b0;
    end
    repeat (3) begin
      #3 check_clk_b = 1'b1;
      #3 check_clk_b = 1'b0;
    end
    check_select = 1'b1;
    repeat (4) begin
      #3 check_clk_b = 1'b1;
      #3 check_clk_b = 1'b0;
    end
    if (mux_edges != 9) begin
      fail($sformatf("clock mux passed %0d edges, expected 9", mux_edges));
    end

    // clock gate, enable changed in mid-period
    edges = gated_edges;
    core_cycles(4);
    if (gated_edges != edges) begin
      fail("gated clock runs while disabled");
    end
    @(posedge core_clk);
    #(core_half_ns * 0.5) gate_enable = 1'b1;
    core_cycles(5);
    #(core_half_ns * 0.5) gate_enable = 1'b0;
    core_cycles(3);
    if (gated_edges - edges != 5) begin
      fail($sformatf("gated clock gave %0d edges for 5 enabled cycles", gated_edges - edges));
    end
    edges = gated_edges;
    #(core_half_ns * 0.5) gate_test = 1'b1;
    core_cycles(3);
    #(core_half_ns * 0.5) gate_test = 1'b0;
    core_cycles(2);
    if (gated_edges - edges != 3) begin
      fail($sformatf("test enable gave %0d edges for 3 cycles", gated_edges - edges));
    end

    // reset synchroniser
    #(core_half_ns * 0.5) check_rst_n = 1'b0;
    #0.1;
    if (check_rst_out !== 1'b0) begin
      fail("reset not asserted at once");
    end
    core_cycles(2);
    #(core_half_ns * 0.5) check_rst_n = 1'b1;
    @(posedge core_clk);
    #0.1;
    if (check_rst_out !== 1'b0) begin
      fail("reset released after one edge");
    end
    @(posedge core_clk);
    #0.1;
    if (check_rst_out !== 1'b1) begin
      fail("reset not released after two edges");
    end
    check_test_mode = 1'b1;
    #(core_half_ns * 0.5) check_rst_n = 1'b0;
    #0.1;
    if (check_rst_out !== 1'b0) begin
      fail("test mode does not pass the reset through");
    end
    check_rst_n = 1'b1;
    #0.1;
    if (check_rst_out !== 1'b1) begin
      fail("test mode does not pass the release through");
    end
    check_test_mode = 1'b0;
  endtask

  // SEQUENCE
  initial begin
    int offset;
    int overflow_before;
    int hold;
    int words_at_disturbance;
    int words_before;
    int pulses_before;
    bit read_side;

    check_wrappers();

    // chip reset, then plain pulses
    lane_cycles(4);
    checking = 1'b1;
    lane_rst_n_in <= 1'b1;
    core_rst_n_in <= 1'b1;
    wait_open();
    full_pulse("first pulse");
    full_pulse("second pulse");

    // start at the first cycle the FIFO reports open
    disturb(2);
    wait_reopen();
    full_pulse("start right after reset");

    // reader that pauses at random, where it is still fast enough
    if (2.0 * core_half_ns < lane_half_ns) begin
      pop_random = 1'b1;
      full_pulse("random pops");
      pop_random = 1'b0;
    end

    // a second start during capture is ignored
    pulses_before = pulses;
    words_before = words;
    fork
      send_start(8);
      begin
        lane_cycles(120);
        send_start(8);
      end
    join
    wait_idle();
    expect_pulse_end("start while busy", 256);
    if (pulses - pulses_before != 1 || words - words_before != 256) begin
      fail($sformatf("start while busy: %0d pulses, %0d words", pulses - pulses_before, words - words_before));
    end
    expect_quiet("after start while busy", 40);

    // overflow: 8 words kept, 248 dropped
    pop_enable = 1'b0;
    overflow_before = overflows;
    send_start(8);
    lane_cycles(300);
    if (overflows - overflow_before != 248) begin
      fail($sformatf("%0d overflow pulses, expected 248", overflows - overflow_before));
    end
    if (rd_level != 8) begin
      fail($sformatf("level %0d after overflow, expected 8", rd_level));
    end
    pop_enable = 1'b1;
    wait_idle();
    expect_pulse_end("overflow", 8);

    // clear in mid-capture with the start held high across it
    @(posedge core_clk);
    start <= 1'b1;
    start_cycle = lane_cycle;
    lane_cycles(100);
    disturb(5);
    lane_cycles(10);
    start <= 1'b0;
    expect_quiet("start held across clear", 20);
    in_pulse = 1'b0;
    full_pulse("after clear");

    // each reset and clear alone and together, at every lane cycle of a
    // transfer and at every pointer value; on odd steps the reader pauses
    // first, so that the FIFO holds words that the disturbance must discard
    for (int kind = 0; kind < 9; kind++) begin
      for (int step = 0; step < 18; step++) begin
        read_side = (kind == 1 || kind == 4 || kind == 7 || kind == 8);
        hold = (step % 2 == 1) ? 1 + (step % 8) : 0;
        offset = 10 + step;
        send_start(8);
        lane_cycles(offset - hold);
        pop_enable = (hold == 0);
        lane_cycles(hold);
        core_cycles(step % 4);
        resume_allowed = read_side;
        resume_required = read_side && hold != 0;
        words_at_disturbance = words;
        disturb(kind);
        wait_reopen();
        pop_enable = 1'b1;
        wait_idle();
        if (hold != 0 && !read_side && words != words_at_disturbance) begin
          fail($sformatf("%0d words after disturbance %0d at step %0d", words - words_at_disturbance, kind, step));
        end
        if (resume_required) begin
          fail($sformatf("no resumed words after disturbance %0d at step %0d", kind, step));
        end
        in_pulse = 1'b0;
        resume_allowed = 1'b0;
        resume_required = 1'b0;
        expect_quiet($sformatf("after disturbance %0d at step %0d", kind, step), 10);
        full_pulse($sformatf("after disturbance %0d at step %0d", kind, step));
      end
    end

    if (errors == 0) begin
      $display("lane_fifo_tb: %0d words checked, %0d resumed pulses, %0d overflow pulses", words, resumes, overflows);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #5ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
