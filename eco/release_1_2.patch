diff --git a/model/garfish_model_pkg.sv b/model/garfish_model_pkg.sv
index e4d00bb..d1678d0 100644
--- a/model/garfish_model_pkg.sv
+++ b/model/garfish_model_pkg.sv
@@ -388,4 +388,53 @@ package garfish_model_pkg;
     return last_pop >= timeout;
   endfunction
 
+  // RESULT HANDSHAKE
+  // Each level passes its results to the ring on a request and an
+  // acknowledge. A completion finds the last result acknowledged and is held,
+  // or finds it open and is dropped and counted. The count stops at
+  // MISSED_LIMIT, and only the chip reset clears it. Pulses are named by the
+  // bench's own numbers, and -1 stands for the registers' reset values.
+  localparam int MISSED_LIMIT = 15;
+
+  typedef struct packed {
+    logic open;       // a result is held and not yet acknowledged
+    int   held;
+    int   taken;      // pulse in the ring registers
+    int   count;      // results taken since the chip reset
+    int   missed;     // as STATUS shows it
+    int   dropped;    // as missed, without the limit
+  } handshake_t;
+
+  function automatic handshake_t handshake_reset();
+    handshake_t level;
+    level.open = 1'b0;
+    level.held = -1;
+    level.taken = -1;
+    level.count = 0;
+    level.missed = 0;
+    level.dropped = 0;
+    return level;
+  endfunction
+
+  function automatic handshake_t handshake_complete(handshake_t level, int pulse);
+    if (level.open) begin
+      level.dropped++;
+      if (level.missed < MISSED_LIMIT)
+        level.missed++;
+    end else begin
+      level.open = 1'b1;
+      level.held = pulse;
+    end
+    return level;
+  endfunction
+
+  function automatic handshake_t handshake_take(handshake_t level);
+    if (level.open) begin
+      level.open = 1'b0;
+      level.taken = level.held;
+      level.count++;
+    end
+    return level;
+  endfunction
+
 endpackage
