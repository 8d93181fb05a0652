# Timing ECO on the routed design

source [file join [file dirname [file normalize [info script]]] setup.tcl]

# Read the routed design and time it on extracted parasitics
read_db $results_dir/5_recover.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_parasitics {*}[tool_options extract_parasitics] -ext_model_file $platform_dir/rcx_patterns.rules
report_stage_timing 5_eco_before

# Find the checks that fail at either corner
set setup_misses 0
set hold_misses 0
foreach corner {slow fast} {
  if {[judged_worst_slack $corner max] < 0} {
    incr setup_misses
  }
  if {[judged_worst_slack $corner min] < $hold_margin} {
    incr hold_misses
  }
}
if {[info exists ::env(ECO_FORCE)]} {
  puts "ECO: repair forced"
  set hold_misses 1
}

# Keep the routed design as it is where nothing fails
# The extraction above drops the router's patches from the open design, so the saved files are copied instead,
# and dated now so that make sees the stage as done.
if {$setup_misses == 0 && $hold_misses == 0} {
  puts "ECO: setup and hold met at both corners, nothing to repair"
  foreach extension {odb def v} {
    file copy -force $results_dir/5_recover.$extension $results_dir/5_eco.$extension
    file mtime $results_dir/5_eco.$extension [clock seconds]
  }
  puts "Saved $results_dir/5_eco.odb, a copy of 5_recover.odb"
  exit 0
}

# Take the fillers out and repair within an incremental global route
remove_fillers
global_route -start_incremental
if {$setup_misses > 0} {
  repair_timing -setup -setup_margin $setup_margin
}
# Pad only the ends under the hold margin, with the delay cells as in the tree stage
# The tree and routing stages already kept the margin on estimated wires, so padding every end under it again
# would add many cells to a routed design.
if {$hold_misses > 0} {
  repair_hold $hold_margin {*}[tool_options eco_hold_repair]
}
detailed_placement
global_connect
tee -variable messages {
  global_route -end_incremental -allow_congestion -verbose
}
if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*0\s*$} $messages]} {
  error "ECO: the changes leave overflow in global routing"
}

# Fill again and route the changed nets
filler_placement $filler_cells
global_connect
check_placement -verbose
detailed_route -output_drc $results_dir/5_eco_drc.rpt -verbose 1
set markers [mend_markers $results_dir/5_eco_drc_check.rpt]
puts "DRC: $markers markers after the ECO"

# Check and save before extraction
set antennas [check_antennas -report_file $results_dir/5_eco_antenna.rpt]
puts "Antenna: $antennas nets over the rules"
check_macros eco
check_supplies eco
report_cell_flavours
save_stage 5_eco
save_netlist 5_eco

# Time the repaired design
extract_parasitics {*}[tool_options extract_parasitics] -ext_model_file $platform_dir/rcx_patterns.rules
report_stage_timing 5_eco
