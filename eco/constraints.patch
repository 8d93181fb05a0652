Shift constraints that time scan_en: the constraint change of release 1.1

--- a/flow/constraints/bega_bse.shift.sdc
+++ b/flow/constraints/bega_bse.shift.sdc
@@ -20,8 +20,8 @@
   set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
 }
 
-# Hold scan_en high: every flop takes its scan input and every clock gate is open while the chains shift.
-set_case_analysis 1 [get_ports scan_en]
+# Leave scan_en free, so that its tree to every SE pin is timed from the port budget below.
+# With no case value, the flops' functional inputs are timed at the shift period as well.
 
 # Drivers and loads
 set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
