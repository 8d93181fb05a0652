# Placement

source [file join [file dirname [file normalize [info script]]] setup.tcl]

# Read the floorplan
read_db $results_dir/2_floorplan.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# Buffer every data port, so that no port meets logic at its pin
# The clock, scan_en under case analysis, the tied scan outputs and the unconnected scan inputs are left out; the
# chain stitching below gives each scan output a buffer of its own.
buffer_ports -buffer_cell $port_buffer

# Place once to learn where the flops sit
global_placement -density $place_density {*}[tool_options global_placement]

# Stitch the scan chains by location and buffer the scan enable
set chains [scan_stitch_chains $scan_chains $scan_out_buffer]
set chain_file [open $results_dir/3_place.chains w]
set index 0
foreach chain $chains {
  puts $chain_file "scan_in\[$index\] [join $chain { }] scan_out\[$index\]"
  incr index
}
close $chain_file

# Keep the enable tree as built, because repairs leave a net under case analysis unbuffered
set enable_nets [scan_buffer_enable $scan_chains $scan_enable_cluster $scan_buffer]
set_dont_touch [lmap net $enable_nets {$net getName}]
global_connect

# Place again for timing, with the chains in
global_placement -timing_driven -density $place_density {*}[tool_options global_placement]

# Repair slew, load and fan-out, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement -random_seed $place_seed
global_connect

# Check the placement, the macros, the supplies and the constraints
check_placement -verbose
check_macros place
check_supplies place
check_constraints 3_place

# Report timing at the slow corner with ideal clocks
estimate_parasitics -placement
set slow [sta::find_scene slow]
set worst [expr {[sta::worst_slack_scene $slow max] * 1e12}]
set tns [expr {[sta::total_negative_slack_scene_cmd $slow max] * 1e12}]
puts [format "Timing: slow corner, ideal clocks, worst slack %.1f ps, WNS %.1f ps, TNS %.1f ps" \
  $worst [expr {min($worst, 0)}] $tns]
report_checks -scenes slow -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $results_dir/3_place_paths.rpt
report_checks -scenes slow -path_delay max -group_path_count 50 -format end > $results_dir/3_place_endpoints.rpt
report_checks -scenes fast -path_delay min -group_path_count 10 -format end > $results_dir/3_place_hold.rpt
report_design_area
report_cell_usage -verbose -file $results_dir/3_place_cells.rpt

# Count the cells by threshold flavour, against the SLVT share of the specification
set flavours [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set cells [::tcl::mathop::+ {*}[dict values $flavours]]
puts [format "Cells: %d placed, LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $cells \
  [expr {100.0 * [dict get $flavours L] / $cells}] [expr {100.0 * [dict get $flavours R] / $cells}] \
  [expr {100.0 * [dict get $flavours SL] / $cells}]]

# Save, leaving the taps out of the netlist
save_stage 3_place
set taps [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
  expr {[[$inst getMaster] getType] eq "CORE_WELLTAP" ? [[$inst getMaster] getName] : "-"}
}]]
write_verilog -remove_cells [lsearch -all -inline -not -exact $taps -] $results_dir/3_place.v
