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
 
@@ -407,4 +422,23 @@
     ) else $error("block queue of lane %0d overflows", lane);
   end
 
+  // Check the mask set after 12 waiting cycles
+  mask_set: assert property (
+    @(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
+    update_pending_q && !grant_update && update_wait_q == 4'd11 |=> pair_mask_q == 4'd1 << $past(update_lane)
+  ) else $error("pair mask %b after an update of lane %0d waited 12 cycles", $sampled(pair_mask_q), $sampled(update_lane));
+
+  // Check the mask clear after the grant
+  // A mask that clears one cycle late passes the bench's own checks, so this assertion is what stops it.
+  mask_clear: assert property (
+    @(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
+    grant_update |=> pair_mask_q == '0
+  ) else $error("pair mask %b in the cycle after the update grant", $sampled(pair_mask_q));
+
+  // Check the mask has a waiting update
+  mask_cause: assert property (
+    @(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
+    pair_mask_q != '0 |-> $past(update_pending_q && !grant_update && update_wait_q == 4'd11)
+  ) else $error("pair mask %b without an update that waited 12 cycles", $sampled(pair_mask_q));
+
 endmodule
