# Final checks and views

source [file join [file dirname [file normalize [info script]]] setup.tcl]

# Read the routed design after its ECO
read_db $results_dir/5_eco.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Check placement, supplies, antennas and the router's rules
check_placement -verbose
check_macros final
check_supplies final
set antennas [check_antennas -report_file $results_dir/6_final_antenna.rpt]
puts "Antenna: $antennas nets over the rules"
set markers [count_drc_markers $results_dir/6_final_drc.rpt]
puts "DRC: $markers markers from the router's checker"
set faults [check_route_wiring]
puts "Route: $faults wiring faults"
report_wire_length -detailed_route -summary
report_design_area
report_cell_flavours
report_cell_usage -verbose -file $results_dir/6_final_cells.rpt

# Save before extraction, which drops the router's patches
save_stage 6_final
save_netlist 6_final

# Time the final design on extracted parasitics, through a SPEF file
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/6_final.spef
read_spef $results_dir/6_final.spef
report_stage_timing 6_final
report_clock_latency -scenes slow
report_clock_latency -scenes fast

# Report what is left open, which sign-off judges in full
puts "Route: final design with $markers DRC markers, $antennas antenna nets and $faults wiring faults"