diff --git a/rtl/chan_regs.sv b/rtl/chan_regs.sv
index 27a32c8..33fb2ec 100644
--- a/rtl/chan_regs.sv
+++ b/rtl/chan_regs.sv
@@ -40,8 +40,9 @@ module chan_regs (
   localparam logic [3:0] ADDR_FIRST_Q      = 4'hA;
 
   // RESULTS HELD IN THE CORE
-  // The core copy stays unchanged until the next result, which comes
-  // thousands of core cycles later, long after the ring has taken it.
+  // A result is taken only once the ring has acknowledged the last one, so
+  // the held copy never changes while the ring side may be copying it. A
+  // result that finds the last one unacknowledged is dropped and counted.
   logic [7:0]  held_peak_bin;
   logic [15:0] held_delay;
   logic [15:0] held_phase;
@@ -51,6 +52,12 @@ module chan_regs (
   logic [9:0]  held_first_i;
   logic [9:0]  held_first_q;
   logic        result_toggle;
+  logic        result_acknowledge;
+  logic        result_idle;
+  logic        result_load;
+
+  assign result_idle = result_acknowledge == result_toggle;
+  assign result_load = result_valid & result_idle;
 
   always_ff @(posedge core_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
@@ -63,7 +70,7 @@ module chan_regs (
       held_first_i <= '0;
       held_first_q <= '0;
       result_toggle <= 1'b0;
-    end else if (result_valid) begin
+    end else if (result_load) begin
       held_peak_bin <= peak_bin;
       held_delay <= delay;
       held_phase <= phase;
@@ -76,6 +83,26 @@ module chan_regs (
     end
   end
 
+  // MISSED RESULTS
+  // The count is kept in Gray code, so that the ring side can take it on a
+  // two-flop synchroniser a bit. It changes at most once a pulse and stops
+  // at 15.
+  logic [3:0] missed_gray;
+  logic [3:0] missed_binary;
+  logic [3:0] missed_next;
+
+  assign missed_binary = {missed_gray[3], missed_gray[3] ^ missed_gray[2],
+                          missed_gray[3] ^ missed_gray[2] ^ missed_gray[1], ^missed_gray};
+  assign missed_next = missed_binary + 4'd1;
+
+  always_ff @(posedge core_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      missed_gray <= '0;
+    end else if (result_valid && !result_idle && missed_binary != 4'd15) begin
+      missed_gray <= missed_next ^ {1'b0, missed_next[3:1]};
+    end
+  end
+
   // RESULT CROSSING
   logic toggle_synced;
   logic toggle_previous;
@@ -93,6 +120,33 @@ module chan_regs (
 
   assign result_arrived = toggle_synced ^ toggle_previous;
 
+  // The ring side's copy of the toggle is its acknowledge.
+  sync_2ff #(
+    .WIDTH      (1),
+    .RESET_VALUE(1'b0)
+  ) u_acknowledge_sync (
+    .clk  (core_clk),
+    .rst_n(core_rst_n),
+    .d    (toggle_previous),
+    .q    (result_acknowledge)
+  );
+
+  logic [3:0] missed_gray_ring;
+  logic [3:0] missed_count;
+
+  sync_2ff #(
+    .WIDTH      (4),
+    .RESET_VALUE('0)
+  ) u_missed_sync (
+    .clk  (ring_clk),
+    .rst_n(ring_rst_n),
+    .d    (missed_gray),
+    .q    (missed_gray_ring)
+  );
+
+  assign missed_count = {missed_gray_ring[3], missed_gray_ring[3] ^ missed_gray_ring[2],
+                         missed_gray_ring[3] ^ missed_gray_ring[2] ^ missed_gray_ring[1], ^missed_gray_ring};
+
   // RING REGISTERS
   logic [7:0]  peak_bin_reg;
   logic [15:0] delay_reg;
@@ -160,7 +214,7 @@ module chan_regs (
     case (reg_raddr)
       ADDR_ID:           reg_rdata = PARTITION_ID;
       ADDR_CONTROL:      reg_rdata = {15'd0, lane_reset};
-      ADDR_STATUS:       reg_rdata = {result_count, 4'd0, status_synced};
+      ADDR_STATUS:       reg_rdata = {result_count, missed_count, status_synced};
       ADDR_PEAK_BIN:     reg_rdata = {8'd0, peak_bin_reg};
       ADDR_DELAY:        reg_rdata = delay_reg;
       ADDR_PHASE:        reg_rdata = phase_reg;
diff --git a/rtl/top_regs.sv b/rtl/top_regs.sv
index ec3c01e..28b8af2 100644
--- a/rtl/top_regs.sv
+++ b/rtl/top_regs.sv
@@ -287,15 +287,24 @@ module top_regs
   end
 
   // CORE TO RING
-  // Results are held in the core from result_valid and taken on a toggle. The
-  // status fields and event counts go as a snapshot that is refreshed once
-  // the ring has acknowledged the last one. Busy is a level.
+  // Results are held in the core and taken on a toggle, which the ring side
+  // acknowledges. A result is held only once the last one is acknowledged,
+  // so the ring never copies a held word that is changing; a result that
+  // finds the last one unacknowledged is dropped and counted. The status
+  // fields and event counts go as a snapshot that is refreshed once the ring
+  // has acknowledged the last one. Busy is a level.
   logic [10:0] held_angle;
   logic [2:0]  held_beam;
   logic [7:0]  held_bin;
   logic [15:0] held_capture_cycles;
   logic [15:0] held_pulse_cycles;
   logic        result_toggle;
+  logic        result_acknowledge;
+  logic        result_idle;
+  logic        result_load;
+
+  assign result_idle = result_acknowledge == result_toggle;
+  assign result_load = result_valid & result_idle;
 
   always_ff @(posedge core_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
@@ -305,7 +314,7 @@ module top_regs
       held_capture_cycles <= '0;
       held_pulse_cycles <= '0;
       result_toggle <= 1'b0;
-    end else if (result_valid) begin
+    end else if (result_load) begin
       held_angle <= angle;
       held_beam <= beam;
       held_bin <= beam_bin;
@@ -315,6 +324,26 @@ module top_regs
     end
   end
 
+  // MISSED RESULTS
+  // The count is kept in Gray code, so that the ring side can take it on a
+  // two-flop synchroniser a bit. It changes at most once a pulse and stops
+  // at 15.
+  logic [3:0] missed_gray;
+  logic [3:0] missed_binary;
+  logic [3:0] missed_next;
+
+  assign missed_binary = {missed_gray[3], missed_gray[3] ^ missed_gray[2],
+                          missed_gray[3] ^ missed_gray[2] ^ missed_gray[1], ^missed_gray};
+  assign missed_next = missed_binary + 4'd1;
+
+  always_ff @(posedge core_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      missed_gray <= '0;
+    end else if (result_valid && !result_idle && missed_binary != 4'd15) begin
+      missed_gray <= missed_next ^ {1'b0, missed_next[3:1]};
+    end
+  end
+
   logic [EVENT_BITS-1:0] event_live;
   logic [EVENT_BITS-1:0] event_snapshot;
   logic                  event_request;
@@ -376,6 +405,29 @@ module top_regs
   assign core_toggle_change = core_toggle_ring ^ core_toggle_seen;
   assign memory_done = core_toggle_change[2];
 
+  // The ring side's copy of the result toggle is its acknowledge.
+  sync_2ff u_acknowledge_sync (
+    .clk  (core_clk),
+    .rst_n(core_rst_n),
+    .d    (core_toggle_seen[0]),
+    .q    (result_acknowledge)
+  );
+
+  logic [3:0] missed_gray_ring;
+  logic [3:0] missed_count;
+
+  sync_2ff #(
+    .WIDTH(4)
+  ) u_missed_sync (
+    .clk  (ring_clk),
+    .rst_n(ring_rst_n),
+    .d    (missed_gray),
+    .q    (missed_gray_ring)
+  );
+
+  assign missed_count = {missed_gray_ring[3], missed_gray_ring[3] ^ missed_gray_ring[2],
+                         missed_gray_ring[3] ^ missed_gray_ring[2] ^ missed_gray_ring[1], ^missed_gray_ring};
+
   logic [15:0]           pulse_count;
   logic [10:0]           result_angle;
   logic [2:0]            result_beam;
@@ -430,7 +482,7 @@ module top_regs
     case (reg_raddr)
       ADDR_ID:             reg_rdata = CHIP_ID;
       ADDR_CONTROL:        reg_rdata = {8'd0, control_lane_enable, 3'd0, control_core_reset};
-      ADDR_STATUS:         reg_rdata = {4'd0, status_included, status_late_lanes, memory_busy, status_dropped, status_aborted, busy_ring};
+      ADDR_STATUS:         reg_rdata = {missed_count, status_included, status_late_lanes, memory_busy, status_dropped, status_aborted, busy_ring};
       ADDR_TIMEOUT:        reg_rdata = timeout_value;
       ADDR_PULSE_COUNT:    reg_rdata = pulse_count;
       ADDR_EVENT_COUNT:    reg_rdata = {status_aborts, status_ignored};
diff --git a/tb/garfish_tb.sv b/tb/garfish_tb.sv
index e740904..18a82bf 100644
--- a/tb/garfish_tb.sv
+++ b/tb/garfish_tb.sv
@@ -182,6 +182,7 @@ module garfish_tb;
   int result_count [4] = '{default: 0};
   int transform_cycles_max = 0;
   int capture_cycles_max = 0;
+  handshake_t handshake [5];       // result handshake of each level, by hop
 
   // REPORTING
   task automatic fail(string message);
@@ -214,19 +215,30 @@ module garfish_tb;
   end
 
   // A stopped ring clock that is given a resume time starts again with a
-  // rising edge at that moment, off its own grid.
+  // rising edge at that moment, off its own grid. Otherwise it starts on its
+  // grid. A stopped clock waits without ticking, because every tick costs the
+  // simulator as much as an edge.
   real ring_resume_ns = -1.0;
 
   initial begin
+    longint stopped;
+    longint resume;
     wait (settings_ready);
     #7.0;
     forever begin
       #20.0;
       ring_clk = (test_mode || !ring_running) ? 1'b0 : ~ring_clk;
-      if (!ring_running && ring_resume_ns > $realtime) begin
-        #(ring_resume_ns - $realtime);
-        ring_resume_ns = -1.0;
-        ring_running = 1'b1;
+      if (!ring_running && !test_mode) begin
+        stopped = picoseconds($realtime);
+        wait (ring_running || ring_resume_ns > $realtime);
+        if (ring_resume_ns > $realtime) begin
+          #(ring_resume_ns - $realtime);
+          ring_resume_ns = -1.0;
+          ring_running = 1'b1;
+        end else begin
+          resume = stopped + (picoseconds($realtime) - stopped + 19999) / 20000 * 20000;
+          #((resume - picoseconds($realtime)) / 1000.0);
+        end
         ring_clk = 1'b1;
       end
     end
@@ -246,12 +258,25 @@ module garfish_tb;
     always @(posedge adc_clk[lane])
       lane_edge_time[lane][lane_index[lane] % HISTORY] = $realtime;
 
+    // A stopped lane clock waits without ticking and starts again on its own
+    // grid, as the ring clock does.
     initial begin
+      longint stopped;
+      longint half;
+      longint resume;
       wait (settings_ready);
       #(lane_start_ns[lane]);
       forever begin
         #(lane_half_ns[lane]);
         adc_clk[lane] = lane_running[lane] ? ~adc_clk[lane] : 1'b0;
+        if (!lane_running[lane]) begin
+          stopped = picoseconds($realtime);
+          wait (lane_running[lane]);
+          half = picoseconds(lane_half_ns[lane]);
+          resume = stopped + (picoseconds($realtime) - stopped + half - 1) / half * half;
+          #((resume - picoseconds($realtime)) / 1000.0);
+          adc_clk[lane] = 1'b1;
+        end
       end
     end
 
@@ -491,12 +516,18 @@ module garfish_tb;
     rst_n = 1'b1;
   endtask
 
-  task automatic after_chip_reset();
+  function automatic void reset_expectations();
     expected_pulses = 0;
     expected_ignored = 0;
     expected_aborts = 0;
     result_count = '{default: 0};
     previous = '{default: '{default: '0}};
+    for (int hop = TOP; hop <= 4; hop++)
+      handshake[hop] = handshake_reset();
+  endfunction
+
+  task automatic after_chip_reset();
+    reset_expectations();
     repeat (4)
       @(posedge host_clk);
     received.delete();
@@ -544,14 +575,23 @@ module garfish_tb;
     ring_cycles(2);
   endtask
 
+  // The core clock runs at a quarter of its rate while the replica is loaded,
+  // to save simulator time. The chip is idle, each word needs only a few
+  // core edges to cross, and the core stays faster than the ring. The
+  // constant replicas of the extremes run are loaded at the full rate.
   task automatic do_load_replica();
+    real period;
     make_replica();
     queue_write(TOP, REP_ADDR, 16'h0000);
     for (int n = 0; n < 256; n++) begin
       queue_write(TOP, REP_DATA_HI, replica[n][31:16]);
       queue_write(TOP, REP_DATA_LO, replica[n][15:0]);
     end
+    period = period_ns;
+    period_ns = 4.0 * period;
     run_batch_lanes_stopped();
+    period_ns = period;
+    ring_cycles(1);
   endtask
 
   task automatic start_chip();
@@ -723,6 +763,16 @@ module garfish_tb;
     previous = value;
   endfunction
 
+  // Missed counts in every STATUS read since the last forget_values.
+  task automatic expect_missed(string what);
+    if (valid[TOP][STATUS])
+      expect_equal({what, " top STATUS.missed"}, value[TOP][STATUS][15:12], handshake[TOP].missed);
+    for (int lane = 0; lane < 4; lane++)
+      if (valid[lane + 1][STATUS])
+        expect_equal($sformatf("%s partition %0d STATUS.missed", what, lane), value[lane + 1][STATUS][7:4],
+                     handshake[lane + 1].missed);
+  endtask
+
   // Compares the registers read so far with the model of the pulse whose trigger
   // saw the lanes at the given samples.
   logic       check_go = 1'b0;
@@ -964,6 +1014,7 @@ module garfish_tb;
       expect_equal({what, " PULSE_CYCLES"}, value[TOP][PULSE_CYCLES], expected_pulse);
     if (identified)
       $display("NOTE %s: cycle counts expected capture %0d pulse %0d", what, expected_capture, expected_pulse);
+    expect_missed(what);
     check_go = 1'b0;
     end
   end
@@ -1016,6 +1067,7 @@ module garfish_tb;
       end
     end
     run_batch();
+    expect_missed({what, ":"});
     for (int address = PULSE_COUNT; address <= PULSE_CYCLES; address++)
       if (address != EVENT_COUNT)
         expect_equal($sformatf("%s: top register %0h", what, address), value[TOP][address], previous[TOP][address]);
@@ -1141,7 +1193,7 @@ module garfish_tb;
   // arguments, so that each check is compiled once however often it is used.
   typedef enum int {
     NO_ACTION, PULSE, COMPLETED, ABORT, NO_RESULTS, IGNORED, EITHER, CORE_RESET_DONE, CORE_RESET_EITHER,
-    RESET_VALUES, IDENTITY, RING_REGISTERS, MEMORY, REPLICA
+    RESET_VALUES, IDENTITY, RING_REGISTERS, MEMORY, REPLICA, LEVELS, RECORD, ACCESS
   } action_t;
 
   action_t    action = NO_ACTION;
@@ -1230,6 +1282,26 @@ module garfish_tb;
     perform(REPLICA);
   endtask
 
+  task automatic check_levels(string what);
+    argument_what = what;
+    perform(LEVELS);
+  endtask
+
+  task automatic model_record(int pulse);
+    argument_number[0] = pulse;
+    perform(RECORD);
+  endtask
+
+  logic [15:0] access_data;
+
+  task automatic access_now(int hop, int address, logic served, string what, output logic [15:0] data);
+    argument_number = '{hop, address, 0};
+    argument_flag = served;
+    argument_what = what;
+    perform(ACCESS);
+    data = access_data;
+  endtask
+
   initial begin
     forever begin
       wait (action != NO_ACTION);
@@ -1248,6 +1320,9 @@ module garfish_tb;
         MEMORY:            do_check_memory(argument_number[0], argument_number[1], argument_number[2], argument_what,
                                            argument_flag);
         REPLICA:           do_load_replica();
+        LEVELS:            do_check_levels(argument_what);
+        RECORD:            do_model_record(argument_number[0]);
+        ACCESS:            do_access_now(argument_number[0], argument_number[1], argument_flag, argument_what);
         default:           ;
       endcase
       action = NO_ACTION;
@@ -2402,83 +2477,450 @@ module garfish_tb;
     run_pulse(4'hF, "after the aborts");
   endtask
 
-  // RING CLOCK RESTARTED AT A RESULT
-  // A result toggle still waiting when a stopped ring clock starts again is
-  // taken at the third ring edge after the restart, and that edge is placed in
-  // each core cycle around the next pulse's result. The ring must return the
-  // older pulse's ANGLE if the edge comes before the newer result is held, and
-  // the newer one's after. The older pulse ends with the ring clock stopped
-  // only after its partitions have handed over their results, because a
-  // partition whose toggle changes twice while the ring clock is stopped
-  // misses both.
-  localparam int RESTART_FIRST = -2;   // core cycles from the edge two before the result is held
+  // PULSE RECORDS
+  // The pulses of the ring_restart run are numbered as they are fired. Once
+  // a pulse's capture has ended, the registers that each level will show for
+  // it are worked out from the pin edges, and the handshake model of each
+  // level names the pulse that its ring registers hold.
+  localparam int RECORDS = 64;
+  localparam logic [4:0] ALL_LEVELS = 5'b11111;         // by hop, the top in bit 0
+  localparam logic [4:0] TOP_LEVEL = 5'b00001;
+  localparam logic [4:0] PARTITION_LEVELS = 5'b11110;
+
+  int          records = 0;
+  int          record_around [RECORDS][4];
+  real         record_time [RECORDS];
+  logic [3:0]  record_lanes [RECORDS];
+  logic        record_known [RECORDS];
+  int          record_held_edge [RECORDS];             // core edge that ends the top's result cycle
+  logic [15:0] record_registers [RECORDS][5][16];
+
+  // Numbers the pulse of the last trigger.
+  task automatic record_trigger(logic [3:0] included, output int pulse);
+    if (records == RECORDS) begin
+      fail("more pulses than the records hold");
+      finish_bench();
+    end
+    pulse = records;
+    records++;
+    record_around[pulse] = trigger_sample;
+    record_time[pulse] = trigger_time;
+    record_lanes[pulse] = included;
+    record_known[pulse] = 1'b0;
+  endtask
+
+  task automatic fire_recorded(logic [3:0] included, output int pulse);
+    @(posedge core_clk);
+    #1.0;
+    fire_trigger();
+    record_trigger(included, pulse);
+  endtask
+
+  task automatic do_model_record(int pulse);
+    int cycle_zero;
+    int first [4];
+    int capture;
+    int total;
+    int last_pop;
+    cycle_zero = start_edge(record_time[pulse]);
+    for (int lane = 0; lane < 4; lane++) begin
+      first[lane] = 0;
+      if (record_lanes[pulse][lane]) begin
+        first[lane] = predicted_first(lane, cycle_zero, record_around[pulse][lane]);
+        if (first[lane] < 0) begin
+          fail($sformatf("pulse %0d: no first sample found for lane %0d", pulse, lane));
+          first[lane] = 0;
+        end
+      end
+    end
+    predict(record_lanes[pulse], first);
+    pulse_timing(record_lanes[pulse], first, cycle_zero, capture, total, last_pop);
+    record_held_edge[pulse] = cycle_zero + total + 1;
+    record_registers[pulse] = '{default: '{default: 16'h0000}};
+    record_registers[pulse][TOP][ANGLE] = 16'(expected_spatial.angle);
+    record_registers[pulse][TOP][BEAM] = {8'(expected_spatial.beam_bin), 5'd0, 3'(expected_spatial.beam)};
+    record_registers[pulse][TOP][CAPTURE_CYCLES] = 16'(capture);
+    record_registers[pulse][TOP][PULSE_CYCLES] = 16'(total);
+    for (int lane = 0; lane < 4; lane++)
+      if (record_lanes[pulse][lane]) begin
+        record_registers[pulse][lane + 1][PEAK_BIN] = 16'(expected_channel[lane].peak_bin);
+        record_registers[pulse][lane + 1][DELAY] = 16'(expected_channel[lane].delay);
+        record_registers[pulse][lane + 1][PHASE] = 16'(expected_channel[lane].phase);
+        record_registers[pulse][lane + 1][PEAK_MAG] = 16'(expected_channel[lane].peak_mag);
+        record_registers[pulse][lane + 1][EXPONENT] = 16'(expected_channel[lane].exponent);
+        record_registers[pulse][lane + 1][XFORM_CYCLES] = 16'(transform_cycles(BUTTERFLY_UNITS));
+        record_registers[pulse][lane + 1][FIRST_I] = {6'd0, history_i[lane][first[lane] % HISTORY]};
+        record_registers[pulse][lane + 1][FIRST_Q] = {6'd0, history_q[lane][first[lane] % HISTORY]};
+      end
+    record_known[pulse] = 1'b1;
+  endtask
+
+  // A recorded pulse completes at the given levels, of the partitions only
+  // at those of its lanes.
+  task automatic complete_levels(int pulse, logic [4:0] levels);
+    if (!record_known[pulse])
+      model_record(pulse);
+    for (int hop = TOP; hop <= 4; hop++)
+      if (levels[hop] && (hop == TOP || record_lanes[pulse][hop - 1]))
+        handshake[hop] = handshake_complete(handshake[hop], pulse);
+  endtask
+
+  // The ring takes the held result of the given levels.
+  function automatic void take_levels(logic [4:0] levels);
+    for (int hop = TOP; hop <= 4; hop++)
+      if (levels[hop])
+        handshake[hop] = handshake_take(handshake[hop]);
+    expected_pulses = handshake[TOP].count;
+    for (int lane = 0; lane < 4; lane++)
+      result_count[lane] = handshake[lane + 1].count;
+  endfunction
+
+  function automatic string result_name(int hop, int address);
+    if (hop == TOP)
+      case (address)
+        ANGLE:          return "ANGLE";
+        BEAM:           return "BEAM";
+        CAPTURE_CYCLES: return "CAPTURE_CYCLES";
+        PULSE_CYCLES:   return "PULSE_CYCLES";
+        default:        ;
+      endcase
+    else
+      case (address)
+        PEAK_BIN:       return "PEAK_BIN";
+        DELAY:          return "DELAY";
+        PHASE:          return "PHASE";
+        PEAK_MAG:       return "PEAK_MAG";
+        EXPONENT:       return "EXPONENT";
+        XFORM_CYCLES:   return "XFORM_CYCLES";
+        FIRST_I:        return "FIRST_I";
+        FIRST_Q:        return "FIRST_Q";
+        default:        ;
+      endcase
+    return $sformatf("register %0h", address);
+  endfunction
+
+  // Every result register, result count and missed count of every level
+  // against the handshake model. PULSE_COUNT is read first, so that right
+  // after a restart it shows what the ring took in its first four cycles.
+  // The chip is idle, so the lane clocks stop during the reads.
+  task automatic do_check_levels(string what);
+    int pulse;
+    string name;
+    forget_values();
+    queue_read(TOP, PULSE_COUNT);
+    for (int address = STATUS; address <= PULSE_CYCLES; address++)
+      if (address != TIMEOUT && address != PULSE_COUNT)
+        queue_read(TOP, address);
+    for (int lane = 0; lane < 4; lane++)
+      for (int address = STATUS; address <= FIRST_Q; address++)
+        queue_read(lane + 1, address);
+    run_batch_lanes_stopped();
+
+    $display("NOTE %s: PULSE_COUNT %0d, missed %0d at the top, %0d %0d %0d %0d in the partitions", what,
+             value[TOP][PULSE_COUNT], value[TOP][STATUS][15:12], value[1][STATUS][7:4], value[2][STATUS][7:4],
+             value[3][STATUS][7:4], value[4][STATUS][7:4]);
+    expect_equal({what, ": PULSE_COUNT"}, value[TOP][PULSE_COUNT], 16'(handshake[TOP].count));
+    expect_equal({what, ": EVENT_COUNT"}, value[TOP][EVENT_COUNT], {8'(expected_aborts), 8'(expected_ignored)});
+    expect_missed({what, ":"});
+    for (int hop = TOP; hop <= 4; hop++) begin
+      pulse = handshake[hop].taken;
+      name = (hop == TOP) ? "top" : $sformatf("partition %0d", hop - 1);
+      if (hop != TOP)
+        expect_equal($sformatf("%s: %s result count", what, name), value[hop][STATUS][15:8], 8'(handshake[hop].count));
+      for (int address = (hop == TOP) ? ANGLE : PEAK_BIN; address <= ((hop == TOP) ? PULSE_CYCLES : FIRST_Q); address++)
+        if (!valid[hop][address])
+          fail($sformatf("%s: %s %s was not read", what, name, result_name(hop, address)));
+        else
+          expect_equal($sformatf("%s: %s %s of pulse %0d", what, name, result_name(hop, address), pulse),
+                       value[hop][address], (pulse < 0) ? 0 : record_registers[pulse][hop][address]);
+    end
+  endtask
+
+  // The kept pulse must differ from a dropped one in ANGLE and in every
+  // partition's PHASE, or the choice between them goes unchecked.
+  task automatic expect_distinct(int kept, int dropped, string what);
+    if (record_registers[kept][TOP][ANGLE] == record_registers[dropped][TOP][ANGLE])
+      fail($sformatf("%s: pulses %0d and %0d give ANGLE %0d, so the case went untested", what, kept, dropped,
+                     record_registers[kept][TOP][ANGLE]));
+    for (int lane = 0; lane < 4; lane++)
+      if (record_registers[kept][lane + 1][PHASE] == record_registers[dropped][lane + 1][PHASE])
+        fail($sformatf("%s: pulses %0d and %0d give lane %0d PHASE %0d, so the case went untested", what, kept,
+                       dropped, lane, record_registers[kept][lane + 1][PHASE]));
+  endtask
+
+  // A read driven at once, so that its head meets the next ring edge. It must
+  // come back served, or not at all.
+  task automatic do_access_now(int hop, int address, logic served, string what);
+    logic [63:0] expected;
+    expected = frame_of('{hop: 4'(hop - NODES), command: COMMAND_READ | 4'h8, address: 4'(address), data: 16'h0000,
+                          gap: 8'd2});
+    received.delete();
+    monitor_on = 1'b1;
+    drive_frame(frame_of('{hop: 4'(hop), command: COMMAND_READ, address: 4'(address), data: 16'h0000, gap: 8'd2}),
+                8, 2, 1'b1);
+    ring_cycles(14);
+    access_data = 16'h0000;
+    if (!served) begin
+      if (received.size() != 0)
+        fail($sformatf("%s: the frame came back as %0d frames, none expected", what, received.size()));
+    end else if (received.size() != 1 || received[0].length != 8 || received[0].nibbles[11:0] != expected[11:0] ||
+                 received[0].nibbles[31:28] != check_nibble(received[0].nibbles)) begin
+      fail($sformatf("%s: the frame came back as %0d frames, the first %h", what, received.size(),
+                     received.size() > 0 ? received[0].nibbles[31:0] : 32'h0));
+    end else begin
+      access_data = {received[0].nibbles[15:12], received[0].nibbles[19:16], received[0].nibbles[23:20],
+                     received[0].nibbles[27:24]};
+    end
+    received.delete();
+  endtask
+
+  // RING CLOCK STOPPED ACROSS RESULTS
+  // Each level keeps the first result that the ring has not acknowledged,
+  // and drops and counts the later ones. The pulses after the first turn the
+  // beam the other way, so that the kept pulse differs from every dropped
+  // one in ANGLE and in every partition's PHASE.
+  localparam int PULSE_MARGIN = 30;       // core cycles from a pulse's result to the next trigger
+  localparam int STOP_CYCLES = 1000;      // from a trigger into its transform, before any level completes
+  localparam int RESTART_FIRST = -3;      // core cycles from the edge two before the top holds the result
   localparam int RESTART_LAST = 3;
-  localparam int STOP_MARGIN = 30;     // core cycles between the ring clock stop and the older result
+  localparam int ACKNOWLEDGE_CYCLES = 3;  // core cycles of the acknowledge's return, at most
+  localparam int SATURATION_PULSES = 11;
+
+  task automatic turn_beam(logic reversed);
+    if (reversed)
+      lane_phase = '{2.7, 1.8, 0.9, 0.0};
+    else
+      lane_phase = '{0.0, 0.9, 1.8, 2.7};
+  endtask
+
+  // Pulses one after another with the ring clock stopped. Each completes
+  // before the next trigger.
+  task automatic pulses_while_stopped(int count, int pulse_cycles, output int first);
+    int pulse;
+    ring_running = 1'b0;
+    for (int index = 0; index < count; index++) begin
+      turn_beam(index > 0);
+      fire_recorded(4'hF, pulse);
+      if (index == 0)
+        first = pulse;
+      core_cycles(pulse_cycles + PULSE_MARGIN);
+      complete_levels(pulse, ALL_LEVELS);
+      if (index > 0)
+        expect_distinct(first, pulse, $sformatf("%0d pulses with the ring clock stopped", count));
+    end
+  endtask
 
   task automatic test_ring_restart();
     int pulse_cycles;
-    int older_around [4];
-    real older_time;
-    int first [4];
-    int cycle_zero;
-    int expected_capture;
-    int expected_pulse;
-    int last_pop;
+    int pulse;
+    int first;
+    int older;
+    int newer;
     int held_edge;
-    int older_angle;
-    int newer_angle;
     real copy_time;
-    logic [15:0] angle;
+    real held_time;
+    realtime start;
+    logic [15:0] data;
+    string what;
 
     start_chip();
-    run_pulse(4'hF, "before the ring restarts");
+    turn_beam(1'b0);
+    run_pulse(4'hF, "before the ring stops");
+    record_trigger(4'hF, pulse);
+    complete_levels(pulse, ALL_LEVELS);
+    take_levels(ALL_LEVELS);
     pulse_cycles = value[TOP][PULSE_CYCLES];
 
+    // One, two and three completions. The first check reads PULSE_COUNT
+    // four ring edges after the restart.
+    for (int count = 1; count <= 3; count++) begin
+      pulses_while_stopped(count, pulse_cycles, first);
+      ring_running = 1'b1;
+      take_levels(ALL_LEVELS);
+      if (count == 1)
+        what = "ring stopped across 1 completion";
+      else
+        what = $sformatf("ring stopped across %0d completions", count);
+      check_levels(what);
+    end
+
+    // RING RESTARTED AROUND A RESULT
+    // The ring clock stops while the older pulse is transformed, so both of
+    // its results wait, and the newer pulse's partition results are dropped.
+    // It starts again so that its third edge, at which the ring takes the
+    // older result, falls half way through a core cycle around the end of
+    // the newer pulse's result cycle. A read at once returns the older ANGLE.
+    // The newer result is kept only if the acknowledge is back in the core
+    // by that cycle. The acknowledge returns within ACKNOWLEDGE_CYCLES core
+    // cycles of the take, so the newer result is dropped when the take comes
+    // after the start of the cycle, kept when it comes that much earlier, and
+    // in between either outcome is accepted, as long as every register and
+    // count agrees with it.
     for (int offset = RESTART_FIRST; offset <= RESTART_LAST; offset++) begin
-      // Older pulse, whose result waits for the ring
-      lane_phase = '{0.0, 0.9, 1.8, 2.7};
-      @(posedge core_clk);
-      #1.0;
-      fire_trigger();
-      older_around = trigger_sample;
-      older_time = trigger_time;
-      core_cycles(pulse_cycles - STOP_MARGIN);
+      what = $sformatf("ring restart %0d", offset);
+      turn_beam(1'b0);
+      fire_recorded(4'hF, older);
+      core_cycles(STOP_CYCLES);
       ring_running = 1'b0;
-      core_cycles(2 * STOP_MARGIN);
+      core_cycles(pulse_cycles - STOP_CYCLES + PULSE_MARGIN);
+      complete_levels(older, ALL_LEVELS);
 
-      // Newer pulse, with the beam turned the other way
-      lane_phase = '{2.7, 1.8, 0.9, 0.0};
-      fire_trigger();
-      core_cycles(1000);
+      turn_beam(1'b1);
+      fire_recorded(4'hF, newer);
+      core_cycles(STOP_CYCLES);
+      model_record(newer);
+      expect_distinct(older, newer, what);
 
-      cycle_zero = start_edge(older_time);
-      for (int lane = 0; lane < 4; lane++)
-        first[lane] = predicted_first(lane, cycle_zero, older_around[lane]);
-      predict(4'hF, first);
-      older_angle = expected_spatial.angle;
-      cycle_zero = start_edge(trigger_time);
-      for (int lane = 0; lane < 4; lane++)
-        first[lane] = predicted_first(lane, cycle_zero, trigger_sample[lane]);
-      predict(4'hF, first);
-      newer_angle = expected_spatial.angle;
-      if (older_angle == newer_angle)
-        fail($sformatf("ring restart %0d: both pulses give ANGLE %0d, so the case went untested", offset, older_angle));
-
-      // Restart so that the third ring edge falls half way through the cycle
-      pulse_timing(4'hF, first, cycle_zero, expected_capture, expected_pulse, last_pop);
-      held_edge = cycle_zero + expected_pulse + 1;
+      held_edge = record_held_edge[newer];
       copy_time = edge_time(held_edge - 2 + offset) + period_ns / 2.0;
       ring_resume_ns = copy_time - 80.0;
-      read_register(TOP, ANGLE, angle);
-      expect_equal($sformatf("ANGLE taken %0d core cycles from the edge two before the result is held", offset), angle,
-                   (copy_time < edge_time(held_edge)) ? older_angle : newer_angle);
-
-      expected_pulses++;
-      for (int lane = 0; lane < 4; lane++)
-        result_count[lane]++;
+      read_register(TOP, ANGLE, data);
+      expect_equal($sformatf("ANGLE taken %0d core cycles from the edge two before the result is held", offset), data,
+                   record_registers[older][TOP][ANGLE]);
+
+      // A partition completes while the top still runs its spatial transform,
+      // long before the restart, and finds the older result open.
+      complete_levels(newer, PARTITION_LEVELS);
+      take_levels(PARTITION_LEVELS);
       wait_idle();
-      check_completed(4'hF, $sformatf("ring restart %0d", offset));
+      read_register(TOP, PULSE_COUNT, data);
+      if (data == 16'(handshake[TOP].count + 2)) begin
+        $display("NOTE %s: the newer result was kept", what);
+        if (copy_time > edge_time(held_edge - 1))
+          fail($sformatf("%s: the newer result was kept, but the ring took the older one after its result cycle began",
+                         what));
+        take_levels(TOP_LEVEL);
+        complete_levels(newer, TOP_LEVEL);
+      end else begin
+        $display("NOTE %s: the newer result was dropped", what);
+        if (data != 16'(handshake[TOP].count + 1))
+          fail($sformatf("%s: PULSE_COUNT went from %0d to %0d", what, handshake[TOP].count, data));
+        else if (copy_time + ACKNOWLEDGE_CYCLES * period_ns < edge_time(held_edge - 1))
+          fail($sformatf("%s: the newer result was dropped, but the ring took the older one %0d core cycles before",
+                         what, ACKNOWLEDGE_CYCLES));
+        complete_levels(newer, TOP_LEVEL);
+      end
+      take_levels(TOP_LEVEL);
+      check_levels(what);
     end
+
+    // CORE SOFT RESET IN THE HANDSHAKE
+    // The write of core_reset acts at the first ring edge after the top holds
+    // the result. The ring cannot take it before its next edge, so the core
+    // sees the reset while the handshake is open. The batch drives its first
+    // head two edges after the call, and a write acts nine edges after its
+    // head. The clearing write and a read follow at the shortest gap, so the
+    // read's head reaches the top at the first ring edge after the reset ends.
+    turn_beam(1'b0);
+    fire_recorded(4'hF, pulse);
+    core_cycles(STOP_CYCLES);
+    model_record(pulse);
+    held_time = edge_time(record_held_edge[pulse]);
+    do
+      @(posedge ring_clk);
+    while (picoseconds($realtime + 11 * 40.0) <= picoseconds(held_time));
+    queue_write(TOP, CONTROL, 16'h00F1);
+    queue_write(TOP, CONTROL, 16'h00F0);
+    queue_read(TOP, PULSE_COUNT);
+    run_batch();
+    complete_levels(pulse, ALL_LEVELS);
+    take_levels(ALL_LEVELS);
+    expect_equal("core reset in the handshake: PULSE_COUNT read after the reset", batch_data[2],
+                 16'(handshake[TOP].count));
+    check_levels("core reset in the handshake");
+
+    // LANE SOFT RESET IN THE HANDSHAKE
+    // The ring clock stops after partition 2 has taken the write of
+    // lane_reset and before the register changes, and starts again once every
+    // level holds the pulse. The lane reset reaches the core at the restart,
+    // while the partition's handshake is still open. The partition's result
+    // cycle is not known from the pins, so the stopped clock gives it room.
+    fire_recorded(4'hF, pulse);
+    core_cycles(STOP_CYCLES);
+    drive_frame(write_frame(3, CONTROL, 16'h0001), 8, 2);
+    ring_cycles(3);
+    ring_running = 1'b0;
+    core_cycles(pulse_cycles - STOP_CYCLES + PULSE_MARGIN);
+    complete_levels(pulse, ALL_LEVELS);
+    ring_running = 1'b1;
+    ring_cycles(16);
+    if (received.size() != 1 || received[0].nibbles[7:4] != (COMMAND_WRITE | 4'h8))
+      fail($sformatf("lane reset in the handshake: the write came back as %0d frames", received.size()));
+    received.delete();
+    take_levels(ALL_LEVELS);
+    queue_write(3, CONTROL, 16'h0000);
+    queue_read(3, STATUS);
+    run_batch();
+    expect_equal("lane reset in the handshake: partition 2 result count read after the reset", batch_data[1][15:8],
+                 8'(handshake[3].count));
+    check_levels("lane 2 reset in the handshake");
+
+    // MISSED COUNT AT ITS LIMIT
+    pulses_while_stopped(SATURATION_PULSES, pulse_cycles, first);
+    ring_running = 1'b1;
+    take_levels(ALL_LEVELS);
+    check_levels("missed counts at their limit");
+    for (int hop = TOP; hop <= 4; hop++)
+      if (handshake[hop].dropped <= MISSED_LIMIT)
+        fail($sformatf("hop %0d dropped %0d results, so the limit went untested", hop, handshake[hop].dropped));
+
+    // CORE DOMAIN HELD IN RESET
+    // rst_n falls while a result waits for the stopped ring clock, and the
+    // core clock stops through the reset. The ring leaves reset alone and
+    // serves its reset values, a read one edge after its own reset ends
+    // included. The held result is lost. Then the core clock starts, a read
+    // follows at the first ring edge after the core has left reset, and the
+    // next pulse reaches the ring.
+    pulses_while_stopped(1, pulse_cycles, first);
+    monitor_on = 1'b0;
+    rst_n = 1'b0;
+    core_cycles(1);
+    core_running = 1'b0;
+    ring_running = 1'b1;
+    #200.0;
+    @(posedge ring_clk);
+    #5.0;
+    rst_n = 1'b1;
+    reset_expectations();
+    ring_cycles(3);
+    #10.0;
+    access_now(TOP, PULSE_COUNT, 1'b1, "core held in reset, read one edge after the ring's reset", data);
+    expect_equal("core held in reset: PULSE_COUNT", data, 0);
+    check_levels("core held in reset");
+
+    @(posedge ring_clk);
+    start = $realtime;
+    #1.0;
+    core_running = 1'b1;
+    core_cycles(2);
+    #(start + 15.0 - $realtime);
+    access_now(TOP, STATUS, 1'b1, "read at the first ring edge after the core's reset", data);
+    expect_equal("core reset ended: top STATUS", data, 0);
+    core_cycles(100);
+    fire_recorded(4'hF, pulse);
+    core_cycles(pulse_cycles + PULSE_MARGIN);
+    complete_levels(pulse, ALL_LEVELS);
+    take_levels(ALL_LEVELS);
+    check_levels("pulse after the core's reset");
+
+    // RING DOMAIN HELD IN RESET
+    // rst_n pulses while a result waits for the stopped ring clock. The held
+    // result is lost, the next pulse is held for the ring, which is still in
+    // reset, and the two after it are dropped. The ring takes the held one
+    // once its clock runs. A read whose head meets the first ring edge after
+    // the ring's reset ends is ignored.
+    pulses_while_stopped(1, pulse_cycles, first);
+    monitor_on = 1'b0;
+    pulse_reset(160.0);
+    reset_expectations();
+    core_cycles(100);
+    pulses_while_stopped(3, pulse_cycles, first);
+    ring_running = 1'b1;
+    ring_cycles(2);
+    #10.0;
+    access_now(TOP, PULSE_COUNT, 1'b0, "ring held in reset, read at the first edge after its reset", data);
+    take_levels(ALL_LEVELS);
+    check_levels("ring held in reset through three results");
   endtask
 
   // CONTROL OUTPUTS AFTER RESET
@@ -2511,7 +2953,7 @@ module garfish_tb;
     configure_test();
     valid = '{default: '0};
     value = '{default: '{default: '0}};
-    previous = '{default: '{default: '0}};
+    reset_expectations();
     settings_ready = 1'b1;
     fork
       begin
