# Trial placement paths

# Stop with the reasons
proc fail {reasons} {
  puts "Trial paths: FAIL, [join $reasons {; }]"
  exit 1
}

# Library pin name of a pin, empty for a port
proc pin_role {pin} {
  if {[catch {get_property $pin lib_pin_name} name]} {
    return ""
  }
  return $name
}

# Take the inputs from the environment
set inputs [dict create]
foreach name {TRIAL_DEF TRIAL_SDC TRIAL_RESULTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail [list "$name is not set"]
  }
  dict set inputs $name [file normalize $::env($name)]
}
foreach name {TRIAL_DEF TRIAL_SDC} {
  if {![file readable [dict get $inputs $name]]} {
    fail [list "cannot read [dict get $inputs $name] ($name)"]
  }
}
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) eq ""} {
  unset ::env(LAYOUT_SETTINGS)
}
set settings "flow/config.tcl alone"
if {[info exists ::env(LAYOUT_SETTINGS)]} {
  set ::env(LAYOUT_SETTINGS) [file normalize $::env(LAYOUT_SETTINGS)]
  if {![file readable $::env(LAYOUT_SETTINGS)]} {
    fail [list "cannot read $::env(LAYOUT_SETTINGS) (LAYOUT_SETTINGS)"]
  }
  set settings "flow/config.tcl and $::env(LAYOUT_SETTINGS)"
}
set def_file [dict get $inputs TRIAL_DEF]

# Read the kit at both corners, without the layout tool's hooks
unset -nocomplain ::env(LAYOUT_TOOL_HOOKS)
set ::env(LAYOUT_RESULTS) [dict get $inputs TRIAL_RESULTS]
set ::env(LAYOUT_SDC) [dict get $inputs TRIAL_SDC]
set ::env(LAYOUT_CORNERS) {slow fast}
source [file join [file dirname [file dirname [file normalize [info script]]]] setup.tcl]
set report_dir $results_dir
puts "Trial paths: layout $def_file"
puts "Trial paths: settings $settings"
puts "Trial paths: constraints $sdc_file, setup at the slow corner (SS), hold at the fast corner (FF)"

# Read the stage and check that every cell is placed
if {[catch {read_def $def_file} error]} {
  fail [list "cannot read the layout: $error"]
}
set block [ord::get_db_block]
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  fail [list "$unplaced cells of [file tail $def_file] are not placed, so no distance can be read"]
}
set microns [$block getDbUnitsPerMicron]

# Look for a clock tree: buffers or inverters on the net of the clk port
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  fail [list "the layout has no clk port on a net"]
}
set tree_cells 0
foreach iterm [[$clock_port getNet] getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set instance [[sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] instance]
  if {[get_property $instance is_buffer] || [get_property $instance is_inverter]} {
    incr tree_cells
  }
}

# Read the func constraints and estimate the wires from the placement
# With a tree, the wires are estimated once before the constraints too, because the SDC takes its port budgets
# from the mean clock arrival on the tree.
if {$tree_cells > 0} {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  set ::clock_tree_built 1
} else {
  unset -nocomplain ::clock_tree_built
}
if {[catch {read_constraints} error]} {
  fail [list $error]
}
if {$tree_cells > 0} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement
if {$tree_cells > 0} {
  puts "Trial paths: clocks propagated through the tree, $tree_cells [expr {$tree_cells == 1 ? "buffer" : "buffers or inverters"}] on the clk net"
} else {
  puts "Trial paths: ideal clocks, no buffer or inverter on the clk net"
}
puts "Trial paths: parasitics estimated from the placement"
set period [[get_clocks clk] period]
puts [format "Trial paths: whole design, worst setup %.1f ps at SS, worst hold %.1f ps at FF" \
  [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}] \
  [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e12}]]

# Output pins of an instance
proc output_pins {instance} {
  return [get_pins -quiet -of_objects $instance -filter "direction == output"]
}

# Whether an instance is a macro
proc is_macro {instance} {
  return [[[sta::sta_to_db_inst $instance] getMaster] isBlock]
}

