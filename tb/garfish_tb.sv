// Self-checking chip testbench of Garfish-PPC.
module garfish_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import garfish_model_pkg::*;

  // RING ADDRESSES
  localparam int TOP = 0;
  localparam int NEXT_CHIP = 5;
  localparam int NODES = 6;

  localparam logic [3:0] COMMAND_WRITE = 4'h1;
  localparam logic [3:0] COMMAND_READ  = 4'h2;

  localparam int ID             = 'h0;
  localparam int CONTROL        = 'h1;
  localparam int STATUS         = 'h2;
  localparam int TIMEOUT        = 'h3;
  localparam int PULSE_COUNT    = 'h4;
  localparam int EVENT_COUNT    = 'h5;
  localparam int ANGLE          = 'h6;
  localparam int BEAM           = 'h7;
  localparam int CAPTURE_CYCLES = 'h8;
  localparam int PULSE_CYCLES   = 'h9;
  localparam int REP_ADDR       = 'hA;
  localparam int REP_DATA_HI    = 'hB;
  localparam int REP_DATA_LO    = 'hC;
  localparam int MEM_ADDR       = 'hD;
  localparam int MEM_DATA_HI    = 'hE;
  localparam int MEM_DATA_LO    = 'hF;

  localparam int PEAK_BIN       = 'h3;
  localparam int DELAY          = 'h4;
  localparam int PHASE          = 'h5;
  localparam int PEAK_MAG       = 'h6;
  localparam int EXPONENT       = 'h7;
  localparam int XFORM_CYCLES   = 'h8;
  localparam int FIRST_I        = 'h9;
  localparam int FIRST_Q        = 'hA;

  localparam logic [15:0] TOP_ID = 16'h6A51;
  localparam logic [15:0] PARTITION_ID = 16'h6A5C;
  localparam logic [15:0] CONTROL_RESET = 16'h00F0;
  localparam int TIMEOUT_RESET = 850;

  // LIMITS
  localparam int TRANSFORM_LIMIT = 600;
  localparam int BUTTERFLY_UNITS = garfish_pkg::BUTTERFLIES;
  localparam int INTERVAL_LIMIT = 2000;
  localparam int CAPTURE_LIMIT = 800;
  localparam int HISTORY = 8192;
  localparam int UNIQUE_SPAN = 128;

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
  logic       rst_n = 1'b0;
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

  // In test mode every ring node runs on core_clk, so the ring host and the
  // next chip follow that clock.
  wire        host_clk = test_mode ? core_clk : ring_clk;

  // NEXT CHIP ON THE RING
  logic       next_rst_n = 1'b0;
  wire  [3:0] host_in;
  wire        host_frame_in;

  next_chip_node next_chip (
    .clk           (host_clk),
    .rst_n         (next_rst_n),
    .ring_in       (ring_out),
    .ring_frame_in (ring_frame_out),
    .ring_out      (host_in),
    .ring_frame_out(host_frame_in)
  );

  // SETTINGS
  string      test_name = "workload";
  real        period_ns = 6.45;
  logic       settings_ready = 1'b0;
  real        lane_half_ns [4] = '{10.0, 10.0, 10.0, 10.0};
  real        lane_start_ns [4] = '{1.3, 6.1, 11.9, 15.7};
  logic [3:0] lane_running = 4'hF;
  logic       core_running = 1'b1;
  logic       ring_running = 1'b1;
  real        lane_amplitude [4] = '{150.0, 150.0, 150.0, 150.0};
  real        lane_phase [4] = '{0.0, 0.9, 1.8, 2.7};
  real        lane_delay [4] = '{21.0, 21.35, 21.7, 22.05};
  int         noise = 6;
  int         errors = 0;
  int         capture_limit = 0;

  // LANE HISTORY
  int         lane_index [4] = '{default: 0};
  logic [9:0] history_i [4][HISTORY];
  logic [9:0] history_q [4][HISTORY];
  int         last_seen [int];
  int         trigger_sample [4] = '{default: 0};

  // EDGE TIMES
  // Every rising edge of the core clock, and for each lane the rising edge
  // that takes the I of each sample. The cycle counts of a pulse follow from
  // these and from the trigger.
  localparam int CORE_HISTORY = 65536;
  int         core_edges = 0;
  real        core_edge_time [CORE_HISTORY];
  real        lane_edge_time [4][HISTORY];
  real        trigger_time = 0.0;
  real        reset_release_time = -1.0;

  // MODEL STATE
  logic [1:0]      clipped_parts;     // dechirp parts clamped in the last pulse, imaginary in bit 1
  int              first_shift [4];   // shift before stage 0, per lane, in the last pulse
  logic [31:0]     replica [256];
  spectra_t        expected_spectrum;
  channel_result_t expected_channel [4];
  spatial_result_t expected_spatial;

  // RING TRAFFIC
  typedef struct packed {
    logic [7:0]  length;
    logic [63:0] nibbles;
  } frame_t;

  typedef struct packed {
    logic [3:0]  hop;
    logic [3:0]  command;
    logic [3:0]  address;
    logic [15:0] data;
    logic [7:0]  gap;
  } request_t;

  frame_t      received [$];
  request_t    batch [$];
  logic [15:0] batch_data [$];
  logic        monitor_on = 1'b0;

  // REGISTER IMAGES
  logic [15:0] value [NODES][16];
  logic [15:0] valid [NODES];
  logic [15:0] previous [NODES][16];

  // EXPECTED COUNTS
  int expected_pulses = 0;
  int expected_ignored = 0;
  int expected_aborts = 0;
  int result_count [4] = '{default: 0};
  int transform_cycles_max = 0;
  int capture_cycles_max = 0;

  // REPORTING
  task automatic fail(string message);
    errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
    if (errors >= 25)
      finish_bench();
  endtask

  task automatic finish_bench();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in %s", errors, test_name);
    $finish;
  endtask

  task automatic expect_equal(string name, longint actual, longint expected);
    if (actual != expected)
      fail($sformatf("%s is %0d (0x%0h), expected %0d (0x%0h)", name, actual, actual, expected, expected));
  endtask

  // CLOCKS
  initial begin
    wait (settings_ready);
    forever begin
      #(period_ns / 2.0);
      core_clk = core_running ? ~core_clk : 1'b0;
    end
  end

  // A stopped ring clock that is given a resume time starts again with a
  // rising edge at that moment, off its own grid.
  real ring_resume_ns = -1.0;

  initial begin
    wait (settings_ready);
    #7.0;
    forever begin
      #20.0;
      ring_clk = (test_mode || !ring_running) ? 1'b0 : ~ring_clk;
      if (!ring_running && ring_resume_ns > $realtime) begin
        #(ring_resume_ns - $realtime);
        ring_resume_ns = -1.0;
        ring_running = 1'b1;
        ring_clk = 1'b1;
      end
    end
  end

  wire [3:0] sample_clk = test_mode ? {4{core_clk}} : adc_clk;

  always @(posedge core_clk) begin
    core_edge_time[core_edges % CORE_HISTORY] = $realtime;
    core_edges++;
  end

  always @(posedge rst_n)
    reset_release_time = $realtime;

  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
    always @(posedge adc_clk[lane])
      lane_edge_time[lane][lane_index[lane] % HISTORY] = $realtime;

    initial begin
      wait (settings_ready);
      #(lane_start_ns[lane]);
      forever begin
        #(lane_half_ns[lane]);
        adc_clk[lane] = lane_running[lane] ? ~adc_clk[lane] : 1'b0;
      end
    end

    // I is driven half way between edges before the rising edge, Q before the
    // falling one. In test mode the lane captures on core_clk.
    initial begin
      wait (settings_ready);
      forever begin
        @(negedge sample_clk[lane]);
        #(lane_half_ns[lane] / 2.0);
        next_sample(lane);
        adc_data[lane] = history_i[lane][lane_index[lane] % HISTORY];
        @(posedge sample_clk[lane]);
        #(lane_half_ns[lane] / 2.0);
        adc_data[lane] = history_q[lane][lane_index[lane] % HISTORY];
      end
    end
  end

  // LANE SIGNAL
  // A chirp of the lane's own delay and phase plus noise. A sample whose I and Q
  // repeat one of the last UNIQUE_SPAN samples is nudged, so FIRST_I and FIRST_Q
  // name one sample in the window that find_first searches.
  function automatic int clamp10(int sample);
    return (sample > 511) ? 511 : ((sample < -512) ? -512 : sample);
  endfunction

  function automatic void next_sample(int lane);
    int index;
    real position;
    real angle;
    int sample_i;
    int sample_q;
    int key;

    index = lane_index[lane] + 1;
    position = real'(index % 65536) - lane_delay[lane];
    angle = lane_phase[lane] - PI * position * position / 256.0;
    sample_i = clamp10(int'($floor(lane_amplitude[lane] * $cos(angle) + 0.5)) + $urandom_range(2 * noise) - noise);
    sample_q = clamp10(int'($floor(lane_amplitude[lane] * $sin(angle) + 0.5)) + $urandom_range(2 * noise) - noise);
    key = (lane << 20) | ((sample_i & 'h3FF) << 10) | (sample_q & 'h3FF);
    while (last_seen.exists(key) && index - last_seen[key] < UNIQUE_SPAN) begin
      sample_i = (sample_i == 511) ? -512 : sample_i + 1;
      key = (lane << 20) | ((sample_i & 'h3FF) << 10) | (sample_q & 'h3FF);
    end
    last_seen[key] = index;
    history_i[lane][index % HISTORY] = 10'(sample_i);
    history_q[lane][index % HISTORY] = 10'(sample_q);
    lane_index[lane] = index;
  endfunction

  // REPLICA
  // A chirp under a Hamming window, conjugate to the lanes' chirp at zero delay.
  task automatic make_replica();
    real window;
    real angle;
    int replica_re;
    int replica_im;
    for (int n = 0; n < 256; n++) begin
      window = 0.54 - 0.46 * $cos(2.0 * PI * n / 255.0);
      angle = -PI * n * n / 256.0;
      replica_re = int'($floor(29000.0 * window * $cos(angle) + 0.5));
      replica_im = int'($floor(29000.0 * window * $sin(angle) + 0.5));
      replica[n] = {16'(replica_re), 16'(replica_im)};
    end
  endtask

  // RING HOST
  function automatic logic [3:0] check_nibble(logic [63:0] nibbles);
    logic [3:0] check;
    check = '0;
    for (int index = 0; index < 7; index++)
      check ^= nibbles[4 * index +: 4];
    return check;
  endfunction

  function automatic logic [63:0] frame_of(request_t request);
    logic [63:0] nibbles;
    nibbles = '0;
    nibbles[3:0] = request.hop;
    nibbles[7:4] = request.command;
    nibbles[11:8] = request.address;
    nibbles[15:12] = request.data[15:12];
    nibbles[19:16] = request.data[11:8];
    nibbles[23:20] = request.data[7:4];
    nibbles[27:24] = request.data[3:0];
    nibbles[31:28] = check_nibble(nibbles);
    return nibbles;
  endfunction

  // Nibbles are driven 10 ns after the rising edge and sampled on the next one.
  // An immediate frame drives its first nibble at once, for the next edge.
  task automatic drive_frame(logic [63:0] nibbles, int length, int gap, logic immediate = 1'b0);
    for (int index = 0; index < length; index++) begin
      if (index > 0 || !immediate) begin
        @(posedge host_clk);
        #10.0;
      end
      ring_frame_in = 1'b1;
      ring_in = (index < 16) ? nibbles[4 * index +: 4] : 4'h5;
    end
    @(posedge host_clk);
    #10.0;
    ring_frame_in = 1'b0;
    ring_in = 4'h0;
    repeat (gap - 1)
      @(posedge host_clk);
  endtask

  initial begin
    frame_t frame;
    int count;
    logic active;
    frame = '0;
    count = 0;
    active = 1'b0;
    forever begin
      @(posedge host_clk);
      #30.0;
      if (!monitor_on)
        active = 1'b0;
      if (monitor_on && $isunknown({ring_out, ring_frame_out, scan_out}))
        fail($sformatf("chip outputs unknown: ring_out %b ring_frame_out %b scan_out %b", ring_out, ring_frame_out, scan_out));
      if (monitor_on) begin
        if (host_frame_in === 1'b1) begin
          if (!active) begin
            frame = '0;
            count = 0;
          end
          active = 1'b1;
          if (count < 16)
            frame.nibbles[4 * count +: 4] = host_in;
          count++;
        end else begin
          if (host_frame_in !== 1'b0)
            fail("frame strobe on the ring is unknown");
          if (active) begin
            frame.length = (count > 255) ? 8'd255 : 8'(count);
            received.push_back(frame);
          end
          active = 1'b0;
        end
      end
    end
  end

  function automatic void queue_read(int hop, int address);
    batch.push_back('{hop: 4'(hop), command: COMMAND_READ, address: 4'(address), data: 16'h0000, gap: 8'd2});
  endfunction

  function automatic void queue_write(int hop, int address, logic [15:0] data, int gap = 2);
    batch.push_back('{hop: 4'(hop), command: COMMAND_WRITE, address: 4'(address), data: data, gap: 8'(gap)});
  endfunction

  // Sends the queued frames back to back and checks every frame that comes back.
  // The work is done by one process, so that its code is not repeated at every call.
  logic batch_go = 1'b0;

  task automatic run_batch();
    batch_go = 1'b1;
    wait (!batch_go);
  endtask

  initial begin
    request_t request;
    frame_t frame;
    int count;
    int waited;
    logic [15:0] data;
    logic [3:0] command_back;
    forever begin
    wait (batch_go);

    if (received.size() != 0) begin
      fail($sformatf("%0d frames arrived that no request caused", received.size()));
      received.delete();
    end
    batch_data.delete();
    count = batch.size();
    foreach (batch[index])
      drive_frame(frame_of(batch[index]), 8, batch[index].gap);
    waited = 0;
    while (received.size() < count && waited < 40) begin
      @(posedge host_clk);
      waited++;
    end
    #31.0;
    if (received.size() != count)
      fail($sformatf("%0d frames came back for %0d requests", received.size(), count));

    for (int index = 0; index < count && received.size() > 0; index++) begin
      request = batch[index];
      frame = received.pop_front();
      data = {frame.nibbles[15:12], frame.nibbles[19:16], frame.nibbles[23:20], frame.nibbles[27:24]};
      batch_data.push_back(data);
      command_back = (request.hop < NODES) ? (request.command | 4'h8) : request.command;
      if ($isunknown(frame.nibbles[31:0]))
        fail($sformatf("frame for hop %0d address %0h came back with unknown nibbles", request.hop, request.address));
      else if (frame.length != 8 || frame.nibbles[3:0] != 4'(request.hop - NODES) ||
               frame.nibbles[7:4] != command_back || frame.nibbles[11:8] != request.address ||
               frame.nibbles[31:28] != check_nibble(frame.nibbles) ||
               (request.command == COMMAND_WRITE && data != request.data))
        fail($sformatf("frame for hop %0d command %0h address %0h came back as %0d nibbles %h",
                       request.hop, request.command, request.address, frame.length, frame.nibbles[31:0]));
      else if (request.command == COMMAND_READ && request.hop < NODES) begin
        value[request.hop][request.address] = data;
        valid[request.hop][request.address] = 1'b1;
      end
    end
    received.delete();
    batch.delete();
    batch_go = 1'b0;
    end
  end

  task automatic read_register(int hop, int address, output logic [15:0] data);
    valid[hop][address] = 1'b0;
    queue_read(hop, address);
    run_batch();
    data = value[hop][address];
  endtask

  task automatic write_register(int hop, int address, logic [15:0] data);
    queue_write(hop, address, data);
    run_batch();
  endtask

  function automatic void forget_values();
    for (int node = 0; node < NODES; node++)
      valid[node] = '0;
  endfunction

  // CHIP RESET
  task automatic pulse_reset(real length_ns);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic after_chip_reset();
    expected_pulses = 0;
    expected_ignored = 0;
    expected_aborts = 0;
    result_count = '{default: 0};
    previous = '{default: '{default: '0}};
    repeat (4)
      @(posedge host_clk);
    received.delete();
    monitor_on = 1'b1;
  endtask

  task automatic do_check_identity();
    forget_values();
    queue_read(TOP, ID);
    for (int lane = 0; lane < 4; lane++)
      queue_read(lane + 1, ID);
    run_batch();
    expect_equal("top ID", value[TOP][ID], TOP_ID);
    for (int lane = 0; lane < 4; lane++)
      expect_equal($sformatf("partition %0d ID", lane), value[lane + 1][ID], PARTITION_ID);
  endtask

  // Every register after a chip reset.
  task automatic do_check_reset_values();
    forget_values();
    for (int address = 0; address < 16; address++)
      queue_read(TOP, address);
    for (int lane = 0; lane < 4; lane++)
      for (int address = 0; address < 16; address++)
        queue_read(lane + 1, address);
    run_batch();
    for (int address = 0; address < 16; address++)
      expect_equal($sformatf("top register %0h after reset", address), value[TOP][address],
                   (address == ID) ? TOP_ID : (address == CONTROL) ? CONTROL_RESET :
                   (address == TIMEOUT) ? TIMEOUT_RESET : 0);
    for (int lane = 0; lane < 4; lane++)
      for (int address = 0; address < 16; address++)
        expect_equal($sformatf("partition %0d register %0h after reset", lane, address), value[lane + 1][address],
                     (address == ID) ? PARTITION_ID : 0);
  endtask

  // The lane clocks stop while a replica is loaded. The chip is idle then, and
  // the lane edges take most of the simulator's time.
  task automatic run_batch_lanes_stopped();
    logic [3:0] running;
    running = lane_running;
    lane_running = 4'h0;
    run_batch();
    lane_running = running;
    ring_cycles(2);
  endtask

  task automatic do_load_replica();
    make_replica();
    queue_write(TOP, REP_ADDR, 16'h0000);
    for (int n = 0; n < 256; n++) begin
      queue_write(TOP, REP_DATA_HI, replica[n][31:16]);
      queue_write(TOP, REP_DATA_LO, replica[n][15:0]);
    end
    run_batch_lanes_stopped();
  endtask

  task automatic start_chip();
    pulse_reset(200.0);
    after_chip_reset();
    check_identity();
    load_replica();
  endtask

  // MEMORY READ-BACK
  // MEM_DATA holds the word once STATUS.mem_busy has fallen, so each word is read
  // behind a STATUS read. A word whose STATUS still showed mem_busy is read again.
  // A long read of distinct words leaves the STATUS read out and gives MEM_ADDR
  // a longer gap instead. A word that does not match is then read again behind
  // a STATUS poll, so that a word still in flight is not taken for a fault.
  task automatic queue_memory_read(int bank, int address, logic fast);
    queue_write(TOP, MEM_ADDR, {5'd0, 3'(bank), 8'(address)}, fast ? 4 : 2);
    if (!fast)
      queue_read(TOP, STATUS);
    queue_read(TOP, MEM_DATA_HI);
    queue_read(TOP, MEM_DATA_LO);
  endtask

  function automatic logic [31:0] expected_word(int bank, int address);
    if (bank > 4)
      return 32'h0;
    if (bank == 4)
      return replica[address];
    return to_word(expected_spectrum[bank][address]);
  endfunction

  task automatic do_check_memory(int bank, int first, int count, string name, logic fast);
    logic [31:0] word [256];
    logic        again [256];
    logic [15:0] status;
    int frames;
    int retries;

    frames = fast ? 3 : 4;
    for (int address = first; address < first + count; address++)
      queue_memory_read(bank, address, fast);
    run_batch();
    if (batch_data.size() != frames * count) begin
      fail($sformatf("%s bank %0d: %0d words came back for %0d", name, bank, batch_data.size() / frames, count));
      return;
    end
    retries = 0;
    for (int address = first; address < first + count; address++) begin
      word[address] = {batch_data[frames * (address - first) + frames - 2], batch_data[frames * (address - first) + frames - 1]};
      again[address] = fast ? word[address] != expected_word(bank, address) : batch_data[frames * (address - first) + 1][3];
      if (again[address])
        retries++;
    end
    for (int address = first; address < first + count; address++) begin
      if (!again[address])
        continue;
      write_register(TOP, MEM_ADDR, {5'd0, 3'(bank), 8'(address)});
      do
        read_register(TOP, STATUS, status);
      while (status[3]);
      forget_values();
      queue_read(TOP, MEM_DATA_HI);
      queue_read(TOP, MEM_DATA_LO);
      run_batch();
      word[address] = {value[TOP][MEM_DATA_HI], value[TOP][MEM_DATA_LO]};
    end
    if (retries > 0)
      $display("NOTE %s bank %0d: %0d of %0d words were read again", name, bank, retries, count);

    for (int address = first; address < first + count; address++)
      if (word[address] != expected_word(bank, address))
        fail($sformatf("%s bank %0d word %0d is %h, expected %h", name, bank, address, word[address],
                       expected_word(bank, address)));
  endtask

  // TRIGGER
  task automatic fire_trigger(real width_ns = 40.0);
    for (int lane = 0; lane < 4; lane++)
      trigger_sample[lane] = lane_index[lane];
    trigger_time = $realtime;
    trigger = 1'b1;
    #(width_ns);
    trigger = 1'b0;
  endtask

  task automatic core_cycles(int count);
    repeat (count)
      @(posedge core_clk);
  endtask

  task automatic ring_cycles(int count);
    repeat (count)
      @(posedge host_clk);
  endtask

  // Polls STATUS until busy falls.
  task automatic wait_idle(int limit_cycles = 6000);
    realtime start;
    logic [15:0] status;
    start = $realtime;
    forever begin
      read_register(TOP, STATUS, status);
      if (!status[0])
        break;
      if ($realtime - start > limit_cycles * period_ns) begin
        fail("STATUS.busy never fell");
        break;
      end
    end
  endtask

  task automatic expect_busy(string what);
    logic [15:0] status;
    core_cycles(150);
    read_register(TOP, STATUS, status);
    if (!status[0])
      fail($sformatf("%s: STATUS.busy is 0 after the trigger", what));
  endtask

  // MODEL
  function automatic int find_first(int lane, logic [9:0] first_i, logic [9:0] first_q, int around);
    int found;
    found = -1;
    for (int index = around - 8; index <= around + 96; index++) begin
      if (index > 0 && index <= lane_index[lane] &&
          history_i[lane][index % HISTORY] == first_i && history_q[lane][index % HISTORY] == first_q)
        found = index;
    end
    return found;
  endfunction

  task automatic predict(logic [3:0] included, int first [4]);
    spectrum_t samples;
    int exponents [4];
    expected_spectrum = '{default: '{default: '0}};
    clipped_parts = 2'b00;
    for (int lane = 0; lane < 4; lane++) begin
      exponents[lane] = 0;
      expected_channel[lane] = '0;
      first_shift[lane] = 0;
      if (included[lane]) begin
        for (int n = 0; n < 256; n++) begin
          samples[n] = dechirp(history_i[lane][(first[lane] + n) % HISTORY],
                               history_q[lane][(first[lane] + n) % HISTORY], replica[n]);
          clipped_parts |= dechirp_clipped(history_i[lane][(first[lane] + n) % HISTORY],
                                           history_q[lane][(first[lane] + n) % HISTORY], replica[n]);
        end
        first_shift[lane] = block_shift(samples);
        channel(samples, expected_spectrum[lane], expected_channel[lane]);
        exponents[lane] = expected_channel[lane].exponent;
      end
    end
    spatial(expected_spectrum, exponents, included, expected_spatial);
  endtask

  // Reads every result and status register.
  task automatic read_results();
    forget_values();
    for (int address = STATUS; address <= PULSE_CYCLES; address++)
      if (address != TIMEOUT)
        queue_read(TOP, address);
    for (int lane = 0; lane < 4; lane++)
      for (int address = STATUS; address <= FIRST_Q; address++)
        queue_read(lane + 1, address);
    run_batch();
  endtask

  function automatic void remember_values();
    previous = value;
  endfunction

  // Compares the registers read so far with the model of the pulse whose trigger
  // saw the lanes at the given samples.
  logic       check_go = 1'b0;
  logic [3:0] check_included;
  int         check_around [4];
  real        check_trigger_time;
  string      check_what;

  task automatic check_pulse(logic [3:0] included, int around [4], real trigger_at, string what);
    check_included = included;
    check_around = around;
    check_trigger_time = trigger_at;
    check_what = what;
    check_go = 1'b1;
    wait (!check_go);
  endtask

  // PULSE TIMING
  // The first core clock edge after a moment, as a count of edges. A pad that
  // the bench changes at the moment of an edge is taken by that edge, because
  // the simulator updates flops after every process of that moment has run.
  function automatic int edge_after(real moment, logic pad = 1'b0);
    int low;
    int high;
    int middle;
    low = (core_edges > CORE_HISTORY) ? core_edges - CORE_HISTORY : 0;
    high = core_edges;
    while (low < high) begin
      middle = (low + high) / 2;
      if (core_edge_time[middle % CORE_HISTORY] > moment || pad && core_edge_time[middle % CORE_HISTORY] == moment)
        high = middle;
      else
        low = middle + 1;
    end
    return low;
  endfunction

  // The moment of a core clock edge, also of one still to come.
  function automatic real edge_time(int count);
    if (count < core_edges)
      return core_edge_time[count % CORE_HISTORY];
    return core_edge_time[(core_edges - 1) % CORE_HISTORY] + (count - core_edges + 1) * period_ns;
  endfunction

  // Edges still to come are extrapolated in real arithmetic, so moments are
  // compared in whole picoseconds, the simulator's precision.
  function automatic longint picoseconds(real moment);
    return longint'(moment * 1000.0);
  endfunction

  // As edge_after, also for a moment still to come.
  function automatic int coming_edge_after(real moment, logic pad = 1'b0);
    int count;
    count = edge_after(moment, pad);
    while (picoseconds(edge_time(count)) < picoseconds(moment) ||
           !pad && picoseconds(edge_time(count)) == picoseconds(moment))
      count++;
    return count;
  endfunction

  // The rising lane edge that takes the I of a sample, also of one still to
  // come while the lane clock keeps its period.
  function automatic real lane_edge(int lane, int index);
    int known;
    known = lane_index[lane] - 1;
    if (index <= known)
      return lane_edge_time[lane][index % HISTORY];
    return lane_edge_time[lane][known % HISTORY] + (index - known) * 2.0 * lane_half_ns[lane];
  endfunction

  // Cycle 0 starts at the third core edge after the trigger rises, or after
  // the core domain has left the chip reset, which takes two edges.
  function automatic int start_edge(real trigger_at);
    int first;
    first = coming_edge_after(trigger_at, 1'b1);
    if (reset_release_time >= 0.0 && edge_after(reset_release_time, 1'b1) + 2 > first)
      first = edge_after(reset_release_time, 1'b1) + 2;
    return first + 2;
  endfunction

  // The lane's first sample is the one whose I is on its pins at the
  // FIRST_SAMPLE_EDGE-th rising lane edge after the edge that starts cycle 1.
  function automatic int predicted_first(int lane, int cycle_zero, int around);
    real start;
    start = edge_time(cycle_zero + 1);
    for (int index = around - 8; index <= around + 96; index++)
      if (index > 0 && picoseconds(lane_edge(lane, index)) > picoseconds(start))
        return index + FIRST_SAMPLE_EDGE - 1;
    return -1;
  endfunction

  // Sample n of a lane is written into its FIFO WRITE_EDGES lane edges after
  // its I is taken, and counts for pop n DELIVERY_EDGES core edges after the
  // first core edge that follows the write.
  function automatic void pulse_timing(logic [3:0] included, int first [4], int cycle_zero,
                                       output int capture, output int pulse, output int last_pop);
    int ready [256];
    int delivered;
    int first_pop;
    for (int n = 0; n < 256; n++) begin
      ready[n] = 0;
      for (int lane = 0; lane < 4; lane++)
        if (included[lane]) begin
          delivered = coming_edge_after(lane_edge(lane, first[lane] + n + WRITE_EDGES)) + DELIVERY_EDGES - cycle_zero;
          if (delivered > ready[n])
            ready[n] = delivered;
        end
    end
    pop_cycles(ready, first_pop, last_pop);
    capture = capture_cycle_count(first_pop, last_pop);
    pulse = pulse_cycle_count(last_pop, BUTTERFLY_UNITS);
  endfunction

  // The cycle of the 256th pop decision of a trigger still to come, or -1
  // where a lane's first sample is not found.
  function automatic int coming_last_pop(logic [3:0] included, real trigger_at);
    int cycle_zero;
    int around;
    int first [4];
    int capture;
    int pulse;
    int last_pop;
    cycle_zero = start_edge(trigger_at);
    for (int lane = 0; lane < 4; lane++) begin
      first[lane] = 0;
      if (included[lane]) begin
        around = lane_index[lane] + int'($floor((trigger_at - $realtime) / (2.0 * lane_half_ns[lane])));
        first[lane] = predicted_first(lane, cycle_zero, around);
        if (first[lane] < 0)
          return -1;
      end
    end
    pulse_timing(included, first, cycle_zero, capture, pulse, last_pop);
    return last_pop;
  endfunction

  initial begin
    int first [4];
    int cycle_zero;
    int expected_first;
    int expected_capture;
    int expected_pulse;
    int last_pop;
    logic [15:0] status;
    string name;
    logic [3:0] included;
    logic identified;
    string what;
    forever begin
    wait (check_go);
    included = check_included;
    what = check_what;
    identified = 1'b1;
    cycle_zero = start_edge(check_trigger_time);
    if (core_edges - cycle_zero >= CORE_HISTORY - 16) begin
      fail($sformatf("%s: the pulse started too long ago for its cycle counts to be checked", what));
      identified = 1'b0;
    end

    for (int lane = 0; lane < 4; lane++) begin
      first[lane] = 0;
      if (included[lane]) begin
        if (!valid[lane + 1][FIRST_I] || !valid[lane + 1][FIRST_Q]) begin
          fail($sformatf("%s: FIRST_I and FIRST_Q of lane %0d were not read", what, lane));
          identified = 1'b0;
        end
        first[lane] = find_first(lane, value[lane + 1][FIRST_I][9:0], value[lane + 1][FIRST_Q][9:0], check_around[lane]);
        if (first[lane] < 0) begin
          fail($sformatf("%s: lane %0d FIRST_I %0h FIRST_Q %0h match no sample driven near the trigger",
                         what, lane, value[lane + 1][FIRST_I], value[lane + 1][FIRST_Q]));
          identified = 1'b0;
        end
      end
    end
    if (identified) begin
      predict(included, first);
      for (int lane = 0; lane < 4; lane++)
        if (included[lane]) begin
          expected_first = predicted_first(lane, cycle_zero, check_around[lane]);
          if (first[lane] != expected_first)
            fail($sformatf("%s: lane %0d took sample %0d first, expected %0d from the start pulse", what, lane,
                           first[lane], expected_first));
        end
      pulse_timing(included, first, cycle_zero, expected_capture, expected_pulse, last_pop);
    end

    for (int lane = 0; lane < 4; lane++) begin
      name = $sformatf("%s lane %0d", what, lane);
      if (!included[lane] || !identified)
        continue;
      if (valid[lane + 1][PEAK_BIN])
        expect_equal({name, " PEAK_BIN"}, value[lane + 1][PEAK_BIN], expected_channel[lane].peak_bin);
      if (valid[lane + 1][DELAY])
        expect_equal({name, " DELAY"}, value[lane + 1][DELAY], expected_channel[lane].delay);
      if (valid[lane + 1][PHASE])
        expect_equal({name, " PHASE"}, value[lane + 1][PHASE], expected_channel[lane].phase);
      if (valid[lane + 1][PEAK_MAG])
        expect_equal({name, " PEAK_MAG"}, value[lane + 1][PEAK_MAG], expected_channel[lane].peak_mag);
      if (valid[lane + 1][EXPONENT])
        expect_equal({name, " EXPONENT"}, value[lane + 1][EXPONENT], expected_channel[lane].exponent);
      if (valid[lane + 1][XFORM_CYCLES]) begin
        expect_equal({name, " XFORM_CYCLES"}, value[lane + 1][XFORM_CYCLES], transform_cycles(BUTTERFLY_UNITS));
        if (value[lane + 1][XFORM_CYCLES] > TRANSFORM_LIMIT)
          fail($sformatf("%s XFORM_CYCLES is %0d, limit %0d", name, value[lane + 1][XFORM_CYCLES], TRANSFORM_LIMIT));
        if (value[lane + 1][XFORM_CYCLES] > transform_cycles_max)
          transform_cycles_max = value[lane + 1][XFORM_CYCLES];
      end
      if (valid[lane + 1][STATUS]) begin
        status = value[lane + 1][STATUS];
        if (status[0] || status[2] || status[3])
          fail($sformatf("%s STATUS is %h: in_reset, overflow or first_error set", name, status));
        expect_equal({name, " result count"}, status[15:8], 8'(result_count[lane]));
      end
    end

    if (identified)
      $display("NOTE %s: lanes %b, first samples %0d %0d %0d %0d, delays %0d %0d %0d %0d, exponents %0d %0d %0d %0d, beam %0d bin %0d angle %0d",
               what, included, first[0], first[1], first[2], first[3],
               expected_channel[0].delay, expected_channel[1].delay, expected_channel[2].delay, expected_channel[3].delay,
               expected_channel[0].exponent, expected_channel[1].exponent, expected_channel[2].exponent,
               expected_channel[3].exponent, expected_spatial.beam, expected_spatial.beam_bin, expected_spatial.angle);
    if (valid[TOP][ANGLE] && identified)
      expect_equal({what, " ANGLE"}, value[TOP][ANGLE], expected_spatial.angle);
    if (valid[TOP][BEAM] && identified)
      expect_equal({what, " BEAM"}, value[TOP][BEAM], {8'(expected_spatial.beam_bin), 5'd0, 3'(expected_spatial.beam)});
    if (valid[TOP][PULSE_COUNT])
      expect_equal({what, " PULSE_COUNT"}, value[TOP][PULSE_COUNT], 16'(expected_pulses));
    if (valid[TOP][EVENT_COUNT])
      expect_equal({what, " EVENT_COUNT"}, value[TOP][EVENT_COUNT], {8'(expected_aborts), 8'(expected_ignored)});
    if (valid[TOP][CAPTURE_CYCLES]) begin
      if (value[TOP][CAPTURE_CYCLES] > capture_cycles_max)
        capture_cycles_max = value[TOP][CAPTURE_CYCLES];
      if (capture_limit > 0 && value[TOP][CAPTURE_CYCLES] > capture_limit)
        fail($sformatf("%s CAPTURE_CYCLES is %0d, limit %0d", what, value[TOP][CAPTURE_CYCLES], capture_limit));
      if (identified)
        expect_equal({what, " CAPTURE_CYCLES"}, value[TOP][CAPTURE_CYCLES], expected_capture);
    end
    if (valid[TOP][PULSE_CYCLES] && identified)
      expect_equal({what, " PULSE_CYCLES"}, value[TOP][PULSE_CYCLES], expected_pulse);
    if (identified)
      $display("NOTE %s: cycle counts expected capture %0d pulse %0d", what, expected_capture, expected_pulse);
    check_go = 1'b0;
    end
  end

  // A completed pulse with every register read.
  task automatic do_check_completed(logic [3:0] included, string what, logic replica_dropped = 1'b0);
    logic [15:0] status;
    read_results();
    expected_pulses++;
    for (int lane = 0; lane < 4; lane++)
      if (included[lane])
        result_count[lane]++;
    status = value[TOP][STATUS];
    if (status[0] || status[1] || status[2] != replica_dropped || status[3] || status[7:4] != 0 || status[11:8] != included)
      fail($sformatf("%s: top STATUS is %h, expected included %b and nothing else; partition STATUS %h %h %h %h",
                     what, status, included, value[1][STATUS], value[2][STATUS], value[3][STATUS], value[4][STATUS]));
    check_pulse(included, trigger_sample, trigger_time, what);

    // Lanes left out keep their results.
    for (int lane = 0; lane < 4; lane++)
      if (!included[lane])
        for (int address = STATUS; address <= FIRST_Q; address++)
          if (address != STATUS)
            expect_equal($sformatf("%s: left-out lane %0d register %0h", what, lane, address),
                         value[lane + 1][address], previous[lane + 1][address]);
    for (int lane = 0; lane < 4; lane++)
      expect_equal($sformatf("%s: lane %0d result count", what, lane), value[lane + 1][STATUS][15:8], 8'(result_count[lane]));
    remember_values();
  endtask

  task automatic do_run_pulse(logic [3:0] included, string what);
    fire_trigger();
    expect_busy(what);
    wait_idle();
    do_check_completed(included, what);
  endtask

  // After an abort or a core reset: no result moved. Partition results are read
  // back in full only for an early abort.
  task automatic do_check_no_results(string what, logic early);
    forget_values();
    for (int address = STATUS; address <= PULSE_CYCLES; address++)
      if (address != TIMEOUT)
        queue_read(TOP, address);
    for (int lane = 0; lane < 4; lane++) begin
      queue_read(lane + 1, STATUS);
      if (early) begin
        queue_read(lane + 1, DELAY);
        queue_read(lane + 1, PHASE);
      end
    end
    run_batch();
    for (int address = PULSE_COUNT; address <= PULSE_CYCLES; address++)
      if (address != EVENT_COUNT)
        expect_equal($sformatf("%s: top register %0h", what, address), value[TOP][address], previous[TOP][address]);
    for (int lane = 0; lane < 4; lane++) begin
      if (early) begin
        expect_equal($sformatf("%s: lane %0d DELAY", what, lane), value[lane + 1][DELAY], previous[lane + 1][DELAY]);
        expect_equal($sformatf("%s: lane %0d PHASE", what, lane), value[lane + 1][PHASE], previous[lane + 1][PHASE]);
        expect_equal($sformatf("%s: lane %0d result count", what, lane), value[lane + 1][STATUS][15:8], 8'(result_count[lane]));
      end else begin
        // A partition may have written its own results before a late abort.
        if (value[lane + 1][STATUS][15:8] != 8'(result_count[lane]) &&
            value[lane + 1][STATUS][15:8] != 8'(result_count[lane] + 1))
          fail($sformatf("%s: lane %0d result count %0d after %0d", what, lane, value[lane + 1][STATUS][15:8], result_count[lane]));
        result_count[lane] = value[lane + 1][STATUS][15:8];
      end
    end
  endtask

  task automatic do_check_abort(logic [3:0] included, logic [3:0] late, logic [3:0] late_known, logic early, string what);
    logic [15:0] status;
    do_check_no_results(what, early);
    expected_aborts++;
    status = value[TOP][STATUS];
    if (status[0] || !status[1] || status[3] || status[11:8] != included || (status[7:4] & ~included) != 0 ||
        (status[7:4] & late_known) != (late & late_known))
      fail($sformatf("%s: top STATUS is %h, expected aborted, included %b, late lanes %b of %b",
                     what, status, included, late, late_known));
    expect_equal({what, " EVENT_COUNT"}, value[TOP][EVENT_COUNT], {8'(expected_aborts), 8'(expected_ignored)});
    $display("NOTE %s: aborted with late lanes %b", what, status[7:4]);
  endtask

  // A trigger that the chip must ignore.
  task automatic do_check_ignored(string what);
    wait_idle();
    forget_values();
    queue_read(TOP, STATUS);
    queue_read(TOP, EVENT_COUNT);
    queue_read(TOP, PULSE_COUNT);
    for (int lane = 0; lane < 4; lane++)
      queue_read(lane + 1, STATUS);
    run_batch();
    expected_ignored++;
    if (value[TOP][EVENT_COUNT] != {8'(expected_aborts), 8'(expected_ignored)} ||
        value[TOP][PULSE_COUNT] != 16'(expected_pulses)) begin
      fail($sformatf("%s: EVENT_COUNT %h and PULSE_COUNT %0d, expected %h and %0d; STATUS %h", what,
                     value[TOP][EVENT_COUNT], value[TOP][PULSE_COUNT], {8'(expected_aborts), 8'(expected_ignored)},
                     expected_pulses, value[TOP][STATUS]));
      // Carry on from what the chip did, so that one fault is reported once.
      expected_ignored = value[TOP][EVENT_COUNT][7:0];
      expected_aborts = value[TOP][EVENT_COUNT][15:8];
      expected_pulses = value[TOP][PULSE_COUNT];
      for (int lane = 0; lane < 4; lane++)
        result_count[lane] = value[lane + 1][STATUS][15:8];
      read_results();
      remember_values();
    end
  endtask

  // A trigger whose outcome the specification leaves open: a whole pulse that
  // matches the model, an ignored trigger, or nothing at all.
  task automatic do_check_either(string what);
    logic [15:0] status;
    logic [15:0] events;
    logic [15:0] pulses;
    wait_idle();
    read_results();
    status = value[TOP][STATUS];
    events = value[TOP][EVENT_COUNT];
    pulses = value[TOP][PULSE_COUNT];
    if (pulses == 16'(expected_pulses + 1)) begin
      $display("NOTE %s: the trigger was accepted with lanes %b", what, status[11:8]);
      expected_pulses++;
      for (int lane = 0; lane < 4; lane++)
        if (status[lane + 8])
          result_count[lane]++;
      if (status[11:8] == 0 || status[1])
        fail($sformatf("%s: top STATUS is %h after an accepted trigger", what, status));
      check_pulse(status[11:8], trigger_sample, trigger_time, what);
      remember_values();
    end else begin
      if (events[7:0] != 8'(expected_ignored))
        $display("NOTE %s: the trigger was not accepted and was counted as ignored", what);
      else
        $display("NOTE %s: the trigger was not accepted, nor counted", what);
      expect_equal({what, " PULSE_COUNT"}, pulses, 16'(expected_pulses));
      if (events[15:8] != 8'(expected_aborts))
        fail($sformatf("%s: an abort was counted for a trigger that did not start", what));
      if (events[7:0] != 8'(expected_ignored) && events[7:0] != 8'(expected_ignored + 1))
        fail($sformatf("%s: ignored count moved from %0d to %0d", what, expected_ignored, events[7:0]));
      expected_ignored = events[7:0];
      do_check_no_results(what, 1'b1);
    end
  endtask

  task automatic set_lane_enable(logic [3:0] lanes);
    write_register(TOP, CONTROL, {8'h00, lanes, 4'h0});
  endtask

  task automatic lane_soft_reset(int lane);
    write_register(lane + 1, CONTROL, 16'h0001);
    write_register(lane + 1, CONTROL, 16'h0000);
  endtask

  task automatic core_soft_reset(logic [3:0] lanes = 4'hF);
    write_register(TOP, CONTROL, {8'h00, lanes, 4'h1});
    write_register(TOP, CONTROL, {8'h00, lanes, 4'h0});
  endtask

  // A core soft reset ends the pulse without counting an abort or an ignored trigger.
  task automatic do_after_core_reset(string what);
    wait_idle();
    forget_values();
    queue_read(TOP, EVENT_COUNT);
    queue_read(TOP, STATUS);
    run_batch();
    if (value[TOP][STATUS][0])
      fail($sformatf("%s: busy after a core soft reset", what));
    expect_equal({what, " EVENT_COUNT"}, value[TOP][EVENT_COUNT], {8'(expected_aborts), 8'(expected_ignored)});
  endtask

  // ACTIONS
  // The checks above run in one process, and the tests only hand it their
  // arguments, so that each check is compiled once however often it is used.
  typedef enum int {
    NO_ACTION, PULSE, COMPLETED, ABORT, NO_RESULTS, IGNORED, EITHER, CORE_RESET_DONE, CORE_RESET_EITHER,
    RESET_VALUES, IDENTITY, RING_REGISTERS, MEMORY, REPLICA
  } action_t;

  action_t    action = NO_ACTION;
  logic [3:0] argument_lanes;
  logic [3:0] argument_late;
  logic [3:0] argument_known;
  logic       argument_flag;
  int         argument_number [3];
  string      argument_what;

  task automatic perform(action_t requested);
    action = requested;
    wait (action == NO_ACTION);
  endtask

  task automatic run_pulse(logic [3:0] included, string what);
    argument_lanes = included;
    argument_what = what;
    perform(PULSE);
  endtask

  task automatic check_completed(logic [3:0] included, string what, logic replica_dropped = 1'b0);
    argument_lanes = included;
    argument_what = what;
    argument_flag = replica_dropped;
    perform(COMPLETED);
  endtask

  task automatic check_abort(logic [3:0] included, logic [3:0] late, logic [3:0] late_known, logic early, string what);
    argument_lanes = included;
    argument_late = late;
    argument_known = late_known;
    argument_flag = early;
    argument_what = what;
    perform(ABORT);
  endtask

  task automatic check_no_results(string what, logic early);
    argument_what = what;
    argument_flag = early;
    perform(NO_RESULTS);
  endtask

  task automatic check_ignored(string what);
    argument_what = what;
    perform(IGNORED);
  endtask

  task automatic check_either(string what);
    argument_what = what;
    perform(EITHER);
  endtask

  task automatic after_core_reset(string what);
    argument_what = what;
    perform(CORE_RESET_DONE);
  endtask

  task automatic after_core_reset_either(string what);
    argument_what = what;
    perform(CORE_RESET_EITHER);
  endtask

  task automatic check_reset_values();
    perform(RESET_VALUES);
  endtask

  task automatic check_identity();
    perform(IDENTITY);
  endtask

  task automatic check_ring_registers(string what, int next_chip_writes);
    argument_what = what;
    argument_number[0] = next_chip_writes;
    perform(RING_REGISTERS);
  endtask

  task automatic check_memory(int bank, int first, int count, string name, logic fast = 1'b0);
    argument_number = '{bank, first, count};
    argument_flag = fast;
    argument_what = name;
    perform(MEMORY);
  endtask

  task automatic load_replica();
    perform(REPLICA);
  endtask

  initial begin
    forever begin
      wait (action != NO_ACTION);
      case (action)
        PULSE:             do_run_pulse(argument_lanes, argument_what);
        COMPLETED:         do_check_completed(argument_lanes, argument_what, argument_flag);
        ABORT:             do_check_abort(argument_lanes, argument_late, argument_known, argument_flag, argument_what);
        NO_RESULTS:        do_check_no_results(argument_what, argument_flag);
        IGNORED:           do_check_ignored(argument_what);
        EITHER:            do_check_either(argument_what);
        CORE_RESET_DONE:   do_after_core_reset(argument_what);
        CORE_RESET_EITHER: do_after_core_reset_either(argument_what);
        RESET_VALUES:      do_check_reset_values();
        IDENTITY:          do_check_identity();
        RING_REGISTERS:    do_check_ring_registers(argument_what, argument_number[0]);
        MEMORY:            do_check_memory(argument_number[0], argument_number[1], argument_number[2], argument_what,
                                           argument_flag);
        REPLICA:           do_load_replica();
        default:           ;
      endcase
      action = NO_ACTION;
    end
  end

  // TEST SET-UP
  task automatic configure_test();
    case (test_name)
      "lanes": begin
        // Lane clocks at +-100 ppm and their own phases.
        lane_half_ns = '{10.001, 9.999, 10.0006, 9.9993};
        lane_start_ns = '{0.4, 7.9, 13.3, 17.2};
        capture_limit = CAPTURE_LIMIT;
      end
      // Lanes apart in phase cost the simulator most of its time, so the runs
      // that need no lane skew keep the lanes in phase.
      "strong": begin
        lane_amplitude[2] = 300.0;
        lane_start_ns = '{4.0, 4.0, 4.0, 4.0};
      end
      "ring", "extremes", "domains", "ring_restart": begin
        lane_start_ns = '{4.0, 4.0, 4.0, 4.0};
      end
      // The chip runs from the simulator's start state until the first reset.
      // A random start can put a FIFO's pointers further apart than its
      // depth, so the design's assertions stay off until that reset.
      "resets": begin
        rst_n = 1'b1;
        $assertoff;
        lane_half_ns = '{9.999, 10.001, 10.0, 10.0005};
      end
      "fifo_resets": begin
        lane_half_ns = '{10.0, 10.0004, 9.9997, 10.0};
      end
      default: ;
    endcase
  endtask

  // Each test runs in a process of its own, which keeps the compiled processes small.
  int test_number = -1;

  function automatic int number_of_test(string name);
    case (name)
      "workload":     return 0;
      "strong":       return 1;
      "lanes":        return 2;
      "fifo_resets":  return 3;
      "lost_lane":    return 4;
      "overrun":      return 5;
      "disabled":     return 6;
      "ring":         return 7;
      "resets":       return 8;
      "outputs":      return 9;
      "extremes":     return 10;
      "test_mode":    return 11;
      "domains":      return 12;
      "ring_restart": return 13;
      default:            return -1;
    endcase
  endfunction

  initial begin wait (test_number == 0); test_workload();     finish_bench(); end
  initial begin wait (test_number == 1); test_strong();       finish_bench(); end
  initial begin wait (test_number == 2); test_lanes();        finish_bench(); end
  initial begin wait (test_number == 3); test_fifo_resets();  finish_bench(); end
  initial begin wait (test_number == 4); test_lost_lane();    finish_bench(); end
  initial begin wait (test_number == 5); test_overrun();      finish_bench(); end
  initial begin wait (test_number == 6); test_disabled();     test_scan_capture(); finish_bench(); end
  initial begin wait (test_number == 7); test_ring();         finish_bench(); end
  initial begin wait (test_number == 8); test_resets();       finish_bench(); end
  initial begin wait (test_number == 9); test_outputs();      finish_bench(); end
  initial begin wait (test_number == 10); test_extremes();    finish_bench(); end
  initial begin wait (test_number == 11); test_scan_capture(); finish_bench(); end
  initial begin wait (test_number == 12); test_domains();     finish_bench(); end
  initial begin wait (test_number == 13); test_ring_restart(); finish_bench(); end

  // WORKLOAD
  // One pulse read in full gives PULSE_CYCLES. Then triggers follow at that
  // interval plus 10 cycles. The ring carries about 30 reads per pulse, so each
  // pulse reads FIRST_I, FIRST_Q, DELAY and PHASE of every lane, ANGLE and BEAM,
  // and a rotating share of the other registers, inside the window in which
  // they still hold that pulse's values. The last pulse is read in full.
  localparam int SUSTAINED = 8;
  int sustained_around [SUSTAINED][4];
  real sustained_time [SUSTAINED];

  task automatic test_workload();
    int interval;
    int first_pulse_cycles;
    int earliest_results;
    int reads;
    int partition_rotation;
    int top_rotation;
    int rotating_partition [5];
    int rotating_top [5];
    realtime start;
    realtime pulse_start;
    realtime partition_deadline;
    realtime top_deadline;
    logic [15:0] status;

    rotating_partition = '{EXPONENT, PEAK_MAG, PEAK_BIN, XFORM_CYCLES, STATUS};
    rotating_top = '{STATUS, PULSE_COUNT, EVENT_COUNT, CAPTURE_CYCLES, PULSE_CYCLES};
    start_chip();
    run_pulse(4'hF, "workload pulse 0");
    first_pulse_cycles = value[TOP][PULSE_CYCLES];

    // CAPTURE_CYCLES starts at the first pop, and no pop comes while the start
    // pulse is high, so the capture ends no earlier than this after cycle 0.
    earliest_results = START_CYCLES + value[TOP][CAPTURE_CYCLES] + value[1][XFORM_CYCLES];
    for (int lane = 1; lane < 4; lane++)
      if (START_CYCLES + value[TOP][CAPTURE_CYCLES] + value[lane + 1][XFORM_CYCLES] < earliest_results)
        earliest_results = START_CYCLES + value[TOP][CAPTURE_CYCLES] + value[lane + 1][XFORM_CYCLES];
    interval = first_pulse_cycles + 10;

    @(posedge core_clk);
    start = $realtime + 1.0 + 40 * period_ns;
    fork
      for (int pulse = 0; pulse < SUSTAINED; pulse++) begin
        #(start + pulse * interval * period_ns - $realtime);
        for (int lane = 0; lane < 4; lane++)
          sustained_around[pulse][lane] = lane_index[lane];
        sustained_time[pulse] = $realtime;
        trigger = 1'b1;
        #40.0;
        trigger = 1'b0;
      end
    join_none

    partition_rotation = 0;
    top_rotation = 0;
    for (int pulse = 0; pulse < SUSTAINED - 1; pulse++) begin
      pulse_start = start + pulse * interval * period_ns;
      partition_deadline = pulse_start + (interval + earliest_results - 20) * period_ns;
      top_deadline = pulse_start + (interval + first_pulse_cycles - 20) * period_ns;
      if ($realtime > pulse_start + (first_pulse_cycles + 8) * period_ns)
        fail($sformatf("workload pulse %0d: the bench fell behind the pulses", pulse + 1));
      else
        #(pulse_start + (first_pulse_cycles + 8) * period_ns - $realtime);

      forget_values();
      for (int lane = 0; lane < 4; lane++) begin
        queue_read(lane + 1, FIRST_I);
        queue_read(lane + 1, FIRST_Q);
        queue_read(lane + 1, DELAY);
        queue_read(lane + 1, PHASE);
      end
      reads = int'((partition_deadline - $realtime) / 400.0) - 1 - batch.size();
      for (int extra = 0; extra < reads; extra++) begin
        queue_read(partition_rotation % 4 + 1, rotating_partition[(partition_rotation / 4) % 5]);
        partition_rotation++;
      end
      $display("NOTE workload pulse %0d: %0d partition registers read", pulse + 1, batch.size());
      run_batch();
      if ($realtime > partition_deadline + 600.0)
        fail($sformatf("workload pulse %0d: partition reads ended after the next results could appear", pulse + 1));

      queue_read(TOP, ANGLE);
      queue_read(TOP, BEAM);
      queue_read(TOP, rotating_top[top_rotation % 5]);
      top_rotation++;
      run_batch();
      if ($realtime > top_deadline + 600.0)
        fail($sformatf("workload pulse %0d: top reads ended after the next results could appear", pulse + 1));

      expected_pulses = pulse + 2;
      result_count = '{default: pulse + 2};
      check_pulse(4'hF, sustained_around[pulse], sustained_time[pulse], $sformatf("workload pulse %0d", pulse + 1));
      if (valid[TOP][STATUS]) begin
        status = value[TOP][STATUS];
        if (status[1] || status[2] || status[7:4] != 0 || status[11:8] != 4'hF)
          fail($sformatf("workload pulse %0d: top STATUS is %h", pulse + 1, status));
      end
      if (valid[TOP][PULSE_CYCLES] && value[TOP][PULSE_CYCLES] + 4 > interval)
        fail($sformatf("workload pulse %0d: PULSE_CYCLES %0d leaves no room in the interval %0d",
                       pulse + 1, value[TOP][PULSE_CYCLES], interval));
    end

    wait_idle();
    expected_pulses = SUSTAINED;
    result_count = '{default: SUSTAINED};
    trigger_sample = sustained_around[SUSTAINED - 1];
    trigger_time = sustained_time[SUSTAINED - 1];
    check_completed(4'hF, $sformatf("workload pulse %0d", SUSTAINED));

    $display("FIGURE transform_cycles %0d", transform_cycles_max);
    $display("FIGURE pulse_interval_cycles %0d", interval);
    $display("FIGURE capture_cycles %0d", capture_cycles_max);
    if (interval > INTERVAL_LIMIT)
      fail($sformatf("pulse interval %0d cycles, limit %0d", interval, INTERVAL_LIMIT));
  endtask

  // ONE CHANNEL 6 DB STRONGER
  task automatic test_strong();
    int smallest;
    start_chip();
    run_pulse(4'hF, "strong pulse");
    smallest = expected_channel[0].exponent;
    for (int lane = 1; lane < 4; lane++)
      if (lane != 2 && expected_channel[lane].exponent < smallest)
        smallest = expected_channel[lane].exponent;
    if (expected_channel[2].exponent <= smallest)
      fail("the stronger lane did not raise its block exponent, so alignment went untested");

    // The chip is idle while its banks are read back, so the lane clocks stop.
    lane_running = 4'h0;
    for (int bank = 0; bank < 4; bank++)
      check_memory(bank, 0, 256, "transpose", 1'b1);
    check_memory(4, 0, 8, "replica");
    $display("FIGURE transform_cycles %0d", transform_cycles_max);
  endtask

  // LANE PHASES AND FREQUENCIES
  // From the third pulse on, lanes carry weak chirps or noise alone. Their
  // spectra have low, broad peaks, so the interpolation divides by small
  // curvatures and its fractions take both signs.
  task automatic test_lanes();
    real amplitudes [4][4];
    amplitudes = '{'{150.0, 150.0, 150.0, 150.0}, '{150.0, 150.0, 150.0, 150.0},
                   '{150.0, 0.0, 4.0, 150.0}, '{2.0, 150.0, 0.0, 8.0}};
    start_chip();
    for (int pulse = 0; pulse < 4; pulse++) begin
      lane_amplitude = amplitudes[pulse];
      run_pulse(4'hF, $sformatf("lanes pulse %0d", pulse));
    end
    $display("FIGURE capture_cycles %0d", capture_cycles_max);
  endtask

  // RESETS AT EVERY POINT OF A PULSE
  // Lane soft resets land seven ring cycles apart through the capture, each at
  // its own phase to the trigger, so each FIFO pointer is caught at every value.
  // The lane in reset is always late. During the capture a running lane may be
  // late too, depending on where its count stood against the pops, so only the
  // lane in reset is fixed. The last two resets land in the transform, after the
  // 256th pop, where the lane in reset is the only one named.
  task automatic test_fifo_resets();
    int lane;
    int wait_cycles;
    logic after_capture;
    start_chip();
    run_pulse(4'hF, "before resets");

    for (int point = 0; point < 18; point++) begin
      lane = point % 4;
      after_capture = point >= 16;
      wait_cycles = after_capture ? 150 + (point - 16) * 25 : 2 + point * 7;
      @(posedge host_clk);
      #(1.0 + (point * 13.7) - 40.0 * $floor(point * 13.7 / 40.0));
      fire_trigger();
      ring_cycles(wait_cycles);
      lane_soft_reset(lane);
      wait_idle();
      check_abort(4'hF, 4'(1 << lane), after_capture ? 4'hF : 4'(1 << lane), 1'b1,
                  $sformatf("lane %0d reset %0d ring cycles into the pulse", lane, wait_cycles));
    end

    for (int point = 0; point < 6; point++) begin
      wait_cycles = 4 + point * 50;
      fire_trigger();
      ring_cycles(wait_cycles);
      core_soft_reset();
      after_core_reset($sformatf("core reset %0d ring cycles into the pulse", wait_cycles));
      check_no_results($sformatf("core reset %0d ring cycles into the pulse", wait_cycles), wait_cycles < 150);
    end

    // Every soft reset at once.
    fire_trigger();
    ring_cycles(40);
    for (int index = 0; index < 4; index++)
      queue_write(index + 1, CONTROL, 16'h0001);
    queue_write(TOP, CONTROL, 16'h00F1);
    for (int index = 0; index < 4; index++)
      queue_write(index + 1, CONTROL, 16'h0000);
    queue_write(TOP, CONTROL, 16'h00F0);
    run_batch();
    expected_aborts++;
    after_core_reset("every soft reset at once");
    check_no_results("every soft reset at once", 1'b1);

    run_pulse(4'hF, "first pulse after the resets");
    run_pulse(4'hF, "second pulse after the resets");
  endtask

  // LOST LANES, SHORT TRIGGERS, OVERRUN AND CORE RESET
  // Running lanes keep capturing while a stopped one holds back the pops, so
  // their FIFOs overflow, and the flush of the abort leaves the flag set.
  task automatic expect_overflow(logic [3:0] lanes, string what);
    for (int lane = 0; lane < 4; lane++)
      if (lanes[lane])
        expect_equal($sformatf("%s: partition %0d STATUS.overflow", what, lane), value[lane + 1][STATUS][2], 1);
  endtask

  // From a trigger on a ring edge, a core reset written after this many ring
  // cycles reaches the partitions about four cycles into their eight-cycle
  // delay division. The figure was found on the RTL and moves with any change
  // of the pulse's latency.
  localparam int DIVIDE_RING_CYCLES = 258;

  task automatic test_lost_lane();
    start_chip();
    run_pulse(4'hF, "before lost lanes");

    // Triggers shorter than the minimum.
    @(posedge core_clk);
    #1.0;
    fire_trigger(3.0);
    check_either("3 ns trigger");
    @(posedge core_clk);
    #1.0;
    fire_trigger(12.0);
    check_either("12 ns trigger");
    run_pulse(4'hF, "after short triggers");

    // A trigger in mid-pulse is ignored and the pulse completes.
    fire_trigger();
    expect_busy("pulse with a second trigger");
    trigger = 1'b1;
    #40.0;
    trigger = 1'b0;
    expected_ignored++;
    wait_idle();
    check_completed(4'hF, "pulse with a second trigger");

    // A timeout shorter than the capture. Every lane runs, so which of them
    // stood level with the pops at the abort is a matter of internal timing.
    write_register(TOP, TIMEOUT, 16'd700);
    fire_trigger();
    wait_idle();
    check_abort(4'hF, 4'h0, 4'h0, 1'b1, "TIMEOUT of 700 cycles");
    write_register(TOP, TIMEOUT, 16'(TIMEOUT_RESET));
    run_pulse(4'hF, "after the short timeout");

    // Core soft reset in mid-pulse.
    fire_trigger();
    ring_cycles(60);
    core_soft_reset();
    after_core_reset("core reset in mid-pulse");
    check_no_results("core reset in mid-pulse", 1'b1);

    // Core soft reset while the partitions divide for the delay. The pulse
    // after it must start its division afresh.
    @(posedge host_clk);
    #1.0;
    fire_trigger();
    ring_cycles(DIVIDE_RING_CYCLES);
    drive_frame(write_frame(TOP, CONTROL, 16'h00F1), 8, 2);
    drive_frame(write_frame(TOP, CONTROL, 16'h00F0), 8, 2);
    ring_cycles(14);
    received.delete();
    after_core_reset("core reset in the delay division");
    check_no_results("core reset in the delay division", 1'b0);
    run_pulse(4'hF, "after the core reset");

    // Lane 0 stopped before the trigger: the pulse times out. The running lanes
    // are ahead of the pops, so lane 0 alone is named.
    lane_running[0] = 1'b0;
    ring_cycles(2);
    fire_trigger();
    expect_busy("lane 0 stopped");
    wait_idle();
    check_abort(4'hF, 4'b0001, 4'hF, 1'b1, "lane 0 stopped before the trigger");
    expect_overflow(4'b1110, "lane 0 stopped before the trigger");

    // After the flush the stopped lane reports reset, so the next pulse leaves
    // it out. Its partition still sees the pops of the others, and must neither
    // take them nor change its results.
    run_pulse(4'b1110, "lane 0 still stopped");
    lane_running[0] = 1'b1;
    ring_cycles(4);
    run_pulse(4'hF, "lane 0 running again");

    // Lane 2 stopped in mid-capture. The other lanes fill their FIFOs and stay
    // ahead of the pops, so lane 2 alone is named.
    fire_trigger();
    #2000.0;
    lane_running[2] = 1'b0;
    wait_idle();
    check_abort(4'hF, 4'b0100, 4'hF, 1'b1, "lane 2 stopped in mid-capture");
    expect_overflow(4'b1011, "lane 2 stopped in mid-capture");
    run_pulse(4'b1011, "lane 2 still stopped");
    set_lane_enable(4'b1011);
    run_pulse(4'b1011, "lane 2 disabled");
    lane_running[2] = 1'b1;
    ring_cycles(4);
    set_lane_enable(4'hF);
    run_pulse(4'hF, "lane 2 running again");
  endtask

  // REQUESTS THAT MEET
  task automatic test_overrun();
    int pulse_cycles;
    realtime start;
    logic [15:0] status;
    start_chip();
    run_pulse(4'hF, "before overrun");
    pulse_cycles = value[TOP][PULSE_CYCLES];

    @(posedge core_clk);
    start = $realtime;
    fire_trigger();
    ring_cycles(10);

    // Trigger during capture.
    trigger = 1'b1;
    #40.0;
    trigger = 1'b0;
    expected_ignored++;

    // Replica write during capture is dropped, memory read waits for the pulse.
    // The second MEM_ADDR write comes while mem_busy is 1, and its word is the
    // one that MEM_DATA holds at the end.
    queue_write(TOP, REP_ADDR, 16'h0011);
    queue_write(TOP, REP_DATA_HI, 16'h1234);
    queue_write(TOP, REP_DATA_LO, 16'h5678);
    queue_write(TOP, MEM_ADDR, 16'h0428);
    queue_write(TOP, MEM_ADDR, 16'h0411);
    run_batch();
    read_register(TOP, STATUS, status);
    if (!status[0] || !status[2] || !status[3])
      fail($sformatf("STATUS %h during the pulse: busy, rep_dropped and mem_busy expected", status));

    // Lane enable changed during the pulse acts at the next acceptance.
    set_lane_enable(4'b0111);

    // Triggers during the transform and the spatial stage.
    #(start + 0.5 * pulse_cycles * period_ns - $realtime);
    trigger = 1'b1;
    #40.0;
    trigger = 1'b0;
    expected_ignored++;
    #(start + 0.93 * pulse_cycles * period_ns - $realtime);
    trigger = 1'b1;
    #40.0;
    trigger = 1'b0;
    expected_ignored++;

    wait_idle();
    check_completed(4'hF, "pulse with three ignored triggers", 1'b1);
    forget_values();
    queue_read(TOP, STATUS);
    queue_read(TOP, MEM_DATA_HI);
    queue_read(TOP, MEM_DATA_LO);
    run_batch();
    if (value[TOP][STATUS][3])
      fail("STATUS.mem_busy still set after the pulse");
    read_register(TOP, REP_ADDR, status);
    expect_equal("REP_ADDR after the dropped replica write", status, 16'h0012);
    expect_equal("MEM_DATA of replica word 17 read during the pulse",
                 {value[TOP][MEM_DATA_HI], value[TOP][MEM_DATA_LO]}, replica[17]);

    run_pulse(4'b0111, "pulse after the lane enable change");

    // Two writes to one register hold the last.
    queue_write(TOP, TIMEOUT, 16'd900);
    queue_write(TOP, TIMEOUT, 16'd860);
    run_batch();
    read_register(TOP, TIMEOUT, status);
    expect_equal("TIMEOUT after two writes", status, 860);
    write_register(TOP, TIMEOUT, 16'(TIMEOUT_RESET));
    set_lane_enable(4'hF);
    run_pulse(4'hF, "pulse after the ignored triggers");
  endtask

  // LANES LEFT OUT
  task automatic test_disabled();
    start_chip();
    run_pulse(4'hF, "all lanes");
    set_lane_enable(4'b1101);
    run_pulse(4'b1101, "lane 1 disabled");
    write_register(4, CONTROL, 16'h0001);
    set_lane_enable(4'hF);
    run_pulse(4'b0111, "lane 3 in reset at the trigger");
    write_register(4, CONTROL, 16'h0000);
    set_lane_enable(4'b0100);
    run_pulse(4'b0100, "lane 2 alone");
    set_lane_enable(4'b0000);
    fire_trigger();
    core_cycles(100);
    check_ignored("trigger with every lane disabled");
    set_lane_enable(4'hF);
    run_pulse(4'hF, "all lanes again");
  endtask

  // RING FRAMES THAT MUST CHANGE NOTHING
  function automatic logic [63:0] write_frame(int hop, int address, logic [15:0] data);
    return frame_of('{hop: 4'(hop), command: COMMAND_WRITE, address: 4'(address), data: data, gap: 8'd2});
  endfunction

  task automatic do_check_ring_registers(string what, int next_chip_writes);
    forget_values();
    for (int address = CONTROL; address <= MEM_ADDR; address++)
      if (address == CONTROL || address == TIMEOUT || address >= REP_ADDR)
        queue_read(TOP, address);
    for (int lane = 0; lane < 4; lane++)
      queue_read(lane + 1, CONTROL);
    for (int address = 0; address < 16; address++)
      queue_read(NEXT_CHIP, address);
    run_batch();
    expect_equal({what, ": top CONTROL"}, value[TOP][CONTROL], CONTROL_RESET);
    expect_equal({what, ": TIMEOUT"}, value[TOP][TIMEOUT], TIMEOUT_RESET);
    for (int address = REP_ADDR; address <= MEM_ADDR; address++)
      expect_equal($sformatf("%s: top register %0h", what, address), value[TOP][address], 0);
    for (int lane = 0; lane < 4; lane++)
      expect_equal($sformatf("%s: partition %0d CONTROL", what, lane), value[lane + 1][CONTROL], 0);
    for (int address = 0; address < 16; address++)
      expect_equal($sformatf("%s: next chip register %0h", what, address), batch_data[address + 10],
                   16'hC0DE ^ 16'(address));
    expect_equal({what, ": next chip writes"}, next_chip.writes, next_chip_writes);
  endtask

  task automatic test_ring();
    logic [63:0] first;
    logic [63:0] second;
    logic [63:0] nibbles;
    int hop;
    int address;
    frame_t frame;

    pulse_reset(200.0);
    after_chip_reset();
    check_identity();

    // Chip reset released in each cycle of a strobe that carries two frames.
    // A node that took the second frame as new would write a register.
    for (int release_cycle = 1; release_cycle < 16; release_cycle++) begin
      hop = (release_cycle % 3 == 0) ? TOP : (release_cycle % 3 == 1) ? 3 : NEXT_CHIP;
      address = (hop == TOP) ? TIMEOUT : (hop == NEXT_CHIP) ? 3 : CONTROL;
      first = write_frame(TOP, TIMEOUT, 16'h0123);
      second = write_frame(hop, address, 16'h0001);
      ring_cycles(4);
      rst_n = 1'b0;
      ring_cycles(6);
      monitor_on = 1'b0;
      fork
        drive_frame({second[31:0], first[31:0]}, 16, 4);
        begin
          @(posedge host_clk);
          repeat (release_cycle)
            @(posedge host_clk);
          #20.0;
          rst_n = 1'b1;
        end
      join
      ring_cycles(4);
      monitor_on = 1'b1;
      ring_cycles(12);
      if (received.size() != 0)
        fail($sformatf("reset released %0d cycles into a strobe: %0d frames forwarded", release_cycle, received.size()));
      after_chip_reset();
      check_ring_registers($sformatf("reset released %0d cycles into a strobe", release_cycle), 0);
    end

    // Frames cut after each nibble.
    for (int length = 1; length < 8; length++) begin
      for (int target = 0; target < 3; target++) begin
        hop = (target == 0) ? TOP : (target == 1) ? 2 : NEXT_CHIP;
        address = (hop == TOP) ? TIMEOUT : (hop == NEXT_CHIP) ? 4 : CONTROL;
        drive_frame(write_frame(hop, address, 16'h0001), length, 2);
        ring_cycles(12);
        if (received.size() != 1 || received[0].length != length)
          fail($sformatf("frame cut after %0d nibbles: %0d frames came back", length, received.size()));
        received.delete();
      end
    end
    check_ring_registers("frames cut short", 0);

    // Bad check, longer frames and unknown commands.
    for (int target = 0; target < 3; target++) begin
      hop = (target == 0) ? TOP : (target == 1) ? 4 : NEXT_CHIP;
      address = (hop == TOP) ? TIMEOUT : (hop == NEXT_CHIP) ? 5 : CONTROL;
      nibbles = write_frame(hop, address, 16'h0001);
      nibbles[31:28] = nibbles[31:28] ^ 4'h6;
      drive_frame(nibbles, 8, 2);
      nibbles = write_frame(hop, address, 16'h0001);
      drive_frame(nibbles, 9, 2);
      drive_frame({nibbles[31:0], nibbles[31:0]}, 16, 2);
      drive_frame(nibbles, 40, 2);
      ring_cycles(12);
      if (received.size() != 4)
        fail($sformatf("bad or long frames to hop %0d: %0d frames came back for 4", hop, received.size()));
      while (received.size() > 0) begin
        frame = received.pop_front();
        if (frame.length == 8 && frame.nibbles[31:28] == check_nibble(frame.nibbles))
          fail($sformatf("a frame with a bad check to hop %0d came back with a good one", hop));
      end
    end
    for (int command = 0; command < 16; command++) begin
      if (command == COMMAND_WRITE || command == COMMAND_READ)
        continue;
      for (int target = 0; target < 2; target++) begin
        hop = (target == 0) ? TOP : NEXT_CHIP;
        nibbles = frame_of('{hop: 4'(hop), command: 4'(command), address: 4'(TIMEOUT), data: 16'h0001, gap: 8'd2});
        drive_frame(nibbles, 8, 2);
        ring_cycles(12);
        nibbles[3:0] = 4'(hop - NODES);
        nibbles[31:28] = check_nibble(nibbles);
        if (received.size() != 1 || received[0].length != 8 || received[0].nibbles[31:0] != nibbles[31:0])
          fail($sformatf("a frame of command %0h to hop %0d came back as %0d frames, the first %h", command, hop,
                         received.size(), (received.size() > 0) ? received[0].nibbles[31:0] : 32'h0));
        received.delete();
      end
    end
    check_ring_registers("bad check, long frames and unknown commands", 0);

    // Ordinary frames still work, here and in the next chip.
    write_register(TOP, TIMEOUT, 16'h0400);
    write_register(NEXT_CHIP, 7, 16'hA5A5);
    read_register(TOP, TIMEOUT, first[15:0]);
    expect_equal("TIMEOUT written after the disturbances", first[15:0], 16'h0400);
    read_register(NEXT_CHIP, 7, first[15:0]);
    expect_equal("next chip register written after the disturbances", first[15:0], 16'hA5A5);
    expect_equal("next chip writes", next_chip.writes, 1);
  endtask

  // RESETS
  task automatic release_and_access(string what);
    // The frame's first nibble and the trigger rise in the first ring and core
    // cycles after the release.
    @(posedge host_clk);
    #5.0;
    rst_n = 1'b1;
    received.delete();
    monitor_on = 1'b1;
    fork
      drive_frame(frame_of('{hop: 4'(TOP), command: COMMAND_READ, address: 4'(ID), data: 16'h0000, gap: 8'd2}), 8, 2, 1'b1);
      begin
        @(posedge core_clk);
        #1.0;
        fire_trigger();
      end
    join
    ring_cycles(14);
    if (received.size() > 1 || received.size() == 1 &&
        (received[0].length != 8 || received[0].nibbles[31:0] != frame_of('{hop: 4'(TOP - NODES), command: 4'hA,
                                                                             address: 4'(ID), data: TOP_ID, gap: 8'd2})))
      fail($sformatf("%s: the frame in the first ring cycle came back as %0d frames, the first %h",
                     what, received.size(), received.size() > 0 ? received[0].nibbles[31:0] : 32'h0));
    else
      $display("NOTE %s: the frame in the first ring cycle was %s", what, received.size() == 1 ? "served" : "dropped");
    after_chip_reset();
    check_either({what, ", trigger in the first core cycle"});
  endtask

  task automatic test_resets();
    logic [15:0] data;

    // Minimum chip reset from the simulator's random start.
    pulse_reset(160.0);
    $asserton;
    after_chip_reset();
    check_reset_values();
    load_replica();
    run_pulse(4'hF, "after the minimum chip reset");

    // Chip reset alone in mid-capture and in mid-frame, then an access at once.
    for (int point = 0; point < 2; point++) begin
      fire_trigger();
      ring_cycles(20 + point * 90);
      fork
        begin
          queue_read(TOP, ID);
          queue_read(1, ID);
          foreach (batch[index])
            drive_frame(frame_of(batch[index]), 8, 2);
          batch.delete();
        end
        begin
          ring_cycles(3 + point);
          #13.0;
          monitor_on = 1'b0;
          rst_n = 1'b0;
          #160.0;
        end
      join
      release_and_access($sformatf("chip reset %0d", point));
      run_pulse(4'hF, $sformatf("pulse after chip reset %0d", point));
    end

    // Chip reset at each point of a ring write that crosses into the core.
    for (int point = 0; point < 4; point++) begin
      drive_frame(write_frame(TOP, TIMEOUT, 16'd900), 8, 2);
      #(point * 9.0);
      monitor_on = 1'b0;
      rst_n = 1'b0;
      #160.0;
      rst_n = 1'b1;
      after_chip_reset();
      read_register(TOP, TIMEOUT, data);
      expect_equal($sformatf("TIMEOUT after a chip reset %0d ns behind its write", point * 9), data, TIMEOUT_RESET);
    end
    run_pulse(4'hF, "pulse after the resets behind writes");

    // Core soft reset alone in mid-pulse, then a trigger in the cycles after it ends.
    for (int point = 0; point < 4; point++) begin
      fire_trigger();
      ring_cycles(30);
      write_register(TOP, CONTROL, 16'h00F1);
      drive_frame(write_frame(TOP, CONTROL, 16'h00F0), 8, 2);
      core_cycles(point * point * 6);
      fire_trigger();
      ring_cycles(14);
      received.delete();
      after_core_reset_either($sformatf("core reset %0d", point));
    end

    // Lane soft reset alone in mid-pulse, then a trigger at once.
    fire_trigger();
    ring_cycles(30);
    write_register(3, CONTROL, 16'h0001);
    drive_frame(write_frame(3, CONTROL, 16'h0000), 8, 2);
    fire_trigger();
    ring_cycles(14);
    received.delete();
    expected_aborts++;
    check_either("lane 2 reset, trigger at once");
    run_pulse(4'hF, "pulse after the lane reset");

    // Soft resets together, then the chip reset over them.
    for (int index = 0; index < 4; index++)
      queue_write(index + 1, CONTROL, 16'h0001);
    queue_write(TOP, CONTROL, 16'h00F1);
    run_batch();
    monitor_on = 1'b0;
    pulse_reset(160.0);
    after_chip_reset();
    check_reset_values();
    run_pulse(4'hF, "pulse after the chip reset over soft resets");
  endtask

  // The trigger after a core reset may be accepted, ignored or unseen.
  task automatic do_after_core_reset_either(string what);
    wait_idle();
    forget_values();
    queue_read(TOP, EVENT_COUNT);
    run_batch();
    if (value[TOP][EVENT_COUNT][15:8] != 8'(expected_aborts))
      fail($sformatf("%s: abort count moved from %0d to %0d", what, expected_aborts, value[TOP][EVENT_COUNT][15:8]));
    do_check_either({what, ", trigger at once"});
  endtask

  // FULL SCALE AND SILENCE
  // Lanes clipped at full scale against constant replica words drive the
  // dechirp into sat16, the real part with (-32768, -32768) and the imaginary
  // part with (-32768, 32767) against a sample of (-512, -512), and make stage 0
  // shift by two. A zero replica gives spectra of zeros, so the peak and the
  // beam are interpolated on a flat top. Banks 5 to 7 read 0.
  task automatic load_constant_replica(logic [31:0] word);
    replica = '{default: word};
    queue_write(TOP, REP_ADDR, 16'h0000);
    queue_write(TOP, REP_DATA_HI, word[31:16]);
    for (int n = 0; n < 256; n++)
      queue_write(TOP, REP_DATA_LO, word[15:0]);
    run_batch_lanes_stopped();
  endtask

  // TIMEOUT BOUNDARY
  // Two triggers at one phase of the core and lane clocks decide their 256th
  // pop in the same cycle p(255), which the bench works out from its edges
  // before each trigger. TIMEOUT at p(255) aborts in the cycle of that pop,
  // and since that pop counts, every lane is named late. One more completes.
  localparam real BOUNDARY_LEAD_NS = 2000.0;   // for the TIMEOUT write to reach the core

  task automatic timeout_boundary();
    int repeat_cycles;
    int base_edge;
    int trigger_edge;
    real trigger_at;
    int last_pop;
    int first_last_pop;
    string what;

    // core and lane edges line up again after repeat_cycles
    repeat_cycles = 0;
    for (int cycles = 1; cycles <= 4096 && repeat_cycles == 0; cycles++) begin
      repeat_cycles = cycles;
      for (int lane = 0; lane < 4; lane++)
        if (picoseconds(cycles * period_ns) % picoseconds(2.0 * lane_half_ns[lane]) != 0)
          repeat_cycles = 0;
    end
    if (repeat_cycles == 0) begin
      fail("TIMEOUT boundary: the core and lane clocks never line up again");
      return;
    end

    base_edge = core_edges;
    first_last_pop = 0;
    for (int extra = 0; extra < 2; extra++) begin
      what = $sformatf("TIMEOUT at the 256th pop decision plus %0d", extra);
      trigger_edge = base_edge;
      while (edge_time(trigger_edge) < $realtime + BOUNDARY_LEAD_NS)
        trigger_edge += repeat_cycles;
      trigger_at = edge_time(trigger_edge) + 1.0;
      last_pop = coming_last_pop(4'hF, trigger_at);
      if (last_pop < 0) begin
        fail($sformatf("%s: no first sample found ahead of the trigger", what));
        return;
      end
      if (extra == 0)
        first_last_pop = last_pop;
      expect_equal({what, ": predicted 256th pop decision"}, last_pop, first_last_pop);

      write_register(TOP, TIMEOUT, 16'(last_pop + extra));
      if ($realtime >= trigger_at) begin
        fail($sformatf("%s: the TIMEOUT write ended after the planned trigger", what));
        return;
      end
      #(trigger_at - $realtime);
      fire_trigger();
      expect_busy(what);
      wait_idle();

      if (timed_out(last_pop, last_pop + extra)) begin
        check_abort(4'hF, 4'hF, 4'hF, 1'b1, what);
      end else begin
        check_completed(4'hF, what);
        expect_equal({what, ": PULSE_CYCLES"}, value[TOP][PULSE_CYCLES], pulse_cycle_count(last_pop, BUTTERFLY_UNITS));
      end
      $display("NOTE %s: TIMEOUT %0d", what, last_pop + extra);
    end
    write_register(TOP, TIMEOUT, 16'(TIMEOUT_RESET));
  endtask

  task automatic test_extremes();
    pulse_reset(200.0);
    after_chip_reset();
    check_identity();

    lane_amplitude = '{2000.0, 2000.0, 2000.0, 2000.0};
    load_constant_replica(32'h8000_8000);
    run_pulse(4'hF, "full scale, replica 8000 8000");
    if (clipped_parts != 2'b01 || first_shift[0] != 2)
      fail($sformatf("full scale, replica 8000 8000: clipped parts %b and first shift %0d, so the case went untested",
                     clipped_parts, first_shift[0]));
    load_constant_replica(32'h8000_7FFF);
    run_pulse(4'hF, "full scale, replica 8000 7fff");
    if (clipped_parts != 2'b10)
      fail($sformatf("full scale, replica 8000 7fff: clipped parts %b, so the case went untested", clipped_parts));

    // A small constant replica leaves the chirps in place, so the spectra are
    // low and broad, and the peaks are interpolated over small curvatures.
    lane_amplitude = '{150.0, 150.0, 150.0, 150.0};
    load_constant_replica(32'h0100_0100);
    run_pulse(4'hF, "small replica 0100 0100");
    timeout_boundary();

    // Lanes at twice their rate. At 50 MHz the sequencer pops at most once in
    // three core cycles, and the partition's port allows a pop in every cycle.
    lane_half_ns = '{5.0, 5.0, 5.0, 5.0};
    run_pulse(4'hF, "lanes at twice their rate");
    lane_half_ns = '{10.0, 10.0, 10.0, 10.0};

    load_constant_replica(32'h0000_0000);
    run_pulse(4'hF, "zero replica");
    check_memory(0, 0, 4, "transpose");
    check_memory(4, 252, 4, "replica");
    for (int bank = 5; bank < 8; bank++)
      check_memory(bank, bank * 36, 2, "empty");
  endtask

  // SCAN CAPTURE
  // With test_mode at 1 every domain runs on core_clk, and the soft resets and
  // the flush are forced inactive. The lane and ring pads are held still, so a
  // domain left on its pad clock stops: the ring does not answer, or a FIFO
  // never opens and its partition reports reset. A lane at the core rate
  // overruns its FIFO, so no pulse is followed to its results.
  task automatic test_scan_capture();
    logic [15:0] events;
    pulse_reset(200.0);
    after_chip_reset();
    check_identity();

    // Lane clears held pending by stopped lane clocks
    lane_running = 4'h0;
    ring_cycles(2);
    for (int lane = 0; lane < 4; lane++)
      queue_write(lane + 1, CONTROL, 16'h0001);
    for (int lane = 0; lane < 4; lane++)
      queue_write(lane + 1, CONTROL, 16'h0000);
    for (int lane = 0; lane < 4; lane++)
      queue_read(lane + 1, STATUS);
    run_batch();
    for (int lane = 0; lane < 4; lane++)
      if (!batch_data[lane + 8][0])
        fail($sformatf("lane %0d stopped with its soft reset written: partition STATUS is %h, in_reset expected",
                       lane, batch_data[lane + 8]));

    // Test mode entered, where no lane may take its clear
    period_ns = 40.0;
    lane_half_ns = '{20.0, 20.0, 20.0, 20.0};
    test_mode = 1'b1;
    core_cycles(20);
    forget_values();
    for (int lane = 0; lane < 4; lane++)
      queue_read(lane + 1, STATUS);
    run_batch();
    for (int lane = 0; lane < 4; lane++)
      if (!value[lane + 1][STATUS][0])
        fail($sformatf("test mode entered with a lane clear pending: partition %0d STATUS is %h, in_reset expected",
                       lane, value[lane + 1][STATUS]));

    // Chip reset in test mode
    monitor_on = 1'b0;
    pulse_reset(200.0);
    after_chip_reset();
    check_identity();
    forget_values();
    for (int lane = 0; lane < 4; lane++)
      queue_read(lane + 1, STATUS);
    run_batch();
    for (int lane = 0; lane < 4; lane++)
      expect_equal($sformatf("test mode: partition %0d STATUS", lane), value[lane + 1][STATUS], 16'h0000);

    // Soft resets written, then a trigger
    for (int lane = 0; lane < 4; lane++)
      queue_write(lane + 1, CONTROL, 16'h0001);
    queue_write(TOP, CONTROL, 16'h00F1);
    run_batch();
    ring_cycles(4);
    forget_values();
    queue_read(TOP, CONTROL);
    for (int lane = 0; lane < 4; lane++)
      queue_read(lane + 1, STATUS);
    run_batch();
    expect_equal("test mode: top CONTROL", value[TOP][CONTROL], 16'h00F1);
    for (int lane = 0; lane < 4; lane++)
      expect_equal($sformatf("test mode: partition %0d STATUS with its lane reset written", lane),
                   value[lane + 1][STATUS], 16'h0000);

    fire_trigger(80.0);
    expect_busy("test mode, core reset written");
    read_register(TOP, EVENT_COUNT, events);
    expect_equal("test mode: EVENT_COUNT after the trigger", events, 16'h0000);
  endtask

  // CLOCK DOMAINS
  // A domain whose clock stops before the chip reset ends stays in reset
  // while the others run. The four partitions share one reset and their
  // lanes run in phase, so a trigger in any cycle after the release takes all
  // four lanes or none, never some of them.
  localparam int RELEASE_PHASES = 5;
  localparam int RELEASE_FIRST = 10;
  localparam int RELEASE_LAST = 18;
  localparam int RING_RESUME = 1430;   // from the trigger: after the transform, 250 cycles before the results
  localparam int ABORT_FIRST = 144;
  localparam int ABORT_LAST = 156;

  task automatic expect_lanes_together(string what);
    logic [15:0] status;
    read_register(TOP, STATUS, status);
    if (status[11:8] != 4'h0 && status[11:8] != 4'hF)
      fail($sformatf("%s: STATUS %h, the trigger took lanes %b", what, status, status[11:8]));
  endtask

  task automatic test_domains();
    logic [15:0] status;
    logic [15:0] events;
    int pulse_cycles;
    int exponent;
    realtime start;

    start_chip();

    // Minimum chip reset, then a trigger in each core cycle after the release.
    // In the second sweep the core clock stops through the reset and starts
    // after the lanes have left theirs, so the core side opens the FIFOs.
    for (int core_late = 0; core_late < 2; core_late++) begin
      for (int phase = 0; phase < RELEASE_PHASES; phase++) begin
        for (int delay = RELEASE_FIRST; delay <= RELEASE_LAST; delay++) begin
          monitor_on = 1'b0;
          core_running = !core_late;
          rst_n = 1'b0;
          #160.0;
          @(posedge adc_clk[0]);
          #(1.0 + 4.0 * phase);
          if (core_late) begin
            rst_n = 1'b1;
            repeat (3)
              @(posedge adc_clk[0]);
            #(1.0 + 4.0 * phase);
            core_running = 1'b1;
          end else begin
            rst_n = 1'b1;
          end
          core_cycles(delay);
          #1.0;
          fire_trigger();
          core_cycles(30);
          after_chip_reset();
          expect_lanes_together($sformatf("trigger %0d core cycles after the release, lane phase %0d, core %s", delay, phase,
                                          core_late ? "late" : "with the others"));
        end
      end
    end

    // Lane 1 stopped through the chip reset
    lane_running[1] = 1'b0;
    ring_cycles(2);
    monitor_on = 1'b0;
    pulse_reset(160.0);
    after_chip_reset();
    ring_cycles(4);
    forget_values();
    for (int lane = 0; lane < 4; lane++)
      queue_read(lane + 1, STATUS);
    run_batch();
    for (int lane = 0; lane < 4; lane++)
      expect_equal($sformatf("lane 1 held in reset: partition %0d STATUS.in_reset", lane), value[lane + 1][STATUS][0],
                   lane == 1);
    fire_trigger();
    expect_busy("lane 1 held in reset");
    lane_running[1] = 1'b1;
    ring_cycles(4);
    read_register(2, STATUS, status);
    expect_equal("lane 1 clock back: partition 1 STATUS.in_reset", status[0], 0);
    wait_idle();
    check_completed(4'b1101, "lane 1 held in reset");
    run_pulse(4'hF, "lane 1 back after its reset");

    // Ring clock stopped through the chip reset. The core takes a trigger,
    // and a frame whose strobe is already high when the clock returns has no
    // head at the top node, which leaves reset with its strobe history at 1.
    ring_running = 1'b0;
    #80.0;
    monitor_on = 1'b0;
    pulse_reset(160.0);
    core_cycles(100);
    fire_trigger();
    core_cycles(100);
    received.delete();
    monitor_on = 1'b1;
    ring_running = 1'b1;
    drive_frame(frame_of('{hop: 4'(TOP), command: COMMAND_READ, address: 4'(STATUS), data: 16'h0000, gap: 8'd2}), 8, 2,
                1'b1);
    ring_cycles(12);
    expect_equal("ring held in reset: frames back for a frame without a head", received.size(), 0);
    after_chip_reset();
    read_register(TOP, STATUS, status);
    if (!status[0] || status[11:8] != 4'hF)
      fail($sformatf("ring held in reset: STATUS %h, expected busy with every lane", status));
    wait_idle();
    check_completed(4'hF, "ring held in reset");

    // Core clock stopped through the chip reset. The ring serves its own
    // registers, sees every partition in reset, and a memory read waits for
    // the core.
    core_running = 1'b0;
    #20.0;
    monitor_on = 1'b0;
    pulse_reset(160.0);
    after_chip_reset();
    check_identity();
    forget_values();
    queue_read(TOP, TIMEOUT);
    queue_write(TOP, MEM_ADDR, 16'h0411);
    queue_read(TOP, STATUS);
    for (int lane = 0; lane < 4; lane++)
      queue_read(lane + 1, STATUS);
    run_batch();
    expect_equal("core held in reset: TIMEOUT", value[TOP][TIMEOUT], TIMEOUT_RESET);
    expect_equal("core held in reset: STATUS.mem_busy", value[TOP][STATUS][3], 1);
    for (int lane = 0; lane < 4; lane++)
      expect_equal($sformatf("core held in reset: partition %0d STATUS.in_reset", lane), value[lane + 1][STATUS][0], 1);
    core_running = 1'b1;
    @(posedge core_clk);
    @(posedge core_clk);
    #1.0;
    fire_trigger();
    do
      read_register(TOP, STATUS, status);
    while (status[3]);
    forget_values();
    queue_read(TOP, MEM_DATA_HI);
    queue_read(TOP, MEM_DATA_LO);
    run_batch();
    expect_equal("core held in reset: MEM_DATA of replica word 17", {value[TOP][MEM_DATA_HI], value[TOP][MEM_DATA_LO]},
                 replica[17]);
    expect_lanes_together("trigger in the first core cycle after the core reset");
    check_either("trigger in the first core cycle after the core reset");
    run_pulse(4'hF, "core back after its reset");

    // Ring clock paused while one pulse completes and the next is transformed.
    // When the clock returns, each partition must hand over the finished pulse
    // whole, block exponent included. The second pulse carries noise alone, so
    // its exponent lies well below that of the first.
    pulse_cycles = value[TOP][PULSE_CYCLES];
    exponent = value[1][EXPONENT];
    ring_running = 1'b0;
    #80.0;
    fire_trigger();
    core_cycles(pulse_cycles + 100);
    expected_pulses++;
    for (int lane = 0; lane < 4; lane++)
      result_count[lane]++;
    lane_amplitude = '{0.0, 0.0, 0.0, 0.0};
    @(posedge core_clk);
    #1.0;
    fire_trigger();
    core_cycles(RING_RESUME);
    ring_running = 1'b1;
    forget_values();
    queue_read(1, STATUS);
    queue_read(1, EXPONENT);
    queue_read(1, STATUS);
    run_batch();
    if (batch_data[0][15:8] != 8'(result_count[0]) || batch_data[2][15:8] != 8'(result_count[0]))
      fail($sformatf("ring paused: result counts %0d and %0d around the exponent read, expected %0d throughout",
                     batch_data[0][15:8], batch_data[2][15:8], result_count[0]));
    if (batch_data[1] + 1 < exponent || batch_data[1] > exponent + 1)
      fail($sformatf("ring paused: EXPONENT %0d handed over for the finished pulse, the pulse before gave %0d",
                     batch_data[1], exponent));
    wait_idle();
    check_completed(4'hF, "noise after the ring pause");
    if (expected_channel[0].exponent + 3 > exponent)
      fail($sformatf("ring paused: exponents %0d and %0d lie too close, so the case went untested",
                     exponent, expected_channel[0].exponent));

    // Core soft reset with the chip idle
    lane_amplitude = '{150.0, 150.0, 150.0, 150.0};
    core_soft_reset();
    after_core_reset("core reset with the chip idle");
    check_no_results("core reset with the chip idle", 1'b1);
    expect_equal("core reset with the chip idle: top STATUS", value[TOP][STATUS], previous[TOP][STATUS]);

    // A second trigger in each core cycle around the end of an abort. A
    // TIMEOUT of 100 cycles ends every pulse in its capture, and the flush and
    // the wait after it keep the sequencer busy, so the second trigger is
    // ignored or starts a pulse with every lane.
    write_register(TOP, TIMEOUT, 16'd100);
    for (int delay = ABORT_FIRST; delay <= ABORT_LAST; delay++) begin
      @(posedge core_clk);
      #1.0;
      start = $realtime;
      fire_trigger();
      #(start + delay * period_ns - $realtime);
      fire_trigger();
      wait_idle();
      forget_values();
      queue_read(TOP, STATUS);
      queue_read(TOP, EVENT_COUNT);
      run_batch();
      status = value[TOP][STATUS];
      events = value[TOP][EVENT_COUNT];
      if (status[11:8] != 4'hF || !status[1] || events[15:8] == 8'(expected_aborts) ||
          events[15:8] - 8'(expected_aborts) + events[7:0] - 8'(expected_ignored) != 8'd2)
        fail($sformatf("second trigger %0d cycles after an aborted one: STATUS %h, EVENT_COUNT %h, before %0d and %0d",
                       delay, status, events, expected_aborts, expected_ignored));
      expected_aborts = events[15:8];
      expected_ignored = events[7:0];
    end
    write_register(TOP, TIMEOUT, 16'(TIMEOUT_RESET));
    run_pulse(4'hF, "after the aborts");
  endtask

  // RING CLOCK RESTARTED AT A RESULT
  // A result toggle still waiting when a stopped ring clock starts again is
  // taken at the third ring edge after the restart, and that edge is placed in
  // each core cycle around the next pulse's result. The ring must return the
  // older pulse's ANGLE if the edge comes before the newer result is held, and
  // the newer one's after. The older pulse ends with the ring clock stopped
  // only after its partitions have handed over their results, because a
  // partition whose toggle changes twice while the ring clock is stopped
  // misses both.
  localparam int RESTART_FIRST = -2;   // core cycles from the edge two before the result is held
  localparam int RESTART_LAST = 3;
  localparam int STOP_MARGIN = 30;     // core cycles between the ring clock stop and the older result

  task automatic test_ring_restart();
    int pulse_cycles;
    int older_around [4];
    real older_time;
    int first [4];
    int cycle_zero;
    int expected_capture;
    int expected_pulse;
    int last_pop;
    int held_edge;
    int older_angle;
    int newer_angle;
    real copy_time;
    logic [15:0] angle;

    start_chip();
    run_pulse(4'hF, "before the ring restarts");
    pulse_cycles = value[TOP][PULSE_CYCLES];

    for (int offset = RESTART_FIRST; offset <= RESTART_LAST; offset++) begin
      // Older pulse, whose result waits for the ring
      lane_phase = '{0.0, 0.9, 1.8, 2.7};
      @(posedge core_clk);
      #1.0;
      fire_trigger();
      older_around = trigger_sample;
      older_time = trigger_time;
      core_cycles(pulse_cycles - STOP_MARGIN);
      ring_running = 1'b0;
      core_cycles(2 * STOP_MARGIN);

      // Newer pulse, with the beam turned the other way
      lane_phase = '{2.7, 1.8, 0.9, 0.0};
      fire_trigger();
      core_cycles(1000);

      cycle_zero = start_edge(older_time);
      for (int lane = 0; lane < 4; lane++)
        first[lane] = predicted_first(lane, cycle_zero, older_around[lane]);
      predict(4'hF, first);
      older_angle = expected_spatial.angle;
      cycle_zero = start_edge(trigger_time);
      for (int lane = 0; lane < 4; lane++)
        first[lane] = predicted_first(lane, cycle_zero, trigger_sample[lane]);
      predict(4'hF, first);
      newer_angle = expected_spatial.angle;
      if (older_angle == newer_angle)
        fail($sformatf("ring restart %0d: both pulses give ANGLE %0d, so the case went untested", offset, older_angle));

      // Restart so that the third ring edge falls half way through the cycle
      pulse_timing(4'hF, first, cycle_zero, expected_capture, expected_pulse, last_pop);
      held_edge = cycle_zero + expected_pulse + 1;
      copy_time = edge_time(held_edge - 2 + offset) + period_ns / 2.0;
      ring_resume_ns = copy_time - 80.0;
      read_register(TOP, ANGLE, angle);
      expect_equal($sformatf("ANGLE taken %0d core cycles from the edge two before the result is held", offset), angle,
                   (copy_time < edge_time(held_edge)) ? older_angle : newer_angle);

      expected_pulses++;
      for (int lane = 0; lane < 4; lane++)
        result_count[lane]++;
      wait_idle();
      check_completed(4'hF, $sformatf("ring restart %0d", offset));
    end
  endtask

  // CONTROL OUTPUTS AFTER RESET
  // From the release of the reset on, ring_out, ring_frame_out and scan_out are
  // checked at every edge of the core clock.
  logic watch_outputs = 1'b0;

  always @(negedge core_clk)
    if (watch_outputs && $isunknown({ring_out, ring_frame_out, scan_out}))
      fail($sformatf("chip outputs unknown after reset: ring_out %b ring_frame_out %b scan_out %b",
                     ring_out, ring_frame_out, scan_out));

  task automatic test_outputs();
    pulse_reset(160.0);
    watch_outputs = 1'b1;
    after_chip_reset();
    check_identity();
    fire_trigger();
    ring_cycles(40);
    check_identity();
  endtask

  // MAIN
  initial begin
    int watchdog_us;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    watchdog_us = 4000;
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    configure_test();
    valid = '{default: '0};
    value = '{default: '{default: '0}};
    previous = '{default: '{default: '0}};
    settings_ready = 1'b1;
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: %s still running after %0d us", test_name, watchdog_us));
        finish_bench();
      end
    join_none
    #100.0;
    next_rst_n = 1'b1;
    test_number = number_of_test(test_name);
    if (test_number < 0) begin
      fail({"unknown test ", test_name});
      finish_bench();
    end
  end

endmodule
