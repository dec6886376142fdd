--- a/design.json
+++ b/design.json
@@ -69,8 +69,8 @@
       "+test=config_in_reset +then=core_reset_read",
       "+test=errors +then=tag_repeat",
       "+test=fullscale +then=tap_limits",
-      "+test=update_then_filter +then=lane3_block_start",
-      "+test=malformed",
+      "+test=update_then_filter +then=lane3_block_start +revision=B",
+      "+test=malformed +then=starvation +revision=B",
       "+test=schedule"
     ]
   },
