diff -u a/rtl/chan_regs.sv b/rtl/chan_regs.sv
--- a/rtl/chan_regs.sv	2026-12-26 19:35:09.698757348 +0000
+++ b/rtl/chan_regs.sv	2026-12-26 19:35:16.416418446 +0000
@@ -40,8 +40,9 @@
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
@@ -51,6 +52,12 @@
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
@@ -63,7 +70,7 @@
       held_first_i <= '0;
       held_first_q <= '0;
       result_toggle <= 1'b0;
-    end else if (result_valid) begin
+    end else if (result_load) begin
       held_peak_bin <= peak_bin;
       held_delay <= delay;
       held_phase <= phase;
@@ -76,6 +83,26 @@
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
@@ -93,6 +120,33 @@
 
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
@@ -160,7 +214,7 @@
     case (reg_raddr)
       ADDR_ID:           reg_rdata = PARTITION_ID;
       ADDR_CONTROL:      reg_rdata = {15'd0, lane_reset};
-      ADDR_STATUS:       reg_rdata = {result_count, 4'd0, status_synced};
+      ADDR_STATUS:       reg_rdata = {result_count, missed_count, status_synced};
       ADDR_PEAK_BIN:     reg_rdata = {8'd0, peak_bin_reg};
       ADDR_DELAY:        reg_rdata = delay_reg;
       ADDR_PHASE:        reg_rdata = phase_reg;
diff -u a/rtl/top_regs.sv b/rtl/top_regs.sv
--- a/rtl/top_regs.sv	2026-12-26 19:35:09.699992482 +0000
+++ b/rtl/top_regs.sv	2026-12-26 19:35:24.802277738 +0000
@@ -287,15 +287,24 @@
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
@@ -305,7 +314,7 @@
       held_capture_cycles <= '0;
       held_pulse_cycles <= '0;
       result_toggle <= 1'b0;
-    end else if (result_valid) begin
+    end else if (result_load) begin
       held_angle <= angle;
       held_beam <= beam;
       held_bin <= beam_bin;
@@ -315,6 +324,26 @@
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
@@ -376,6 +405,29 @@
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
@@ -430,7 +482,7 @@
     case (reg_raddr)
       ADDR_ID:             reg_rdata = CHIP_ID;
       ADDR_CONTROL:        reg_rdata = {8'd0, control_lane_enable, 3'd0, control_core_reset};
-      ADDR_STATUS:         reg_rdata = {4'd0, status_included, status_late_lanes, memory_busy, status_dropped, status_aborted, busy_ring};
+      ADDR_STATUS:         reg_rdata = {missed_count, status_included, status_late_lanes, memory_busy, status_dropped, status_aborted, busy_ring};
       ADDR_TIMEOUT:        reg_rdata = timeout_value;
       ADDR_PULSE_COUNT:    reg_rdata = pulse_count;
       ADDR_EVENT_COUNT:    reg_rdata = {status_aborts, status_ignored};
