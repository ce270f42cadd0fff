// Chip testbench of the trigger across chip and core resets and of the lane enable crossing.
module trigger_lane_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // TOP NODE REGISTERS
  localparam logic [3:0] CONTROL     = 4'h1;
  localparam logic [3:0] STATUS      = 4'h2;
  localparam logic [3:0] PULSE_COUNT = 4'h4;
  localparam logic [3:0] EVENT_COUNT = 4'h5;

  localparam logic [3:0]  COMMAND_WRITE = 4'h1;
  localparam logic [3:0]  COMMAND_READ  = 4'h2;
  localparam int          CHIP_NODES    = 5;
  localparam logic [15:0] CONTROL_RESET = 16'h00F0;
  localparam logic [15:0] CORE_RESET    = 16'h0001;

  // CASE SETTINGS
  localparam real RING_NS         = 40.0;
  localparam real LANE_HALF_NS    = 10.0;
  localparam real RESET_NS        = 200.0;  // chip reset between cases
  localparam real SHORT_RESET_NS  = 160.0;  // chip reset under test, the minimum
  localparam real TRIGGER_NS      = 60.0;
  localparam int  SETTLE_CYCLES   = 64;     // core cycles after a chip reset for every lane to report idle
  localparam int  RESET_LEAD      = 40;     // core cycles from the trigger to the reset
  localparam int  HOLD_CYCLES [5] = '{50, 113, 200, 307, 400};
  localparam int  RISE_CYCLES     = 12;
  localparam int  PULSE_LIMIT     = 3000;   // core cycles for a pulse to complete at the reset TIMEOUT
  localparam int  SWEEP_FROM      = -6;     // first core edge to take the trigger, from the edge at which the lane enables move
  localparam int  SWEEP_TO        = 6;
  localparam real SAMPLE_NS       = 0.1;    // after a core edge, to read the lane enable synchroniser

  localparam logic [3:0] LANES_BEFORE = 4'h3;
  localparam logic [3:0] LANES_AFTER  = 4'hC;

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

  // LANE ENABLE SYNCHRONISER
  // The netlists keep one flop per bit of the first stage, named after the
  // RTL register, and the bench holds that flop's Q net; make passes
  // +define+TRIGGER_LANE_GATES for them. In the RTL the first stage is
  // reached through lane_stage_probe, bound into top_regs at the end of this
  // file, which copies it here and holds it whole on request, since a bit of
  // a variable cannot be forced. A copy of the design without top_regs, such
  // as a flattened one, binds no probe: the late-bit cases are then left out,
  // and the bench says so.
  logic       lane_probe_bound = 1'b0;
  logic [3:0] lane_probe_stage = 4'hx;
  logic       lane_probe_force = 1'b0;
  logic [3:0] lane_probe_value = 4'h0;
`ifdef TRIGGER_LANE_GATES
  `define LANE_STAGE_0 dut.\u_top_regs.u_lane_enable_sync.first_stage[0]$_DFF_PN1_ .Q
  `define LANE_STAGE_1 dut.\u_top_regs.u_lane_enable_sync.first_stage[1]$_DFF_PN1_ .Q
  `define LANE_STAGE_2 dut.\u_top_regs.u_lane_enable_sync.first_stage[2]$_DFF_PN1_ .Q
  `define LANE_STAGE_3 dut.\u_top_regs.u_lane_enable_sync.first_stage[3]$_DFF_PN1_ .Q
  `define LANE_FIRST_STAGE {`LANE_STAGE_3, `LANE_STAGE_2, `LANE_STAGE_1, `LANE_STAGE_0}
  initial lane_probe_bound = 1'b1;
`else
  `define LANE_FIRST_STAGE lane_probe_stage
