# Routing

source [file join [file dirname [file normalize [info script]]] setup.tcl]

# Read the clock tree, timing the ports against it
read_db $results_dir/4_cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Read the overflow from the router's final congestion table
proc route_overflow {messages} {
  set total ""
  foreach {line overflow} [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $messages] {
    set total $overflow
  }
  if {$total eq ""} {
    error "Route: no congestion table in the router's report"
  }
  return $total
}

# Stop before detailed routing where global routing leaves overflow
proc check_overflow {messages step} {
  global results_dir
  set overflow [route_overflow $messages]
  puts "Route: $step, overflow $overflow"
  if {$overflow > 0} {
    write_db $results_dir/5_route_congested.odb
    error "Route: $overflow tracks of overflow after $step, see 5_route_congested.odb"
  }
}

# Route globally
tee -variable messages {
  global_route -allow_congestion -verbose -congestion_report_file $results_dir/5_route_congestion.rpt
}
check_overflow $messages "global route"
estimate_parasitics -global_routing
report_stage_timing 5_route_global

# Repair on the global routes and route the changes again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
global_connect
tee -variable messages {
  global_route -end_incremental -allow_congestion -verbose -congestion_report_file $results_dir/5_route_congestion.rpt
}
check_overflow $messages "repair"
estimate_parasitics -global_routing
report_stage_timing 5_route_repaired

# Check antennas on the global routes; the technology LEF of this kit states no rule, so none is expected
set antennas [check_antennas -report_file $results_dir/5_route_antenna_global.rpt]
puts "Antenna: $antennas nets over the rules on the global routes"
if {$antennas > 0} {
  repair_antennas -jumper_only
}

# Fill the rows, so that the router sees the final cells
filler_placement $filler_cells
global_connect
check_placement -verbose

# Route in detail
detailed_route -output_drc $results_dir/5_route_drc.rpt -verbose 1

# Mend the markers that the router leaves
set markers [mend_markers $results_dir/5_route_drc_check.rpt]
puts "DRC: $markers markers from the router's checker"

# Check the routed design
set antennas [check_antennas -report_file $results_dir/5_route_antenna.rpt]
puts "Antenna: $antennas nets over the rules after detailed routing"
set faults [check_route_wiring]
puts "Route: $faults wiring faults"
if {$faults > 0} {
  write_db $results_dir/5_route_open.odb
  error "Route: $faults wiring faults left, see 5_route_open.odb"
}
check_macros route
check_supplies route
report_wire_length -detailed_route -summary
report_design_area
report_cell_flavours

# Save before extraction, which drops the router's patches
save_stage 5_route
save_netlist 5_route

# Time the routed design on extracted parasitics, and keep them for the threshold recovery
extract_parasitics {*}[tool_options extract_parasitics] -ext_model_file $platform_dir/rcx_patterns.rules
report_stage_timing 5_route
write_spef $results_dir/5_route.spef
