# Bega-BSE functional mode

# Clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Keep every clock edge within 68 ps at the slow corner, the typical corner's 60 ps at the tree's lowest slew ratio
set_max_transition -clock_path 68 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the macros by 10%, twice the cells' figure, because they have a typical view only.
set macro_cells [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# Hold scan_en low: capture cycles run in this mode, with every scan mux and clock gate test pin off.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports -filter "direction == output" m_axis_*]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Ingest stream
set ingest_inputs [get_ports -filter "direction == input" s_axis_*]
set_input_delay {*}$outside -min 0 $ingest_inputs
set_input_delay {*}$outside -max 350 $ingest_inputs
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]
set_output_delay {*}$outside -max 350 [get_ports s_axis_tready]

# Report stream
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]
set_input_delay {*}$outside -max 500 [get_ports m_axis_tready]
set report_outputs [get_ports -filter "direction == output" m_axis_*]
set_output_delay {*}$outside -min 0 $report_outputs
set_output_delay {*}$outside -max 500 $report_outputs

# Reset and scan
set other_inputs [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -min 0 $other_inputs
set_input_delay {*}$outside -max 500 $other_inputs
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
