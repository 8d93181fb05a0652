# Bega-BSE scan shift mode

# Clock
create_clock -name clk -period 10000 [get_ports clk]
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

# Leave scan_en free, so that its tree to every SE pin is timed from the port budget below.
# With no case value, the flops' functional inputs are timed at the shift period as well.

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports -filter "direction == output" m_axis_*]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 $inputs
set_input_delay {*}$outside -max 2000 $inputs
set_output_delay {*}$outside -min 0 [all_outputs]
set_output_delay {*}$outside -max 2000 [all_outputs]
