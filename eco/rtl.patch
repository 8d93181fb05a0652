Report valid low through reset: the RTL change of release 1.1

--- a/rtl/bega_bse.sv
+++ b/rtl/bega_bse.sv
@@ -264,6 +264,7 @@
   bse_report u_report (
     .clk           (clk),
     .reset         (reset_report),
+    .rst_n         (rst_n),
     .scan_en       (scan_en),
     .result_valid  (result_valid),
     .result_report (result_report),
--- a/rtl/bse_report.sv
+++ b/rtl/bse_report.sv
@@ -2,6 +2,7 @@
 module bse_report (
   input  logic        clk,
   input  logic        reset,
+  input  logic        rst_n,
   input  logic        scan_en,
   input  logic        result_valid,
   input  logic [63:0] result_report,
@@ -75,7 +76,11 @@
         read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
       end
       count <= count + (POINTER_BITS+1)'(result_valid) - (POINTER_BITS+1)'(output_load);
-      if (output_free) begin
+      // Drop the valid at the first edge of a reset, ahead of the registered reset,
+      // so that no report is offered while rst_n is low.
+      if (!rst_n) begin
+        m_tvalid <= 1'b0;
+      end else if (output_free) begin
         m_tvalid <= !empty;
       end
     end