# Register cells that match the patterns, each pattern matching at least one
proc find_registers {patterns faults_name} {
  upvar 1 $faults_name faults
  global register_names
  set found {}
  foreach pattern $patterns {
    set matched 0
    foreach cell [get_cells -quiet $pattern] {
      if {[dict exists $register_names [get_full_name $cell]]} {
        dict set found [get_full_name $cell] $cell
        incr matched
      }
    }
    if {$matched == 0} {
      lappend faults "no register matches $pattern"
    }
  }
  return $found
}

# Macros that match the patterns, which together must match at least one
proc find_macros {patterns faults_name} {
  upvar 1 $faults_name faults
  set found {}
  foreach pattern $patterns {
    foreach cell [get_cells -quiet $pattern] {
      if {[is_macro $cell]} {
        dict set found [get_full_name $cell] $cell
      }
    }
  }
  if {[dict size $found] == 0} {
    lappend faults "no macro matches [join $patterns { or }]"
  }
  return $found
}

# Timing endpoints in the fan-out of the pins, without the scan pins
# Arcs are traced whether enabled or not, so that a disabled arc leaves its endpoint untimed instead of unseen.
proc fanout_endpoints {pins} {
  set found {}
  if {[llength $pins] == 0} {
    return $found
  }
  foreach pin [get_fanout -from $pins -flat -endpoints_only -trace_arcs all] {
    if {[pin_role $pin] ni {SI SE}} {
      dict set found [get_full_name $pin] $pin
    }
  }
  return $found
}

# Count of the endpoints that a class leaves out, with the first of them
proc left_out {names} {
  if {[llength $names] == 0} {
    return "no other endpoint"
  }
  return "[llength $names] other endpoints left out (first [lindex [lsort $names] 0])"
}

# Centre of a pin in microns
proc pin_location {pin} {
  global microns
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "[get_full_name $pin] has no place in the layout"
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {double($x) / $microns}] [expr {double($y) / $microns}]]
}

# Manhattan distance between two pins in microns
proc manhattan {from to} {
  lassign [pin_location $from] x0 y0
  lassign [pin_location $to] x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# First output pin of a path, the pin that launches its data
proc launch_pin {points} {
  foreach point $points {
    set pin [$point pin]
    if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
      return $pin
    }
  }
  return [[lindex $points 0] pin]
}

