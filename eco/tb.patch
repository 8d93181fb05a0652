Check that no report is offered during reset: the testbench change of release 1.1

--- a/tb/bega_bse_tb.sv
+++ b/tb/bega_bse_tb.sv
@@ -11,6 +11,8 @@
   localparam int STALL_CYCLES = 400;
   localparam int QUIET_CYCLES = 300;
   localparam int DRAIN_LIMIT  = 5000;
+  localparam int RESET_LEAD   = 16;
+  localparam int HOLD_LIMIT   = 64;
 
   localparam int RUN_WORKLOAD     = 0;
   localparam int RUN_OCCASIONS    = 1;
@@ -91,6 +93,12 @@
   bit          judging       = 1'b0;
   bit          ready_seen    = 1'b0;
   int          stall_left    = 0;
+  bit          reset_run     = 1'b0;
+  bit          reset_asked   = 1'b0;
+  bit          settling      = 1'b0;
+  bit          hold_report   = 1'b0;
+  bit          hold_next     = 1'b1;
+  int          hold_cycles   = 0;
   bit          previous_valid = 1'b0;
   bit          previous_ready = 1'b0;
   logic [63:0] previous_data  = '0;
@@ -131,6 +139,9 @@
   int           vectors_good    = 0;
   int           occasion_ends   = 0;
   int           segment_ends    = 0;
+  int           resets_waiting  = 0;
+  int           resets_ready    = 0;
+  int           reports_at_reset = 0;
 
   // step the random streams
   function automatic int unsigned xorshift(inout int unsigned state);
@@ -189,6 +200,7 @@
     source_random = seed;
     sink_random   = seed ^ 32'h9e37_79b9;
     gap_percent   = (run == RUN_WORKLOAD) ? 10 : (run == RUN_BACK_TO_BACK || run == RUN_HAZARDS) ? 0 : 5;
+    reset_run     = run == RUN_RESET_BEATS || run == RUN_RESET_RANDOM;
     if (!(period_ns > 0.0)) begin
       $display("BENCH FAIL %s: period_ns must be positive", test_name);
       $fatal(1, "bad period");
@@ -320,6 +332,17 @@
     if (run == RUN_RESET_BEATS && first_cycle_beats == 0)
       fail("no beat was presented in the first cycle after a reset");
 
+    // show that both sink states met a reset
+    if (reset_run) begin
+      $display("%s: at the first reset edge a report waited in %0d resets", test_name, resets_waiting);
+      $display("%s: the consumer was ready with reports outstanding in %0d resets, %0d taken there",
+               test_name, resets_ready, reports_at_reset);
+      if (resets_waiting == 0)
+        fail("no reset met a report waiting with m_axis_tready low");
+      if (resets_ready == 0)
+        fail("no reset met the consumer ready with reports outstanding");
+    end
+
     // account for every beat and occasion end
     if (beats_monitored < beats) begin
       dropped_beats += beats - beats_monitored;
@@ -376,6 +399,7 @@
       bit beat_taken;
       bit report_taken;
       logic ready;
+      bit approaching;
 
       cycle++;
       in_reset    = (rst_n == 1'b0);
@@ -422,7 +446,28 @@
       end
       if (judging && after_reset && m_axis_tvalid !== 1'b0)
         fail("m_axis_tvalid is not low in the first cycle after reset");
-      report_taken = judging && m_axis_tready && m_axis_tvalid === 1'b1;
+
+      // check that no report is offered after the first reset edge
+      if (in_reset && reset_edges > 0 && m_axis_tvalid !== 1'b0)
+        fail($sformatf("m_axis_tvalid is %s at edge r+%0d of %s",
+                       m_axis_tvalid === 1'b1 ? string'("high") : string'("unknown"), reset_edges,
+                       reset_asked ? $sformatf("the reset before beat %0d", reset_beat)
+                                   : "the power-on reset"));
+
+      // count the sink state at the first reset edge
+      if (judging && in_reset && reset_edges == 0) begin
+        if (m_axis_tvalid === 1'b1 && !m_axis_tready)
+          resets_waiting++;
+        if (m_axis_tready && segment_observed[resets_done] < segment_expected[resets_done]) begin
+          resets_ready++;
+          if (m_axis_tvalid === 1'b1)
+            reports_at_reset++;
+        end
+      end
+
+      // take a report only up to the first reset edge
+      report_taken = judging && m_axis_tready && m_axis_tvalid === 1'b1
+                     && !(in_reset && reset_edges > 0);
       previous_valid = judging && m_axis_tvalid === 1'b1;
       previous_ready = m_axis_tready;
       previous_data  = m_axis_tdata;
@@ -513,6 +558,8 @@
         if (reset_edges == RESET_EDGES) begin
           rst_n <= 1'b1;
           reset_edges = 0;
+          reset_asked = 1'b0;
+          settling    = 1'b0;
           if (!first_reset || reset_beat == 0) resets_done++;
           first_reset = 1'b0;
           judging     = 1'b1;
@@ -525,7 +572,8 @@
       // drive the source
       if (!presenting && beat_index < beats) begin
         if (stimulus[beat_index][103] && reset_beat != beat_index) begin
-          reset_beat = beat_index;
+          reset_beat  = beat_index;
+          reset_asked = 1'b1;
           rst_n <= 1'b0;
           present(beat_index);
         end else if (!in_reset && gap_percent > 0 && xorshift(source_random) % 100 < gap_percent) begin
@@ -537,9 +585,34 @@
         idle();
       end
 
+      // settle the sink ahead of each reset, either holding a report or ready
+      approaching = reset_run && reset_asked;
+      for (int i = beat_index; reset_run && i < beats && i < beat_index + RESET_LEAD; i++)
+        if (stimulus[i][103] && i != reset_beat)
+          approaching = 1'b1;
+      if (!approaching) begin
+        settling = 1'b0;
+      end else if (!settling) begin
+        settling    = 1'b1;
+        hold_cycles = 0;
+        hold_report = 1'b0;
+        if (segment_observed[resets_done] < segment_expected[resets_done]) begin
+          hold_report = hold_next;
+          hold_next   = !hold_next;
+        end
+      end
+
       // drive the sink
       if (!judging) begin
         m_axis_tready <= 1'b0;
+      end else if (settling) begin
+        // Hold the reports back until the reset is asked for, then either keep them waiting
+        // or take one at the first reset edge. Give up a hold that keeps the source from its
+        // reset beat, because a full report FIFO holds s_axis_tready low.
+        if (hold_cycles >= HOLD_LIMIT)
+          hold_report = 1'b0;
+        hold_cycles++;
+        m_axis_tready <= (reset_asked || hold_cycles > HOLD_LIMIT) && !hold_report;
       end else if (run == RUN_WORKLOAD) begin
         m_axis_tready <= xorshift(sink_random) % 100 < 60;
       end else if (run == RUN_BACK_TO_BACK) begin
