# Congestion map of a placed layout: the router's table and its congestion for each routing cell
# flow/scripts/congestion_image.py draws the map.

source [file join [file dirname [file dirname [file normalize [info script]]]] config.tcl]
if {[info exists ::env(LAYOUT_SETTINGS)]} {
  source $::env(LAYOUT_SETTINGS)
}
foreach name {CONGESTION_DEF CONGESTION_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "Congestion: FAIL, $name is not set"
    exit 1
  }
}

# Read the views and the placed layout
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $threshold_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
if {[catch {read_def $::env(CONGESTION_DEF)} error]} {
  puts "Congestion: FAIL, cannot read $::env(CONGESTION_DEF): $error"
  exit 1
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route globally as the routing stage does, and keep the router's table
tee -variable messages {
  global_route -allow_congestion -verbose -congestion_report_file $::env(CONGESTION_REPORT)
}
set table [regexp -all -inline -line {^(?:Layer|M\d|Total)\s.*$} $messages]
if {[llength $table] == 0} {
  puts "Congestion: FAIL, no congestion table in the router's report"
  exit 1
}
foreach line $table {
  puts "Congestion: $line"
}

# Write the router's congestion of each routing cell
# The map is filled only in a session with the GUI (openroad -gui, offscreen).
if {[catch {gui::dump_heatmap Routing $::env(CONGESTION_REPORT).csv} error]} {
  puts "Congestion: FAIL, no congestion map: $error"
  exit 1
}
puts "Congestion: map written to $::env(CONGESTION_REPORT).csv"