# Worst setup path at SS and worst hold path at FF to each endpoint, through the pins that start a class
# Path ends last only until the next search, so every value is read off them here.
proc time_hop {hop through_pins end_pins} {
  global period
  set found [dict create]
  set count [llength $end_pins]
  if {[llength $through_pins] == 0 || $count == 0} {
    return $found
  }
  foreach {check min_max scene} {setup max slow hold min fast} {
    set path_ends [find_timing_paths -through $through_pins -to $end_pins -path_delay $min_max -scenes $scene \
      -group_path_count [expr {$count + 10}] -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach path_end $path_ends {
      if {[$path_end is_unconstrained]} {
        continue
      }
      set end [$path_end pin]
      set name [get_full_name $end]
      if {[dict exists $found $name $check]} {
        continue
      }
      set launch [launch_pin [get_property $path_end points]]
      dict set found $name pin $end
      dict set found $name hop $hop
      dict set found $name $check [expr {[$path_end slack] * 1e12}]
      dict set found $name ${check}_launch $launch
      if {$check eq "setup"} {
        dict set found $name distance [manhattan $launch $end]
        dict set found $name cycles [expr {round(([$path_end data_required_time] - [$path_end target_clk_delay]) / $period)}]
        dict set found $name path_delay [$path_end is_path_delay]
      }
    }
  }
  return $found
}

# Short name of a library cell
proc short_cell {pin} {
  return [regsub {_ASAP7_75t_} [get_property [get_cells -of_objects $pin] ref_name] _]
}

# Describe the worst path of a check in one line, and write it in full
proc report_worst {label check launch end report} {
  global tree_cells
  set min_max [dict get {setup max hold min} $check]
  set scene [dict get {setup slow hold fast} $check]
  set path_ends [find_timing_paths -through $launch -to $end -path_delay $min_max -scenes $scene \
    -group_path_count 1 -endpoint_path_count 1]
  if {[llength $path_ends] == 0} {
    return "no path found again"
  }
  set path_end [lindex $path_ends 0]

  # Read every value off the path end first, because a later query of the timer can free it
  set arrival [expr {[$path_end data_arrival_time] * 1e12}]
  set required [expr {[$path_end data_required_time] * 1e12}]
  set capture_clock [expr {[$path_end target_clk_delay] * 1e12}]
  set points [lmap point [get_property $path_end points] {$point pin}]
  set trace [[$path_end path] pins]
  set cells {}
  foreach pin $points {
    if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
      lappend cells [short_cell $pin]
    }
  }
  set stages [llength $cells]
  if {$stages > 8} {
    set cells [concat [lrange $cells 0 2] [list "([expr {$stages - 5}] more)"] [lrange $cells end-1 end]]
  }

  # Take the launch clock at the clock pin that comes before the launching pin in the trace, which runs backwards
  # The pin's arrival is the worst over both corners, which is the slow corner's for setup and the fast corner's
  # for hold.
  set launch_clock ""
  set index [lsearch -exact [lmap pin $trace {get_full_name $pin}] [get_full_name $launch]]
  if {$index >= 0 && $index + 1 < [llength $trace]} {
    set clock_pin [lindex $trace $index+1]
    set launch_clock [get_property $clock_pin arrival_${min_max}_rise]
  }
  set launch_clock [expr {[string is double -strict $launch_clock] ? [format "%.1f ps" $launch_clock] : "unknown"}]
  set clocks [format "launch clock %s, capture clock %.1f ps" $launch_clock $capture_clock]
  if {$tree_cells == 0} {
    set clocks "ideal clocks"
  }
  set text [format "%d %s (%s), arrival %.1f ps, required %.1f ps, %s" $stages \
    [expr {$stages == 1 ? "cell" : "cells"}] [join $cells { > }] $arrival $required $clocks]
  set handle [open $report a]
  puts $handle "$label, worst $check path at [dict get {setup SS hold FF} $check]: $text"
  close $handle
  report_checks -through $launch -to $end -path_delay $min_max -scenes $scene -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 >> $report
  return $text
}

# Print one hop of a class
proc report_hop {name label timed expected} {
  set setup ""
  set hold ""
  set longest 0.0
  set worst ""
  dict for {end record} $timed {
    if {[dict exists $record setup] && ($setup eq "" || [dict get $record setup] < $setup)} {
      set setup [dict get $record setup]
      set worst [format "%s -> %s, %.1f um" [get_full_name [dict get $record setup_launch]] $end [dict get $record distance]]
    }
    if {[dict exists $record hold] && ($hold eq "" || [dict get $record hold] < $hold)} {
      set hold [dict get $record hold]
    }
    if {[dict exists $record distance] && [dict get $record distance] > $longest} {
      set longest [dict get $record distance]
    }
  }
  set setup [expr {$setup eq "" ? "none" : [format "%.1f ps" $setup]}]
  set hold [expr {$hold eq "" ? "none" : [format "%.1f ps" $hold]}]
  puts [format "Trial paths:   %s, %s: %d of %d endpoints timed, worst setup %s, worst hold %s, longest %.1f um, worst path %s" \
    $name $label [dict size $timed] $expected $setup $hold $longest $worst]
}

