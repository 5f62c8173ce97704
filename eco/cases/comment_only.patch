--- a/rtl/top/lira_settings.sv
+++ b/rtl/top/lira_settings.sv
@@ -460,7 +460,7 @@
     end
   end
 
-  // DROPPED PUSH FLAG
+  // DROPPED PUSH FLAG, ERROR[1]
   // Every dropped push sets the flag, also one in the cycle of a clear_counters
   // write, which DROPPED leaves uncounted. A drop in the cycle of the clearing
   // write sets it again, so no drop goes unreported.
