Take the unknown start state from the report data: the four-state check of release 1.1

--- a/tb/xprop_tb.sv
+++ b/tb/xprop_tb.sv
@@ -115,7 +115,8 @@
       unknown = 1'b0;
       if (cycle < SETTLE_EDGES) begin
         settle_checks++;
-        if ($isunknown(m_axis_tvalid)) unknown_start++;
+        // Count the unknown report data: release 1.1 clears the valid at the first edge of reset.
+        if ($isunknown(m_axis_tdata)) unknown_start++;
       end else begin
         if ($isunknown(s_axis_tready)) begin
           unknown = 1'b1;
@@ -189,10 +190,10 @@
 
   task automatic conclude();
     running = 1'b0;
-    $display("xprop: m_axis_tvalid unknown in %0d of the %0d cycles before reset took effect",
+    $display("xprop: m_axis_tdata unknown in %0d of the %0d cycles before reset took effect",
              unknown_start, settle_checks);
     if (unknown_start == 0)
-      fail("m_axis_tvalid was known before reset took effect, so the start state was not unknown");
+      fail("m_axis_tdata was known before reset took effect, so the start state was not unknown");
     if (reports == 0)
       fail("no report was sent, so m_axis_tdata went unchecked");
     $display("xprop: %s, %0d occasion ends in the beats sent or pending", status(), occasion_ends);