# Time a class over its hops, then print its line and write its reports
# A hop is a label, the pins that launch it and its endpoints. An endpoint reached in more than one hop keeps
# the worst of its slacks.
proc report_class {name hops faults_name} {
  upvar 1 $faults_name faults
  global report_dir
  set endpoints [dict create]
  foreach hop $hops {
    lassign $hop label through_pins end_pins
    set timed [time_hop $label $through_pins [dict values $end_pins]]
    if {[llength $hops] > 1} {
      report_hop $name $label $timed [dict size $end_pins]
    }
    dict for {end record} $timed {
      if {![dict exists $endpoints $end]} {
        dict set endpoints $end $record
        continue
      }
      foreach check {setup hold} {
        if {[dict exists $record $check] && (![dict exists $endpoints $end $check] ||
            [dict get $record $check] < [dict get $endpoints $end $check])} {
          foreach key [dict keys $record] {
            if {[string match ${check}* $key] || ($check eq "setup" && $key in {distance cycles path_delay hop})} {
              dict set endpoints $end $key [dict get $record $key]
            }
          }
        }
      }
    }
    dict for {end pin} $end_pins {
      if {![dict exists $endpoints $end]} {
        dict set endpoints $end [dict create pin $pin hop $label]
      }
    }
  }

  # Check that every endpoint is timed over one cycle, without a path delay
  set count [dict size $endpoints]
  if {$count == 0} {
    lappend faults "$name, no endpoint found"
    puts "Trial paths: $name: no endpoint found"
    return
  }
  foreach check {setup hold} {
    set untimed [lsearch -all -inline -not [lmap {end record} $endpoints {
      expr {[dict exists $record $check] ? "" : $end}
    }] ""]
    if {[llength $untimed] > 0} {
      lappend faults "$name, [llength $untimed] of $count endpoints have no $check path from the class (first [lindex $untimed 0])"
    }
  }
  set cycles_off 0
  set path_delays 0
  dict for {end record} $endpoints {
    if {[dict exists $record cycles] && [dict get $record cycles] != 1} {
      incr cycles_off
    }
    if {[dict exists $record path_delay] && [dict get $record path_delay]} {
      incr path_delays
    }
  }
  if {$cycles_off > 0} {
    lappend faults "$name, $cycles_off paths are not timed over one clock cycle"
  }
  if {$path_delays > 0} {
    lappend faults "$name, $path_delays paths take a path delay exception"
  }

  # Find the worst setup, the worst hold and the longest distance
  set worst_setup ""
  set worst_hold ""
  set longest ""
  dict for {end record} $endpoints {
    if {[dict exists $record setup] && ($worst_setup eq "" || [dict get $record setup] < [dict get $endpoints $worst_setup setup])} {
      set worst_setup $end
    }
    if {[dict exists $record hold] && ($worst_hold eq "" || [dict get $record hold] < [dict get $endpoints $worst_hold hold])} {
      set worst_hold $end
    }
    if {[dict exists $record distance] && ($longest eq "" || [dict get $record distance] > [dict get $endpoints $longest distance])} {
      set longest $end
    }
  }
  if {$worst_setup eq "" || $worst_hold eq ""} {
    lappend faults "$name, not timed"
    puts "Trial paths: $name: $count endpoints, not timed"
    return
  }

  # Write every endpoint, the worst setup first
  set rows {}
  dict for {end record} $endpoints {
    set fields {}
    foreach key {setup hold distance} {
      lappend fields [expr {[dict exists $record $key] ? [format %.1f [dict get $record $key]] : "-"}]
    }
    set start [expr {[dict exists $record setup_launch] ? [get_full_name [dict get $record setup_launch]] : "-"}]
    lappend rows [list {*}$fields [dict get $record hop] $start $end]
  }
  set rows [lsort -command {apply {{a b} {
    set x [lindex $a 0]
    set y [lindex $b 0]
    if {$x eq "-"} {
      return -1
    }
    if {$y eq "-"} {
      return 1
    }
    return [expr {$x < $y ? -1 : ($x > $y ? 1 : 0)}]
  }}} $rows]
  set handle [open [file join $report_dir ${name}_endpoints.tsv] w]
  puts $handle [join {setup_slack_ss_ps hold_slack_ff_ps distance_um hop setup_startpoint endpoint} \t]
  foreach row $rows {
    puts $handle [join $row \t]
  }
  close $handle

  # Print the class line, then the worst paths in a few words
  set setup_record [dict get $endpoints $worst_setup]
  set hold_record [dict get $endpoints $worst_hold]
  set setup_launch [dict get $setup_record setup_launch]
  set hold_launch [dict get $hold_record hold_launch]
  puts [format "Trial paths: %s: %d endpoints, worst setup %.1f ps at SS, worst hold %.1f ps at FF,\
    longest launch-to-capture distance %.1f um, worst path %s -> %s" $name $count [dict get $setup_record setup] \
    [dict get $hold_record hold] [dict get $endpoints $longest distance] [get_full_name $setup_launch] $worst_setup]
  set report [file join $report_dir $name.rpt]
  set handle [open $report w]
  puts $handle [format "%s: %d endpoints, longest launch-to-capture distance %.1f um, from %s to %s" $name $count \
    [dict get $endpoints $longest distance] [get_full_name [dict get $endpoints $longest setup_launch]] $longest]
  puts $handle [format "Worst setup path: %.1f um from launch to capture\n" [dict get $setup_record distance]]
  close $handle
  set text [report_worst $name setup $setup_launch [dict get $setup_record pin] $report]
  puts [format "Trial paths:   %s, worst setup path: %.1f um, %s" $name [dict get $setup_record distance] $text]
  set text [report_worst $name hold $hold_launch [dict get $hold_record pin] $report]
  puts [format "Trial paths:   %s, worst hold path: %.1f um, %s -> %s, %s" $name [manhattan $hold_launch \
    [dict get $hold_record pin]] [get_full_name $hold_launch] $worst_hold $text]
}

