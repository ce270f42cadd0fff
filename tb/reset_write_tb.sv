// Chip testbench of ring register writes while the core is held in reset.
module reset_write_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // TOP NODE REGISTERS
  localparam logic [3:0] ID          = 4'h0;
  localparam logic [3:0] STATUS      = 4'h2;
  localparam logic [3:0] TIMEOUT     = 4'h3;
  localparam logic [3:0] PULSE_COUNT = 4'h4;
  localparam logic [3:0] EVENT_COUNT = 4'h5;
  localparam logic [3:0] REP_ADDR    = 4'hA;
  localparam logic [3:0] REP_DATA_HI = 4'hB;
  localparam logic [3:0] REP_DATA_LO = 4'hC;
  localparam logic [3:0] MEM_ADDR    = 4'hD;
  localparam logic [3:0] MEM_DATA_HI = 4'hE;
  localparam logic [3:0] MEM_DATA_LO = 4'hF;

  localparam logic [3:0]  COMMAND_WRITE = 4'h1;
  localparam logic [3:0]  COMMAND_READ  = 4'h2;
  localparam int          CHIP_NODES    = 5;
  localparam logic [15:0] TOP_ID        = 16'h6A51;
  localparam int          TIMEOUT_RESET = 850;
  localparam int          REPLICA_BANK  = 4;

  // CASE SETTINGS
  localparam real RING_NS        = 40.0;
  localparam real LANE_HALF_NS   = 10.0;
  localparam real RESET_NS       = 200.0;   // chip reset, above the 160 ns minimum
  localparam int  REFUSE_EDGES   = 3;       // ring edges after the core reset ends in which a write may still be refused
  localparam int  STATUS_CYCLES  = 400;     // core cycles from the trigger to the status read, past every short timeout
  localparam int  PULSE_LIMIT    = 3000;    // core cycles for a pulse to complete at the reset TIMEOUT
  localparam int  MEMORY_POLLS   = 20;
  localparam int  PRELOAD_FIRST  = 'h40;
  localparam int  PRELOAD_COUNT  = 32;
  localparam int  REPLICA_FIRST [3] = '{'h41, 'h42, 'h44};  // REP_ADDR of the cases with one, two and three writes
  localparam int  MEMORY_FIRST [3]  = '{'h56, 'h58, 'h5B};  // words read by the MEM_ADDR cases, which no replica case writes
  localparam int  BOUNDARY_FIRST  = 'h48;   // REP_ADDR of the first boundary point
  localparam int  BOUNDARY_FROM   = -50;    // ns from the end of the core reset to the write's falling strobe
  localparam int  BOUNDARY_STEP   = 20;
  localparam int  BOUNDARY_POINTS = 13;

  // PADS
  logic       core_clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic [3:0] adc_clk = 4'h0;
  logic [9:0] adc_data [4] = '{default: '0};
  logic [3:0] ring_in = 4'h0;
  logic       ring_frame_in = 1'b0;
  wire  [3:0] ring_out;
  wire        ring_frame_out;
  logic       trigger = 1'b0;
  logic       rst_n = 1'b1;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [5:0] scan_in = 6'h00;
  wire  [5:0] scan_out;

  garfish_top dut (
    .adc0_clk      (adc_clk[0]),
    .adc0_data     (adc_data[0]),
    .adc1_clk      (adc_clk[1]),
    .adc1_data     (adc_data[1]),
    .adc2_clk      (adc_clk[2]),
    .adc2_data     (adc_data[2]),
    .adc3_clk      (adc_clk[3]),
    .adc3_data     (adc_data[3]),
    .ring_clk      (ring_clk),
    .ring_in       (ring_in),
    .ring_frame_in (ring_frame_in),
    .ring_out      (ring_out),
    .ring_frame_out(ring_frame_out),
    .trigger       (trigger),
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // REPORTING
  real   period_ns = 6.45;
  logic  settings_ready = 1'b0;
  int    errors = 0;
  int    checks = 0;
  string case_name = "start";

  task automatic finish_bench();
    if (errors == 0 && checks > 0) begin
      $display("NOTE %0d checks", checks);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in %0d checks", errors, checks);
      $error("reset write bench failed");
    end
    $finish;
  endtask

  task automatic fail(string message);
    errors++;
    $display("ERROR at %0.1f ns: %s: %s", $realtime, case_name, message);
    if (errors >= 100)
      finish_bench();
  endtask

  task automatic expect_equal(string name, logic [31:0] actual, logic [31:0] expected);
    checks++;
    if (actual !== expected)
      fail($sformatf("%s is %0d (0x%0h), expected %0d (0x%0h)", name, actual, actual, expected, expected));
  endtask

  // CLOCKS
  // A stopped core clock starts again with a rising edge. With rst_n already
  // high, the core leaves its reset at the second edge, one period later.
  logic core_running = 1'b1;
  real  core_release_ns = -1.0;

  initial begin
    wait (settings_ready);
    forever begin
      if (!core_running) begin
        wait (core_running);
        core_release_ns = $realtime + period_ns;
      end
      core_clk = 1'b1;
      #(period_ns / 2.0);
      core_clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  // Rising ring edges come 28 ns after time 0 and every period after.
  initial begin
    wait (settings_ready);
    #7.0;
    forever begin
      #(RING_NS / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // LANES
  // The lanes run in phase at 50 MHz with a fixed pattern, held 5 ns on
  // either side of each edge.
  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
    int sample = 0;

    initial begin
      wait (settings_ready);
      #4.0;
      forever begin
        #(LANE_HALF_NS / 2.0);
        adc_data[lane] = 10'(sample * 37 + lane * 211);
        sample++;
        #(LANE_HALF_NS / 2.0);
        adc_clk[lane] = ~adc_clk[lane];
      end
    end
  end

  // RING MONITOR
  // The frames leaving the chip, sampled half a ring period after the edge
  // that launched them.
  typedef struct packed {
    logic [7:0]  length;
    logic [31:0] nibbles;
  } frame_t;

  frame_t received [$];
  logic   monitor_on = 1'b0;
  logic   frame_active = 1'b0;
  frame_t frame_building = '0;

  always @(negedge ring_clk) begin
    if (monitor_on && $isunknown({ring_out, ring_frame_out}))
      fail($sformatf("ring outputs unknown: ring_out %b ring_frame_out %b", ring_out, ring_frame_out));
    if (monitor_on && ring_frame_out === 1'b1) begin
      if (!frame_active)
        frame_building = '0;
      frame_active = 1'b1;
      if (frame_building.length < 8)
        frame_building.nibbles[4 * frame_building.length +: 4] = ring_out;
      if (frame_building.length < 8'd255)
        frame_building.length++;
    end else begin
      if (frame_active)
        received.push_back(frame_building);
      frame_active = 1'b0;
    end
  end

  // RING HOST
  function automatic logic [3:0] check_nibble(logic [31:0] nibbles);
    logic [3:0] check;
    check = '0;
    for (int index = 0; index < 7; index++)
      check ^= nibbles[4 * index +: 4];
    return check;
  endfunction

  function automatic logic [31:0] frame_of(logic [3:0] command, logic [3:0] address, logic [15:0] data);
    logic [31:0] nibbles;
    nibbles = {4'h0, data[3:0], data[7:4], data[11:8], data[15:12], address, command, 4'h0};
    nibbles[31:28] = check_nibble(nibbles);
    return nibbles;
  endfunction

  // Each nibble is driven 10 ns after a rising ring edge and sampled at the
  // next. The top node samples the falling strobe at write_edge_ns, the
  // edge at which a write acts, nine edges after the first one here.
  real write_edge_ns = 0.0;

  task automatic drive_frame(logic [31:0] nibbles);
    for (int index = 0; index < 8; index++) begin
      @(posedge ring_clk);
      #10.0;
      ring_frame_in = 1'b1;
      ring_in = nibbles[4 * index +: 4];
    end
    @(posedge ring_clk);
    #10.0;
    ring_frame_in = 1'b0;
    ring_in = 4'h0;
    @(posedge ring_clk);
    write_edge_ns = $realtime;
  endtask

  // One frame out and back, with its echo checked. Returns the data nibbles
  // of the frame that came back.
  task automatic access(logic [3:0] command, logic [3:0] address, logic [15:0] data, output logic [15:0] answer);
    frame_t      frame;
    logic [31:0] nibbles;
    int          waited;

    if (received.size() != 0) begin
      fail($sformatf("%0d frames arrived that no request caused", received.size()));
      received.delete();
    end
    nibbles = frame_of(command, address, data);
    drive_frame(nibbles);
    waited = 0;
    while (received.size() == 0 && waited < 20) begin
      @(posedge ring_clk);
      waited++;
    end
    answer = 16'hxxxx;
    if (received.size() != 1) begin
      fail($sformatf("%0d frames came back for command %0h address %0h", received.size(), command, address));
      received.delete();
      return;
    end
    frame = received.pop_front();
    answer = {frame.nibbles[15:12], frame.nibbles[19:16], frame.nibbles[23:20], frame.nibbles[27:24]};
    checks++;
    if ($isunknown(frame.nibbles) || frame.length != 8 || frame.nibbles[3:0] != 4'(0 - CHIP_NODES) ||
        frame.nibbles[7:4] != (command | 4'h8) || frame.nibbles[11:8] != address ||
        frame.nibbles[31:28] != check_nibble(frame.nibbles) || (command == COMMAND_WRITE && answer != data))
      fail($sformatf("frame with command %0h address %0h came back as %0d nibbles %h", command, address,
                     frame.length, frame.nibbles));
    repeat (2)
      @(posedge ring_clk);
  endtask

  task automatic write_register(logic [3:0] address, logic [15:0] data);
    logic [15:0] answer;
    access(COMMAND_WRITE, address, data, answer);
  endtask

  task automatic read_register(logic [3:0] address, output logic [15:0] data);
    access(COMMAND_READ, address, 16'h0000, data);
  endtask

  task automatic expect_register(logic [3:0] address, logic [15:0] expected, string name);
    logic [15:0] data;
    read_register(address, data);
    expect_equal(name, data, expected);
  endtask

  // CHIP RESETS
  // rst_n falls 15 ns after a ring edge, and the first frame comes four ring
  // edges after it rises, when the ring node is out of reset.
  task automatic chip_reset();
    monitor_on = 1'b0;
    @(posedge ring_clk);
    #15.0;
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    repeat (4)
      @(posedge ring_clk);
    received.delete();
    monitor_on = 1'b1;
  endtask

  // The core clock stops before the chip reset and stays stopped after it,
  // so the core's reset synchroniser does not release.
  task automatic hold_core_in_reset();
    core_running = 1'b0;
    #(2.0 * period_ns);
    chip_reset();
  endtask

  task automatic start_core();
    core_running = 1'b1;
    #(period_ns + 1.0);
  endtask

  // MEMORY READS
  // Polls STATUS after a MEM_ADDR write. Once mem_busy reads 0, MEM_DATA must
  // hold the word.
  task automatic wait_memory(logic [31:0] expected, string what);
    logic [15:0] status;
    logic [15:0] high;
    logic [15:0] low;
    int polls;
    polls = 0;
    do begin
      read_register(STATUS, status);
      polls++;
    end while (status[3] !== 1'b0 && polls < MEMORY_POLLS);
    if (status[3] !== 1'b0) begin
      fail($sformatf("%s: STATUS.mem_busy still %b after %0d reads", what, status[3], polls));
      return;
    end
    read_register(MEM_DATA_HI, high);
    read_register(MEM_DATA_LO, low);
    expect_equal($sformatf("%s: MEM_DATA once mem_busy fell", what), {high, low}, expected);
  endtask

  task automatic read_memory(int bank, int address, logic [31:0] expected, string what);
    write_register(MEM_ADDR, {5'd0, 3'(bank), 8'(address)});
    wait_memory(expected, what);
  endtask

  // REPLICA WORDS
  // Known words in part of the replica bank, written with the core running,
  // against which a word written in reset shows.
  function automatic logic [31:0] preload_word(int address);
    return {8'hC3, 8'(address), 8'h3C, 8'(~address)};
  endfunction

  task automatic preload_replica();
    case_name = "replica preload";
    write_register(REP_ADDR, 16'(PRELOAD_FIRST));
    for (int address = PRELOAD_FIRST; address < PRELOAD_FIRST + PRELOAD_COUNT; address++) begin
      write_register(REP_DATA_HI, preload_word(address)[31:16]);
      write_register(REP_DATA_LO, preload_word(address)[15:0]);
    end
    expect_register(REP_ADDR, 16'(PRELOAD_FIRST + PRELOAD_COUNT), "REP_ADDR after the preload");
    read_memory(REPLICA_BANK, PRELOAD_FIRST, preload_word(PRELOAD_FIRST), "first preloaded word");
    read_memory(REPLICA_BANK, PRELOAD_FIRST + PRELOAD_COUNT - 1, preload_word(PRELOAD_FIRST + PRELOAD_COUNT - 1),
                "last preloaded word");
  endtask

  // TIMEOUT SEEN BY THE CORE
  // A short timeout aborts the pulse long before the status read. At the
  // reset value of 850 the pulse is still running then, and later completes.
  task automatic fire_trigger();
    @(posedge ring_clk);
    #5.0;
    trigger = 1'b1;
    #40.0;
    trigger = 1'b0;
  endtask

  task automatic check_core_timeout(logic short_timeout, logic wait_completion, string what);
    logic [15:0] status;
    logic [15:0] events;
    logic [15:0] pulses;
    logic [15:0] pulses_before;
    logic [7:0]  aborts_before;
    realtime start;

    read_register(EVENT_COUNT, events);
    read_register(PULSE_COUNT, pulses_before);
    aborts_before = events[15:8];
    fire_trigger();
    start = $realtime;
    repeat (STATUS_CYCLES)
      @(posedge core_clk);
    read_register(STATUS, status);
    read_register(EVENT_COUNT, events);
    if (short_timeout) begin
      expect_equal({what, ": STATUS.aborted after the short timeout"}, status[1], 1);
      expect_equal({what, ": EVENT_COUNT.aborts"}, events[15:8], 8'(aborts_before + 1));
      return;
    end
    expect_equal({what, ": STATUS.busy at the status read"}, status[0], 1);
    expect_equal({what, ": STATUS.aborted at the status read"}, status[1], 0);
    expect_equal({what, ": EVENT_COUNT.aborts at the status read"}, events[15:8], aborts_before);
    if (!wait_completion)
      return;

    while (status[0] !== 1'b0 && $realtime - start < PULSE_LIMIT * period_ns)
      read_register(STATUS, status);
    if (status[0] !== 1'b0) begin
      fail($sformatf("%s: STATUS.busy still set %0d core cycles after the trigger", what, PULSE_LIMIT));
      return;
    end
    repeat (8)
      @(posedge ring_clk);
    read_register(STATUS, status);
    read_register(PULSE_COUNT, pulses);
    read_register(EVENT_COUNT, events);
    expect_equal({what, ": STATUS.aborted after the pulse"}, status[1], 0);
    expect_equal({what, ": STATUS.included after the pulse"}, status[11:8], 4'hF);
    expect_equal({what, ": PULSE_COUNT after the pulse"}, pulses, 16'(pulses_before + 1));
    expect_equal({what, ": EVENT_COUNT.aborts after the pulse"}, events[15:8], aborts_before);
  endtask

  // TIMEOUT WRITTEN IN RESET
  task automatic timeout_in_reset(int writes);
    logic [15:0] written;
    case_name = $sformatf("TIMEOUT x%0d in reset", writes);
    hold_core_in_reset();
    for (int write = 0; write < writes; write++) begin
      written = 16'(150 + 50 * write);
      write_register(TIMEOUT, written);
      expect_register(TIMEOUT, 16'(TIMEOUT_RESET), $sformatf("TIMEOUT after write %0d of %0d", write + 1, writes));
    end

    start_core();
    expect_register(TIMEOUT, 16'(TIMEOUT_RESET), "TIMEOUT once the core runs");
    check_core_timeout(1'b0, 1'b1, "pulse after the core left reset");

    case_name = $sformatf("TIMEOUT x%0d in reset, then written with the core running", writes);
    write_register(TIMEOUT, 16'd300);
    expect_register(TIMEOUT, 16'd300, "TIMEOUT");
    check_core_timeout(1'b1, 1'b0, "pulse after the write");
  endtask

  // REPLICA WORD WRITTEN IN RESET
  // Every word that an advancing REP_ADDR would have reached keeps its
  // preloaded value.
  task automatic replica_in_reset(int writes);
    int          address;
    logic [15:0] high;
    case_name = $sformatf("REP_DATA_LO x%0d in reset", writes);
    address = REPLICA_FIRST[writes - 1];
    hold_core_in_reset();
    write_register(REP_ADDR, 16'(address));
    write_register(REP_DATA_HI, 16'h1230 + 16'(writes));
    for (int write = 0; write < writes; write++) begin
      write_register(REP_DATA_LO, 16'hBE00 + 16'(16 * writes + write));
      expect_register(REP_ADDR, 16'(address), $sformatf("REP_ADDR after write %0d of %0d", write + 1, writes));
      expect_register(REP_DATA_LO, 16'h0000, $sformatf("REP_DATA_LO after write %0d of %0d", write + 1, writes));
    end

    start_core();
    expect_register(REP_ADDR, 16'(address), "REP_ADDR once the core runs");
    expect_register(REP_DATA_LO, 16'h0000, "REP_DATA_LO once the core runs");
    for (int offset = 0; offset < writes; offset++)
      read_memory(REPLICA_BANK, address + offset, preload_word(address + offset),
                  $sformatf("replica word at REP_ADDR + %0d", offset));

    case_name = $sformatf("REP_DATA_LO x%0d in reset, then written with the core running", writes);
    high = 16'h6000 + 16'(writes);
    write_register(REP_ADDR, 16'(address));
    write_register(REP_DATA_HI, high);
    write_register(REP_DATA_LO, 16'h7000 + 16'(writes));
    expect_register(REP_ADDR, 16'(address + 1), "REP_ADDR");
    expect_register(REP_DATA_LO, 16'h7000 + 16'(writes), "REP_DATA_LO");
    read_memory(REPLICA_BANK, address, {high, 16'h7000 + 16'(writes)}, "replica word written");
  endtask

  // MEMORY READ REQUESTED IN RESET
  // The STATUS polls start as soon as the core clock does, so that the poll
  // loop can see mem_busy before the word arrives.
  task automatic memory_in_reset(int writes, int first);
    logic [15:0] status;
    case_name = $sformatf("MEM_ADDR x%0d in reset", writes);
    hold_core_in_reset();
    for (int write = 0; write < writes; write++) begin
      write_register(MEM_ADDR, {5'd0, 3'(REPLICA_BANK), 8'(first + write)});
      expect_register(MEM_ADDR, {5'd0, 3'(REPLICA_BANK), 8'(first + write)},
                      $sformatf("MEM_ADDR after write %0d of %0d", write + 1, writes));
      read_register(STATUS, status);
      expect_equal($sformatf("STATUS.mem_busy after write %0d of %0d", write + 1, writes), status[3], 1);
    end

    start_core();
    wait_memory(preload_word(first + writes - 1), "read requested in reset");

    case_name = $sformatf("MEM_ADDR x%0d in reset, then written with the core running", writes);
    read_memory(REPLICA_BANK, first + writes, preload_word(first + writes), "read with the core running");
  endtask

  // WRITES AROUND THE END OF THE CORE RESET
  // The core clock starts so that its reset ends between 50 ns after the
  // write's falling strobe and 190 ns before it, never on a ring edge. The
  // strobe's edge is numbered from the end of the core reset, the first
  // ring edge after it being 1. At 0 or less the core is still in reset and
  // the write must be refused, after REFUSE_EDGES it must be taken, and in
  // between it may go either way, but whole.
  task automatic write_at_release(logic [3:0] address, logic [15:0] data, int lead_ns, output int edges);
    real first_edge;
    real start_ns;
    @(posedge ring_clk);
    first_edge = $realtime;
    start_ns = first_edge + 10.0 * RING_NS - lead_ns - period_ns;
    fork
      begin
        #(start_ns - $realtime);
        core_running = 1'b1;
      end
    join_none
    write_register(address, data);
    if (write_edge_ns != first_edge + 10.0 * RING_NS)
      fail($sformatf("the write's strobe fell at %0.1f ns, the bench expected %0.1f ns", write_edge_ns,
                     first_edge + 10.0 * RING_NS));
    wait (core_running);
    #(2.0 * period_ns);
    edges = int'($ceil((write_edge_ns - core_release_ns) / RING_NS));
  endtask

  task automatic expect_outcome(int edges, logic taken, logic whole, string register_name);
    string outcome;
    checks++;
    outcome = !whole ? "split" : taken ? "taken" : "refused";
    $display("NOTE %s written at ring edge %0d from the end of the core reset: %s", register_name, edges, outcome);
    if (!whole)
      fail($sformatf("%s write at ring edge %0d was taken in part", register_name, edges));
    else if (edges <= 0 && taken)
      fail($sformatf("%s write at ring edge %0d taken with the core still in reset", register_name, edges));
    else if (edges > REFUSE_EDGES && !taken)
      fail($sformatf("%s write at ring edge %0d refused with the core out of reset", register_name, edges));
  endtask

  task automatic replica_at_release(int point);
    int          address;
    int          lead_ns;
    int          edges;
    logic [15:0] low;
    logic [15:0] rep_address;
    logic [15:0] rep_high;
    logic [15:0] rep_low;
    logic [31:0] expected;
    logic        taken;
    logic        whole;
    address = BOUNDARY_FIRST + point;
    lead_ns = BOUNDARY_FROM + BOUNDARY_STEP * point;
    low = 16'hD000 + 16'(point);
    case_name = $sformatf("REP_DATA_LO written %0d ns %s the core reset ended", (lead_ns < 0) ? -lead_ns : lead_ns,
                          (lead_ns < 0) ? "before" : "after");
    hold_core_in_reset();
    write_register(REP_ADDR, 16'(address));
    write_register(REP_DATA_HI, 16'h4400 + 16'(point));
    write_at_release(REP_DATA_LO, low, lead_ns, edges);

    read_register(REP_ADDR, rep_address);
    read_register(REP_DATA_HI, rep_high);
    read_register(REP_DATA_LO, rep_low);
    taken = rep_address == 16'(address + 1);
    expected = taken ? {rep_high, low} : preload_word(address);
    whole = (taken || rep_address == 16'(address)) && rep_low == (taken ? low : 16'h0000);
    read_memory(REPLICA_BANK, address, expected, taken ? "replica word taken" : "replica word refused");
    expect_outcome(edges, taken, whole, "REP_DATA_LO");
  endtask

  task automatic timeout_at_release(int point);
    int          lead_ns;
    int          edges;
    logic [15:0] value;
    logic        taken;
    lead_ns = BOUNDARY_FROM + BOUNDARY_STEP * point;
    case_name = $sformatf("TIMEOUT written %0d ns %s the core reset ended", (lead_ns < 0) ? -lead_ns : lead_ns,
                          (lead_ns < 0) ? "before" : "after");
    hold_core_in_reset();
    write_at_release(TIMEOUT, 16'd200, lead_ns, edges);

    read_register(TIMEOUT, value);
    taken = value == 16'd200;
    check_core_timeout(taken, 1'b0, taken ? "TIMEOUT taken" : "TIMEOUT refused");
    expect_outcome(edges, taken, taken || value == 16'(TIMEOUT_RESET), "TIMEOUT");
  endtask

  // MAIN
  initial begin
    int watchdog_us;
    void'($value$plusargs("period_ns=%f", period_ns));
    watchdog_us = 3000;
    void'($value$plusargs("watchdog_us=%d", watchdog_us));

    // The reset falls before any clock edge, so that no flop runs from a
    // random start state with its reset released.
    rst_n = 1'b0;
    #1.0;
    settings_ready = 1'b1;
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: still running after %0d us", watchdog_us));
        finish_bench();
      end
    join_none

    chip_reset();
    case_name = "chip reset with the core running";
    expect_register(ID, TOP_ID, "ID");
    expect_register(TIMEOUT, 16'(TIMEOUT_RESET), "TIMEOUT");
    preload_replica();

    for (int writes = 1; writes <= 3; writes++)
      timeout_in_reset(writes);
    for (int writes = 1; writes <= 3; writes++)
      replica_in_reset(writes);
    for (int writes = 1; writes <= 3; writes++)
      memory_in_reset(writes, MEMORY_FIRST[writes - 1]);
    for (int point = 0; point < BOUNDARY_POINTS; point++)
      replica_at_release(point);
    for (int point = 0; point < BOUNDARY_POINTS; point++)
      timeout_at_release(point);

    finish_bench();
  end

endmodule
