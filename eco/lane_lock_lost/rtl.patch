--- a/rtl/gbx_regs.sv
+++ b/rtl/gbx_regs.sv
@@ -393,6 +393,22 @@
     end
   end
 
+  // lanes that lost lock since the last restart
+  // a restart or core reset clears both registers while it clears the lanes,
+  // so a lock ended by either sets no bit
+  logic [RX_LANES-1:0] lane_locked_last;
+  logic [RX_LANES-1:0] lane_lock_lost;
+
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_n | core_clear) begin
+      lane_locked_last <= '0;
+      lane_lock_lost <= '0;
+    end else begin
+      lane_locked_last <= lane_locked & rx_lane_active;
+      lane_lock_lost <= lane_lock_lost | (lane_locked_last & ~lane_locked);
+    end
+  end
+
   // core registers, all within bits 23:0
   // the address is taken into the core first, so that the crossing is flop to flop
   // and the read mux has a whole core_clk cycle
@@ -414,6 +430,7 @@
       6'h02: core_rdata = 24'(lane_locked);
       6'h03: core_rdata = 24'(lane_aligned);
       6'h04: core_rdata = {16'b0, row_latency_max};
+      6'h05: core_rdata = 24'(lane_lock_lost);
       default: begin
         for (int lane = 0; lane < RX_LANES; lane++) begin
           if (status_select == 6'h10 + 6'(lane)) begin