# Index the registers by name
set register_names [dict create]
foreach cell [all_registers -edge_triggered -cells] {
  dict set register_names [get_full_name $cell] 1
}
set faults {}
set class_names {}

# Valid fan-out: the S1 valid of the ingest and its copies, found by their names in the RTL, to the enables and
# clock gates of the array columns and correlators
puts "Trial paths: finding valid_fanout"
set class_faults {}
set valid_patterns {
  u_ingest.beat_valid*
  u_codebook.valid_s2* u_codebook.array_valid*
  *u_array_column.valid_s*_copy* *u_array_column.end_valid_s7_copy* *u_array_column.sum_valid_copy*
  *u_correlator.step_copy* *u_correlator.*_load* *u_correlator.power_pending*
}
set valid_scope {*u_array_column.* *u_correlator.*}
set valid_registers [find_registers $valid_patterns class_faults]
set valid_outputs {}
foreach cell [dict values $valid_registers] {
  lappend valid_outputs {*}[output_pins $cell]
}
set valid_endpoints [dict create]
dict for {end pin} [fanout_endpoints $valid_outputs] {
  foreach pattern $valid_scope {
    if {[string match $pattern $end]} {
      dict set valid_endpoints $end $pin
    }
  }
}
set gates 0
set missed {}
foreach pattern $valid_scope {
  foreach gate [get_cells -quiet -filter "is_clock_gate == 1" $pattern] {
    incr gates
    if {![dict exists $valid_endpoints [get_full_name $gate]/ENA]} {
      lappend missed [get_full_name $gate]/ENA
    }
  }
}
if {[llength $missed] > 0} {
  lappend class_faults "valid_fanout, [llength $missed] of $gates clock gates of the array columns and correlators are not reached (first [lindex $missed 0])"
}
puts "Trial paths:   valid_fanout, [dict size $valid_registers] valid registers to [dict size $valid_endpoints] endpoints,\
  [expr {$gates - [llength $missed]}] of $gates clock gates of the array columns and correlators"
lappend faults {*}$class_faults
report_class valid_fanout [list [list "valid registers" $valid_outputs $valid_endpoints]] faults
lappend class_names valid_fanout

# Codebook read: each codebook macro's read data to the weight registers at the column edge
puts "Trial paths: finding codebook_read"
set class_faults {}
set codebook_macros [find_macros u_codebook.g_macro*.u_sram.u_macro class_faults]
set weight_registers [find_registers {u_codebook.g_macro*.g_weight_bank*.bits*} class_faults]
set read_pins {}
set read_ends [dict create]
set other {}
dict for {macro cell} $codebook_macros {
  set pins [output_pins $cell]
  lappend read_pins {*}$pins
  set own 0
  dict for {end pin} [fanout_endpoints $pins] {
    if {[dict exists $weight_registers [get_full_name [get_cells -of_objects $pin]]]} {
      dict set read_ends $end $pin
      incr own
    } else {
      lappend other $end
    }
  }
  if {$own == 0} {
    lappend class_faults "codebook_read, the read data of $macro reaches no weight register"
  }
}
set loaded [dict create]
dict for {end pin} $read_ends {
  dict set loaded [get_full_name [get_cells -of_objects $pin]] 1
}
if {[dict size $loaded] < [dict size $weight_registers]} {
  lappend class_faults "codebook_read, [expr {[dict size $weight_registers] - [dict size $loaded]}] weight registers are not loaded from the macro read data"
}
puts "Trial paths:   codebook_read, [llength $read_pins] read data pins of [dict size $codebook_macros] macros to\
  [dict size $read_ends] of [dict size $weight_registers] weight registers, [left_out $other]"
