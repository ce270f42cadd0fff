diff --git a/rtl/top_regs.sv b/rtl/top_regs.sv
index 28b8af2..308e1de 100644
--- a/rtl/top_regs.sv
+++ b/rtl/top_regs.sv
@@ -95,11 +95,25 @@ module top_regs
   logic write_memory_address;
   logic memory_done;
 
+  // CORE IN RESET
+  // A TIMEOUT or replica word write crosses on a toggle that the core's
+  // reset holds still, so two such writes would cancel. While the ring sees
+  // the core in reset these writes are refused and the register keeps its
+  // value, which the host reads back.
+  logic core_running;
+
+  sync_2ff u_core_running_sync (
+    .clk  (ring_clk),
+    .rst_n(ring_rst_n),
+    .d    (core_rst_n),
+    .q    (core_running)
+  );
+
   assign write_control = reg_write && reg_waddr == ADDR_CONTROL;
-  assign write_timeout = reg_write && reg_waddr == ADDR_TIMEOUT;
+  assign write_timeout = reg_write && reg_waddr == ADDR_TIMEOUT && core_running;
   assign write_replica_address = reg_write && reg_waddr == ADDR_REP_ADDR;
   assign write_replica_hi = reg_write && reg_waddr == ADDR_REP_DATA_HI;
-  assign write_replica_lo = reg_write && reg_waddr == ADDR_REP_DATA_LO;
+  assign write_replica_lo = reg_write && reg_waddr == ADDR_REP_DATA_LO && core_running;
   assign write_memory_address = reg_write && reg_waddr == ADDR_MEM_ADDR;
 
   always_ff @(posedge ring_clk or negedge ring_rst_n) begin
