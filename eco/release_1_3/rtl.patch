--- a/rtl/gbx_unstripe.sv
+++ b/rtl/gbx_unstripe.sv
@@ -106,9 +106,10 @@
   end
 
   // candidate words
-  // A lane is never behind the pointer and never 64 rows ahead of it, so the
-  // low six bits of its count tell whether the wanted row is written.
-  logic [5:0]          candidate_count [GROUP];
+  // A lane's count runs from the wanted row to 64 rows past it, so the
+  // wanted row is written when the whole 7-bit count differs from it. Six
+  // bits read a lane that holds 64 rows as empty.
+  logic [6:0]          candidate_count [GROUP];
   logic [GROUP-1:0]    candidate_wrapped;
   logic [GROUP-1:0]    written;
   logic [TX_LANES-1:0] has_credit;
@@ -119,7 +120,7 @@
       candidate_count[index] = '0;
       for (int lane = 0; lane < RX_LANES; lane++) begin
         if (rx_next[index][lane]) begin
-          candidate_count[index] = candidate_count[index] | wr_count[lane*7 +: 6];
+          candidate_count[index] = candidate_count[index] | wr_count[lane*7 +: 7];
         end
       end
     end
@@ -133,7 +134,7 @@
   end
 
   for (genvar index = 0; index < GROUP; index++) begin : g_candidate
-    assign written[index] = candidate_count[index] != (candidate_wrapped[index] ? row_plus[5:0] : row[5:0]);
+    assign written[index] = candidate_count[index] != (candidate_wrapped[index] ? row_plus : row);
     assign credit_ok[index] = |(tx_at[index] & has_credit);
   end
 
@@ -260,14 +261,14 @@
   end
 
   // row completion, in row order
-  logic [5:0]          complete_row;
+  logic [6:0]          complete_row;
   logic [RX_LANES-1:0] lane_behind;
   logic                row_complete;
   logic                complete_seen;
   logic                finish_seen;
 
   for (genvar lane = 0; lane < RX_LANES; lane++) begin : g_behind
-    assign lane_behind[lane] = rx_active[lane] & (wr_count[lane*7 +: 6] == complete_row);
+    assign lane_behind[lane] = rx_active[lane] & (wr_count[lane*7 +: 7] == complete_row);
   end
 
   assign row_complete = ~|lane_behind;
@@ -279,7 +280,7 @@
       finish_seen <= 1'b0;
     end else begin
       if (row_complete) begin
-        complete_row <= complete_row + 6'd1;
+        complete_row <= complete_row + 7'd1;
       end
       complete_seen <= row_complete & go;
       finish_seen <= row_carry;