lappend faults {*}$class_faults
report_class codebook_read [list [list "read data" $read_pins $read_ends]] faults
lappend class_names codebook_read

# Codebook write: the ingest's word register to the write registers that drive each macro's write data
puts "Trial paths: finding codebook_write"
set class_faults {}
set word_registers [find_registers {u_ingest.g_word_part*.g_slice*.bits*} class_faults]
set write_registers [find_registers {u_codebook.g_macro*.g_write_bank*.bits*} class_faults]
set word_outputs {}
foreach cell [dict values $word_registers] {
  lappend word_outputs {*}[output_pins $cell]
}
set write_ends [dict create]
set other {}
dict for {end pin} [fanout_endpoints $word_outputs] {
  if {[dict exists $write_registers [get_full_name [get_cells -of_objects $pin]]]} {
    dict set write_ends $end $pin
  } else {
    lappend other $end
  }
}
set loaded [dict create]
dict for {end pin} $write_ends {
  dict set loaded [get_full_name [get_cells -of_objects $pin]] 1
}
if {[dict size $loaded] < [dict size $write_registers]} {
  lappend class_faults "codebook_write, [expr {[dict size $write_registers] - [dict size $loaded]}] write registers are not loaded from the word register"
}

# Check that the write registers drive the write data of the codebook macros
set written [dict create]
set undriven 0
dict for {name cell} $write_registers {
  set macro_loads 0
  dict for {end pin} [fanout_endpoints [output_pins $cell]] {
    set instance [get_cells -of_objects $pin]
    if {[is_macro $instance]} {
      dict set written [get_full_name $instance] 1
      incr macro_loads
    }
  }
  if {$macro_loads == 0} {
    incr undriven
  }
}
if {$undriven > 0} {
  lappend class_faults "codebook_write, $undriven write registers drive no macro input"
}
puts "Trial paths:   codebook_write, [dict size $word_registers] word registers to [dict size $write_ends] of\
  [dict size $write_registers] write registers, which drive [dict size $written] macros\
  ([join [lsort [dict keys $written]] {, }]), [left_out $other]"
lappend faults {*}$class_faults
report_class codebook_write [list [list "word register" $word_outputs $write_ends]] faults
lappend class_names codebook_write