`endif

  // Synthesis may keep a register's complement in a flop that resets to 0
  // where the RTL resets to 1. The bench takes the polarity from the value
  // that the first stage holds after a chip reset, 0xF in the RTL.
  logic [3:0] stage_polarity = 4'h0;

  function automatic logic [3:0] first_stage();
    return `LANE_FIRST_STAGE ^ stage_polarity;
  endfunction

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
      $error("trigger and lane enable bench failed");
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
  // The core clock is never stopped. Its last rising edge is kept in ps, from
  // which the bench places the trigger against a coming edge.
  longint core_edge_ps = 0;

  function automatic longint ps_of(real time_ns);
    return longint'(time_ns * 1000.0);
  endfunction

  initial begin
    wait (settings_ready);
    forever begin
      core_clk = 1'b1;
      core_edge_ps = ps_of($realtime);
      #(period_ns / 2.0);
      core_clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  function automatic longint period_ps();
    return 2 * longint'(period_ns * 500.0);
  endfunction

  // The first core edge after time_ns, in ns.
  function automatic real core_edge_after(real time_ns);
    longint target_ps;
    longint edges;
    target_ps = ps_of(time_ns);
    edges = (target_ps - core_edge_ps) / period_ps() + 1;
    return real'(core_edge_ps + edges * period_ps()) / 1000.0;
  endfunction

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

  // A frame started right after a ring edge acts at the tenth edge from it,
  // when the top node samples the falling strobe.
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

  // Waits for the ring edge after which a write starts, and gives the edge
  // at which that write will act.
  task automatic next_write_edge(output real edge_ns);
    @(posedge ring_clk);
    edge_ns = $realtime + 10.0 * RING_NS;
  endtask

  task automatic expect_write_edge(real edge_ns);
    checks++;
    if (ps_of(write_edge_ns) != ps_of(edge_ns))
      fail($sformatf("the write acted at %0.1f ns, the bench expected %0.1f ns", write_edge_ns, edge_ns));
  endtask

  // CHIP RESETS
  // The ring node is out of reset four ring edges after rst_n rises.
  task automatic pulse_reset(real length_ns);
    monitor_on = 1'b0;
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    repeat (4)
      @(posedge ring_clk);
    received.delete();
    monitor_on = 1'b1;
  endtask

  task automatic chip_reset(real length_ns);
    @(posedge ring_clk);
    #15.0;
    pulse_reset(length_ns);
  endtask

  task automatic settle();
    repeat (SETTLE_CYCLES)
      @(posedge core_clk);
  endtask

  // Raises the trigger half a core cycle before the edge at edge_ns, so that
  // this edge is the first to take it.
  task automatic trigger_before(real edge_ns);
    #(edge_ns - period_ns / 2.0 - $realtime);
    trigger = 1'b1;
    #(TRIGGER_NS);
    trigger = 1'b0;
  endtask

  // Polls STATUS until busy falls, then gives the ring time to take the results.
  task automatic wait_pulse(output logic completed);
    logic [15:0] status;
    realtime     start;
    start = $realtime;
    do
      read_register(STATUS, status);
    while (status[0] !== 1'b0 && $realtime - start < PULSE_LIMIT * period_ns);
    completed = status[0] === 1'b0;
    repeat (8)
      @(posedge ring_clk);
  endtask

  // SET-UP
  // The cases below start a pulse in this state, and see no register that
  // could show that it was accepted before the reset clears them.
  task automatic accepted_after_settle();
    logic [15:0] status;
    case_name = "set-up: trigger after a chip reset";
    chip_reset(RESET_NS);
    settle();
    @(posedge core_clk);
    trigger_before($realtime + 2.0 * period_ns);
    repeat (RESET_LEAD)
      @(posedge core_clk);
    read_register(STATUS, status);
    expect_equal("STATUS.busy", status[0], 1);
    expect_equal("STATUS.included", status[11:8], 4'hF);
    expect_register(EVENT_COUNT, 16'h0000, "EVENT_COUNT");
  endtask

  // TRIGGER HELD HIGH THROUGH A RESET
  // A pulse is accepted, then the reset comes with the pad still high, which
  // is no edge once the reset ends.
  task automatic check_no_edge(logic [3:0] included);
    logic [15:0] status;
    read_register(STATUS, status);
    expect_register(EVENT_COUNT, 16'h0000, "EVENT_COUNT after the trigger fell");
    expect_register(PULSE_COUNT, 16'h0000, "PULSE_COUNT after the trigger fell");
    expect_equal("STATUS.busy after the trigger fell", status[0], 0);
    expect_equal("STATUS.included after the trigger fell", status[11:8], included);
  endtask

  task automatic held_through_chip_reset(int hold_cycles);
    case_name = $sformatf("trigger held high through rst_n, falling %0d core cycles after it", hold_cycles);
    chip_reset(RESET_NS);
    settle();
    @(posedge core_clk);
    #(period_ns / 2.0);
    trigger = 1'b1;
    #(RESET_LEAD * period_ns);
    fork
      begin
        @(posedge rst_n);
        #(hold_cycles * period_ns);
        trigger = 1'b0;
      end
      pulse_reset(SHORT_RESET_NS);
    join
    repeat (8)
      @(posedge core_clk);
    check_no_edge(4'h0);
  endtask

  // The core reset starts at the edge at which the write of core_reset acts
  // and ends at the one of the write that clears it. The counters and
  // STATUS.included keep their values through it.
  task automatic held_through_core_reset(int hold_cycles);
    real start_edge;
    real end_edge;
    case_name = $sformatf("trigger held high through the core soft reset, falling %0d core cycles after it",
                          hold_cycles);
    chip_reset(RESET_NS);
    settle();
    next_write_edge(start_edge);
    fork
      begin
        #(start_edge - RESET_LEAD * period_ns - $realtime);
        trigger = 1'b1;
      end
      write_register(CONTROL, CONTROL_RESET | CORE_RESET);
    join
    expect_write_edge(start_edge);
    next_write_edge(end_edge);
    fork
      begin
        #(end_edge + hold_cycles * period_ns - $realtime);
        trigger = 1'b0;
      end
      write_register(CONTROL, CONTROL_RESET);
    join
    expect_write_edge(end_edge);
    repeat (8)
      @(posedge core_clk);
    check_no_edge(4'hF);
  endtask

  // TRIGGER RISING AFTER A CHIP RESET
  // The first edge that can take it is the third core edge after rst_n
  // rises, so a trigger rising earlier is taken late, never lost.
  task automatic rising_after_chip_reset(int rise_cycles);
    logic [15:0] status;
    logic [15:0] events;
    logic [15:0] pulses;
    logic        completed;
    real         lead_ns;
    case_name = $sformatf("trigger rising %0d core cycles after rst_n", rise_cycles);
    fork
      begin
        @(posedge rst_n);
        lead_ns = core_edge_after($realtime) - $realtime;
        #(rise_cycles * period_ns);
        trigger = 1'b1;
        #(TRIGGER_NS);
        trigger = 1'b0;
      end
      chip_reset(SHORT_RESET_NS);
    join
    read_register(STATUS, status);
    completed = 1'b1;
    if (status[0] === 1'b1)
      wait_pulse(completed);
    read_register(PULSE_COUNT, pulses);
    read_register(EVENT_COUNT, events);
    checks++;
    $display("NOTE trigger %0d core cycles after rst_n, which rose %0.3f ns before a core edge: PULSE_COUNT %0d, EVENT_COUNT.ignored %0d, aborts %0d",
             rise_cycles, lead_ns, pulses, events[7:0], events[15:8]);
    if (!completed)
      fail($sformatf("STATUS.busy still set %0d core cycles after the trigger", PULSE_LIMIT));
    else if (pulses + events[7:0] !== 17'd1)
      fail($sformatf("trigger lost: PULSE_COUNT %0d and EVENT_COUNT.ignored %0d add up to %0d, expected 1 (aborts %0d)",
                     pulses, events[7:0], pulses + events[7:0], events[15:8]));
  endtask

  // LATE LANE ENABLE BIT
  // Armed with a bit, the model waits for the core edge at which the first
  // stage leaves LANES_BEFORE, and holds that bit at its old value through
  // the next edge, as if it had resolved one cycle late. The RTL register
  // keeps a forced value until its next assignment, so it is released before
  // that edge. A net follows its driver at once, so it is released after it.
  int         late_bit = -1;
  real        late_edge_ns = 0.0;
  logic       late_done = 1'b0;
  logic [3:0] held_set = 4'h0;
`ifdef TRIGGER_LANE_GATES
  logic       held_level = 1'b0;
`endif

  task automatic hold_late_bit();
    held_set = LANES_AFTER;
    held_set[late_bit] = LANES_BEFORE[late_bit];
    held_set ^= stage_polarity;
`ifdef TRIGGER_LANE_GATES
    held_level = held_set[late_bit];
    case (late_bit)
      0: force `LANE_STAGE_0 = held_level;
      1: force `LANE_STAGE_1 = held_level;
      2: force `LANE_STAGE_2 = held_level;
      default: force `LANE_STAGE_3 = held_level;
    endcase
    @(posedge core_clk);
    #(SAMPLE_NS);
    case (late_bit)
      0: release `LANE_STAGE_0;
      1: release `LANE_STAGE_1;
      2: release `LANE_STAGE_2;
      default: release `LANE_STAGE_3;
    endcase
`else
    lane_probe_value = held_set;
    lane_probe_force = 1'b1;
    #(period_ns - 2.0 * SAMPLE_NS);
    lane_probe_force = 1'b0;
`endif
  endtask

  // The core edge at which the first stage last changed is kept, from which
  // the bench measures how many ring edges after a write's edge the enables
  // reach the synchroniser.
  real stage_change_ns = 0.0;

  initial begin : late_bit_model
    logic [3:0] stage;
    logic [3:0] previous_stage;
    real        edge_ns;
    previous_stage = 4'hx;
    wait (settings_ready);
    forever begin
      @(posedge core_clk);
      edge_ns = $realtime;
      #(SAMPLE_NS);
      stage = first_stage();
      if (stage !== previous_stage)
        stage_change_ns = edge_ns;
      previous_stage = stage;
      if (late_bit >= 0 && stage !== LANES_BEFORE) begin
        checks++;
        if (ps_of(edge_ns) != ps_of(late_edge_ns) || stage !== LANES_AFTER)
          fail($sformatf("set-up: the lane enable synchroniser's first stage took 0x%h at %0.3f ns, the bench expected 0x%h at %0.3f ns",
                         stage, edge_ns, LANES_AFTER, late_edge_ns));
        hold_late_bit();
        late_bit = -1;
        late_done = 1'b1;
      end
    end
  end

  // LANE ENABLES CROSSING AS A SET
  // With lanes 0 and 1 enabled and the sequencer idle, CONTROL is written to
  // enable lanes 2 and 3 instead. The first core edge to take the trigger is
  // counted from the one at which the first stage takes the new set.
  task automatic lane_switch(int bit_index, int cycle);
    real         write_edge;
    real         switch_edge;
    int          lag_edges;
    logic [15:0] status;
    logic [15:0] events;
    string       outcome;
    case_name = $sformatf("set-up: lane enables 0x%h, bit %0d late, trigger at edge %0d", LANES_BEFORE, bit_index,
                          cycle);
    chip_reset(RESET_NS);
    stage_polarity = 4'h0;
`ifdef TRIGGER_LANE_GATES
    if (first_stage() === 4'h0)
      stage_polarity = 4'hF;
`endif
    checks++;
    if (first_stage() !== 4'hF)
      fail($sformatf("the lane enable synchroniser's first stage holds 0x%h after the chip reset", `LANE_FIRST_STAGE));
    next_write_edge(write_edge);
    write_register(CONTROL, {8'h00, LANES_BEFORE, 4'h0});
    expect_write_edge(write_edge);
    lag_edges = int'($ceil((stage_change_ns - write_edge) / RING_NS)) - 1;
    checks++;
    if (stage_change_ns <= write_edge || first_stage() !== LANES_BEFORE)
      fail($sformatf("the lane enable synchroniser's first stage holds 0x%h since %0.1f ns", first_stage(),
                     stage_change_ns));
    expect_register(CONTROL, {8'h00, LANES_BEFORE, 4'h0}, "CONTROL");
    settle();

    case_name = $sformatf("lane enables 0x%h to 0x%h, bit %0d late, trigger taken at edge %0d", LANES_BEFORE,
                          LANES_AFTER, bit_index, cycle);
    next_write_edge(write_edge);
    switch_edge = core_edge_after(write_edge + lag_edges * RING_NS);
    late_edge_ns = switch_edge;
    late_done = 1'b0;
    late_bit = bit_index;
    fork
      trigger_before(switch_edge + cycle * period_ns);
      write_register(CONTROL, {8'h00, LANES_AFTER, 4'h0});
    join
    expect_write_edge(write_edge);
    repeat (8)
      @(posedge core_clk);
    checks++;
    if (!late_done) begin
      late_bit = -1;
      fail("set-up: the lane enable synchroniser's first stage never took the new set");
    end

    read_register(STATUS, status);
    read_register(EVENT_COUNT, events);
    outcome = status[0] === 1'b1 ? $sformatf("taken with lanes 0x%h", status[11:8]) :
              events[7:0] != 0 ? "ignored" : "lost";
    $display("NOTE lane enables, bit %0d late, trigger at edge %0d: %s", bit_index, cycle, outcome);
    checks++;
    if (status[0] !== 1'b1)
      fail($sformatf("trigger not accepted: STATUS 0x%h, EVENT_COUNT.ignored %0d", status, events[7:0]));
    else if (status[11:8] !== LANES_BEFORE && status[11:8] !== LANES_AFTER)
      fail($sformatf("pulse taken with lanes 0x%h, expected 0x%h or 0x%h", status[11:8], LANES_BEFORE, LANES_AFTER));
    expect_equal("EVENT_COUNT", events, 16'h0000);
  endtask

  // MAIN
  initial begin
    int watchdog_us;
    void'($value$plusargs("period_ns=%f", period_ns));
    watchdog_us = 1000;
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

    chip_reset(RESET_NS);
    accepted_after_settle();
    for (int index = 0; index < $size(HOLD_CYCLES); index++)
      held_through_chip_reset(HOLD_CYCLES[index]);
    for (int index = 0; index < $size(HOLD_CYCLES); index++)
      held_through_core_reset(HOLD_CYCLES[index]);
    for (int cycles = 0; cycles <= RISE_CYCLES; cycles++)
      rising_after_chip_reset(cycles);
    if (lane_probe_bound) begin
      $display("NOTE lane enable synchroniser reached: the late-bit cases run");
      for (int bit_index = 0; bit_index < 4; bit_index++)
        for (int cycle = SWEEP_FROM; cycle <= SWEEP_TO; cycle++)
          lane_switch(bit_index, cycle);
    end else begin
      $display("NOTE lane enable synchroniser not reached in this copy of the design: the late-bit cases are left out");
    end

    finish_bench();
  end

endmodule

// LANE ENABLE PROBE
// Bound into top_regs: copies the lane enable synchroniser's first stage to
// the bench and holds it at the bench's value while asked to.
module lane_stage_probe;
  initial trigger_lane_tb.lane_probe_bound = 1'b1;

  always @(top_regs.u_lane_enable_sync.first_stage)
    trigger_lane_tb.lane_probe_stage = top_regs.u_lane_enable_sync.first_stage;

  always @(trigger_lane_tb.lane_probe_force)
    if (trigger_lane_tb.lane_probe_force)
      force top_regs.u_lane_enable_sync.first_stage = trigger_lane_tb.lane_probe_value;
    else
      release top_regs.u_lane_enable_sync.first_stage;
endmodule

bind top_regs lane_stage_probe u_lane_stage_probe ();
