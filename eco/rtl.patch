--- a/rtl/wleq_dispatch.sv
+++ b/rtl/wleq_dispatch.sv
@@ -91,6 +91,7 @@
   logic                  update_pending_q;
   logic [PAIR_WIDTH-1:0] update_pair_q;
   logic [1:0]            update_lane;
+  logic [3:0]            update_wait_q;
 
   // Grant register
   logic                  grant_pair_q;
@@ -157,15 +158,29 @@
     end
   end
 
-  // Hold the pair mask. Its next state is zero in this revision. The
-  // register and its gate cells stay so that a mask rule changes only this
-  // input, off the grant path.
+  // Count the pending update's wait
   always_ff @(posedge clk) begin
-    if (reset) begin
-      pair_mask_q <= '0;
+    if (reset | ~update_pending_q | grant_update) begin
+      update_wait_q <= '0;
+    end
+    else if (update_wait_q != 4'd11) begin
+      update_wait_q <= update_wait_q + 4'd1;
     end
-    else begin
-      pair_mask_q <= '0;
+  end
+
+  // Hold the pair mask. A pending update that has waited 12 cycles masks the
+  // pairs of its lane from its 13th pending cycle up to and including its
+  // grant cycle. The rule drives only the register's input, off the grant
+  // path, and the gate cells stay as they are.
+  always_ff @(posedge clk) begin
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (reset) begin
+        pair_mask_q[lane] <= 1'b0;
+      end
+      else begin
+        pair_mask_q[lane] <= update_pending_q & ~grant_update & (update_lane == 2'(lane))
+                             & (update_wait_q == 4'd11);
+      end
     end
   end
 