# Filter reads: the filtered-power macros' read data, register by register through the filter, to the ranker
# Each hop starts at the filter registers that the one before reached. The write-back to the macros and the
# control of the filter are not part of it.
puts "Trial paths: finding filter_reads"
set class_faults {}
set power_macros [find_macros {u_filter.power_bank*.u_sram.u_macro u_filter.power_pair*.u_sram.u_macro} class_faults]
set from_pins {}
dict for {macro cell} $power_macros {
  lappend from_pins {*}[output_pins $cell]
}
set expanded [dict create]
set filter_hops {}
set ranker_ends [dict create]
set write_back 0
set other {}
for {set hop 1} {$hop <= 8 && [llength $from_pins] > 0} {incr hop} {
  set hop_ends [dict create]
  set next_cells {}
  dict for {end pin} [fanout_endpoints $from_pins] {
    set instance [get_cells -of_objects $pin]
    set cell_name [get_full_name $instance]
    if {[is_macro $instance]} {
      incr write_back
    } elseif {[string match u_ranker.* $cell_name]} {
      dict set hop_ends $end $pin
      dict set ranker_ends $end $pin
    } elseif {[string match u_filter.* $cell_name]} {
      dict set hop_ends $end $pin
      if {[dict exists $register_names $cell_name] && ![dict exists $expanded $cell_name]} {
        dict set expanded $cell_name 1
        lappend next_cells $instance
      }
    } else {
      lappend other $end
    }
  }
  set label [expr {$hop == 1 ? "hop 1, macro read data" : "hop $hop"}]
  lappend filter_hops [list $label $from_pins $hop_ends]
  set ranked [llength [lsearch -all -glob [dict keys $hop_ends] u_ranker.*]]
  puts "Trial paths:   filter_reads, $label: [llength $from_pins] launching pins to [dict size $hop_ends] endpoints,\
    $ranked in the ranker"
  set from_pins {}
  foreach cell $next_cells {
    lappend from_pins {*}[output_pins $cell]
  }
}
set ranker_inputs [lsearch -all -inline -not -glob [lmap end [dict keys $ranker_ends] {
  get_full_name [get_cells -of_objects [dict get $ranker_ends $end]]
}] u_ranker.lane_bank*.stored*]
if {[dict size $ranker_ends] == 0} {
  lappend class_faults "filter_reads, the read data reaches no ranker register"
} elseif {[llength $ranker_inputs] > 0} {
  lappend class_faults "filter_reads, the read data reaches [llength $ranker_inputs] ranker registers beyond its input registers (first [lindex $ranker_inputs 0])"
}
puts "Trial paths:   filter_reads, [dict size $power_macros] macros through [dict size $expanded] filter registers to\
  [dict size $ranker_ends] ranker input registers, $write_back write-back pins and [left_out $other]"
lappend faults {*}$class_faults
report_class filter_reads $filter_hops faults
lappend class_names filter_reads

# PRB power: each column's correlator to the registers of the accumulate unit
foreach column {1 0} {
  set name prb_power_column$column
  puts "Trial paths: finding $name"
  set class_faults {}
  set prefix "g_column\[$column\].u_correlator."
  set correlator_outputs {}
  foreach cell [get_cells -quiet "${prefix}*"] {
    if {[dict exists $register_names [get_full_name $cell]]} {
      lappend correlator_outputs {*}[output_pins $cell]
    }
  }
  set power_ends [dict create]
  dict for {end pin} [fanout_endpoints $correlator_outputs] {
    if {[string match u_accumulate.* $end]} {
      dict set power_ends $end $pin
    }
  }
  set power_starts [dict create]
  set power_outputs {}
  if {[dict size $power_ends] > 0} {
    foreach pin [get_fanin -to [dict values $power_ends] -flat -startpoints_only -trace_arcs all] {
      set cell [get_cells -of_objects $pin]
      set cell_name [get_full_name $cell]
      if {[string first $prefix $cell_name] == 0 && ![dict exists $power_starts $cell_name]} {
        dict set power_starts $cell_name 1
        lappend power_outputs {*}[output_pins $cell]
      }
    }
  }
  if {[llength $correlator_outputs] == 0} {
    lappend class_faults "$name, no register matches ${prefix}*"
  } elseif {[dict size $power_ends] == 0} {
    lappend class_faults "$name, no register of ${prefix}* reaches u_accumulate"
  }
  puts "Trial paths:   $name, [dict size $power_starts] correlator registers to [dict size $power_ends] endpoints in u_accumulate"
  lappend faults {*}$class_faults
  report_class $name [list [list "correlator to accumulate" $power_outputs $power_ends]] faults
  lappend class_names $name

  # Read the power's next hop inside the accumulate unit as well, from the held power to the sum
  # It is printed for the reader and is not part of the class, because the long wire can lie on either hop.
  set held_outputs {}
  dict for {end pin} $power_ends {
    set cell [get_cells -of_objects $pin]
    if {[string match u_accumulate.held_power* [get_full_name $cell]]} {
      lappend held_outputs {*}[output_pins $cell]
    }
  }
  set onward_ends [dict create]
  dict for {end pin} [fanout_endpoints [lsort -unique $held_outputs]] {
    if {[string match u_accumulate.* $end] && ![is_macro [get_cells -of_objects $pin]]} {
      dict set onward_ends $end $pin
    }
  }
  report_hop $name "held power to the next registers of u_accumulate, not part of the class" \
    [time_hop onward [lsort -unique $held_outputs] [dict values $onward_ends]] [dict size $onward_ends]
}

