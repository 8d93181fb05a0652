# Threshold recovery on the routed design

source [file join [file dirname [file normalize [info script]]] setup.tcl]

# Read the routed design with the parasitics that its routing stage extracted
# Reading them keeps the router's patches, which a new extraction would drop from the open design.
read_db $results_dir/5_route.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef $results_dir/5_route.spef
report_stage_timing 5_recover_before
report_cell_flavours

# Move cells outside the clock network to RVT where setup keeps its margin
recover_thresholds
report_stage_timing 5_recover
report_cell_flavours
check_placement -verbose
save_stage 5_recover
save_netlist 5_recover
