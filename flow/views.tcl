# Hand-off views

source [file join [file dirname [file normalize [info script]]] setup.tcl]
set views_dir $::env(VIEWS_DIR)
if {![info exists view_name]} {
  set view_name $design_name
}
file mkdir $views_dir/work

# Load one corner in each session
# With two corners loaded, the fast model can take the slow corner's clock-to-output, which would hide hold misses at the top.
if {[llength $corners] != 1} {
  error "Views: one corner a session, LAYOUT_CORNERS names $corners"
}
set corner [lindex $corners 0]
set process [dict get {slow ss fast ff} $corner]
set mode [expr {[info exists ::env(VIEWS_MODE)] ? $::env(VIEWS_MODE) : "func"}]
puts "Views: $corner corner, $mode mode"

# Put the project's own title line in place of the writer's first comment line
# The committed views are compared with rebuilt ones, so the title names the make target, not a date.
proc retitle {path comment} {
  global tool_view_stamp
  set handle [open $path]
  set text [read $handle]
  close $handle
  set lines [split $text \n]
  if {$tool_view_stamp ne "" && [regexp $tool_view_stamp [lindex $lines 0]]} {
    set lines [lrange $lines 1 end]
  }
  set handle [open $path w]
  puts $handle $comment
  puts -nonewline $handle [join $lines \n]
  close $handle
}

# Read the final layout and its extracted parasitics
read_db $results_dir/6_final.odb
read_spef $results_dir/6_final.spef

# Write the constraints of a mode as applied, and nothing else
if {[info exists ::env(VIEWS_SDC_ONLY)] && $::env(VIEWS_SDC_ONLY)} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  set constraints $views_dir/$design_name.$mode.sdc
  write_sdc -map_hpins $constraints
  retitle $constraints "# bega_bse $mode mode constraints as applied, written by make views (flow/views.tcl)"
  puts "Views: wrote $constraints"
  exit
}

# Copy the constraints without their input drivers
# The timing model counts the clock port's driving cell into every arc, so it is written without set_driving_cell.
set handle [open $sdc_file]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle
set lines [split $text \n]
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
puts "Views: [expr {[llength $lines] - [llength $kept]}] set_driving_cell lines left out of [file tail $sdc_file]"
set sdc_file $views_dir/work/[file rootname [file tail $sdc_file]]_$corner.sdc
set handle [open $sdc_file w]
puts -nonewline $handle [join $kept \n]
close $handle

# Apply the constraints to the routed design
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Write the timing model of this corner
set library $views_dir/${view_name}_$process.lib
write_timing_model -scene $corner -library_name ${view_name}_$process -cell_name $design_name $library
retitle $library "/* $view_name timing model, $corner corner, func mode, written by make views (flow/views.tcl) */"
puts "Views: wrote $library"

# Write the abstract and the netlist, which hold for every corner
if {[info exists ::env(VIEWS_LIBERTY_ONLY)] && $::env(VIEWS_LIBERTY_ONLY)} {
  exit
}
set block [ord::get_db_block]
write_abstract_lef -bloat_occupied_layers $views_dir/$design_name.lef
retitle $views_dir/$design_name.lef "# bega_bse abstract, written by make views (flow/views.tcl)"
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
puts [format "Views: wrote %s, %g x %g um, %d pins" $views_dir/$design_name.lef \
  [expr {double([$die dx]) / $units}] [expr {double([$die dy]) / $units}] [llength [$block getBTerms]]]

# Leave taps and fillers out of the netlist
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {[[[ord::get_db] findMaster $master] getType] in {CORE_WELLTAP CORE_SPACER}} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $views_dir/$design_name.v
puts "Views: wrote $views_dir/$design_name.v"