# Time the classes below after the others, because an earlier class can reorder the rows of equal slack in the
# endpoint lists of the classes after it.

# Beam sums: each array column's sum registers to the registers of its own correlator that capture them
foreach column {1 0} {
  set name beam_sum_column$column
  puts "Trial paths: finding $name"
  set class_faults {}
  set column_prefix "g_column\[$column\].u_array_column."
  set correlator_prefix "g_column\[$column\].u_correlator."
  set sum_registers [find_registers [list "${column_prefix}sum_re*" "${column_prefix}sum_im*"] class_faults]
  set sum_outputs {}
  foreach cell [dict values $sum_registers] {
    lappend sum_outputs {*}[output_pins $cell]
  }
  set beam_ends [dict create]
  set other {}
  dict for {end pin} [fanout_endpoints $sum_outputs] {
    if {[string first $correlator_prefix $end] == 0} {
      dict set beam_ends $end $pin
    } else {
      lappend other $end
    }
  }

  # Check that every sum register reaches the correlator
  set reaching [dict create]
  if {[dict size $beam_ends] > 0} {
    foreach pin [get_fanin -to [dict values $beam_ends] -flat -startpoints_only -trace_arcs all] {
      set cell_name [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $sum_registers $cell_name]} {
        dict set reaching $cell_name 1
      }
    }
  }
  if {[dict size $sum_registers] > 0 && [dict size $beam_ends] == 0} {
    lappend class_faults "$name, no sum register of ${column_prefix}* reaches ${correlator_prefix}*"
  } elseif {[dict size $reaching] < [dict size $sum_registers]} {
    lappend class_faults "$name, [expr {[dict size $sum_registers] - [dict size $reaching]}] sum registers reach no register of ${correlator_prefix}*"
  }
  puts "Trial paths:   $name, [dict size $sum_registers] sum registers to [dict size $beam_ends] endpoints in\
    [string trimright $correlator_prefix .], [left_out $other]"
  lappend faults {*}$class_faults
  report_class $name [list [list "array column to correlator" $sum_outputs $beam_ends]] faults
  lappend class_names $name
}

# Filter writes: the filter's update registers to the write data of the filtered-power macros
puts "Trial paths: finding filter_writes"
set class_faults {}
set update_registers [find_registers {u_filter.power_bank*.update_stored*} class_faults]
set update_outputs {}
foreach cell [dict values $update_registers] {
  lappend update_outputs {*}[output_pins $cell]
}
set write_data_pins [dict create]
dict for {macro cell} $power_macros {
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    if {[string match wd_in* [pin_role $pin]]} {
      dict set write_data_pins [get_full_name $pin] $pin
    }
  }
}
set write_data_ends [dict create]
set other {}
dict for {end pin} [fanout_endpoints $update_outputs] {
  if {[dict exists $write_data_pins $end]} {
    dict set write_data_ends $end $pin
  } else {
    lappend other $end
  }
}
if {[dict size $write_data_pins] == 0} {
  lappend class_faults "filter_writes, no write-data pin (wd_in) of a filtered-power macro found"
} elseif {[dict size $write_data_ends] == 0} {
  lappend class_faults "filter_writes, the update registers reach no write-data pin of the filtered-power macros"
} elseif {[dict size $write_data_ends] < [dict size $write_data_pins]} {
  lappend class_faults "filter_writes, [expr {[dict size $write_data_pins] - [dict size $write_data_ends]}] write-data pins are not driven from the update registers"
}
puts "Trial paths:   filter_writes, [dict size $update_registers] update registers to [dict size $write_data_ends] of\
  [dict size $write_data_pins] write-data pins of [dict size $power_macros] macros, [left_out $other]"
lappend faults {*}$class_faults
report_class filter_writes [list [list "update registers" $update_outputs $write_data_ends]] faults
lappend class_names filter_writes

if {[llength $faults] > 0} {
  fail $faults
}
puts "Trial paths: reports in $report_dir ([join [lmap name $class_names {format %s.rpt $name}] {, }], with an endpoint list each)"
puts "Trial paths: PASS"
