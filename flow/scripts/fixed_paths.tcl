# Fixed-path timing

# Stop with the reasons
proc fail {reasons} {
  puts "Fixed paths: FAIL, [join $reasons {; }]"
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
set inputs {}
foreach name {FIXED_DEF FIXED_SPEF FIXED_SDC_FUNC FIXED_SDC_SHIFT FIXED_RESULTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail [list "$name is not set"]
  }
  dict set inputs $name [file normalize $::env($name)]
}
foreach name {FIXED_DEF FIXED_SPEF FIXED_SDC_FUNC FIXED_SDC_SHIFT} {
  if {![file readable [dict get $inputs $name]]} {
    fail [list "cannot read [dict get $inputs $name]"]
  }
}
set def_file [dict get $inputs FIXED_DEF]
set spef_file [dict get $inputs FIXED_SPEF]
set constraint_files [dict create func [dict get $inputs FIXED_SDC_FUNC] shift [dict get $inputs FIXED_SDC_SHIFT]]

# Read the kit at the slow corner, without the layout tool's hooks
unset -nocomplain ::env(LAYOUT_TOOL_HOOKS)
set ::env(LAYOUT_RESULTS) [dict get $inputs FIXED_RESULTS]
set ::env(LAYOUT_SDC) [dict get $constraint_files func]
set ::env(LAYOUT_CORNERS) slow
source [file join [file dirname [file dirname [file normalize [info script]]]] setup.tcl]
set report_dir $results_dir
puts "Fixed paths: layout $def_file"
puts "Fixed paths: parasitics $spef_file"
puts "Fixed paths: func mode [dict get $constraint_files func], slow corner"

# Read the layout and the parasitics of the sign-off
if {[catch {read_def $def_file} error]} {
  fail [list "cannot read the layout: $error"]
}
if {[catch {tee -quiet -variable messages [list read_spef $spef_file]} error]} {
  fail [list "cannot read the parasitics: $error"]
}
set warnings [regexp -all -inline -line -nocase {^.*(?:warning|error).*$} $messages]
if {[llength $warnings] > 0} {
  foreach line [lrange $warnings 0 9] {
    puts "Fixed paths: $line"
  }
  fail [list "[llength $warnings] warnings while reading the parasitics, which may not belong to this layout"]
}

# Read the func constraints after the parasitics, with the clocks propagated
# The SDC takes its port budgets from the mean clock arrival, which the sign-off's procedures measure on the tree.
set ::clock_tree_built 1
if {[catch {read_constraints} error]} {
  fail [list $error]
}
set_propagated_clock [all_clocks]
set scene [sta::find_scene slow]
puts [format "Fixed paths: whole design, setup worst slack %.1f ps" [expr {[sta::worst_slack_scene $scene max] * 1e12}]]

# Output pins of an instance
proc output_pins {instance} {
  return [get_pins -quiet -of_objects $instance -filter "direction == output"]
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

# Worst setup path to each endpoint, and the faults of any that is untimed, over a cycle or a path delay
# The path ends last only until the next search, so the worst is reported here and only its slack returned.
proc time_endpoints {label from_option from to_pins report faults_name} {
  upvar 1 $faults_name faults
  set count [llength $to_pins]
  set path_ends [find_timing_paths $from_option $from -to $to_pins -path_delay max \
    -group_path_count [expr {$count + 10}] -endpoint_path_count 1 -unique_paths_to_endpoint]
  set period [[get_clocks clk] period]
  set timed [dict create]
  set worst ""
  set cycles_off 0
  set path_delays 0
  foreach path_end $path_ends {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    if {[$path_end is_unconstrained]} {
      continue
    }
    if {[dict exists $timed $endpoint]} {
      continue
    }
    dict set timed $endpoint [$path_end slack]
    if {[$path_end is_path_delay]} {
      incr path_delays
    }
    set cycles [expr {round(([$path_end data_required_time] - [$path_end target_clk_delay]) / $period)}]
    if {$cycles != 1} {
      incr cycles_off
    }
    if {$worst eq "" || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  set untimed [expr {$count - [dict size $timed]}]
  if {$untimed > 0} {
    set names {}
    foreach pin $to_pins {
      if {![dict exists $timed [get_full_name $pin]]} {
        lappend names [get_full_name $pin]
      }
    }
    lappend faults "$label, $untimed of $count endpoints have no timed path (first [lindex $names 0])"
  }
  if {$cycles_off > 0} {
    lappend faults "$label, $cycles_off paths are not timed over one clock cycle"
  }
  if {$path_delays > 0} {
    lappend faults "$label, $path_delays paths take a path delay exception"
  }
  if {$worst ne "" && [$worst slack] < 0} {
    set negative 0
    foreach slack [dict values $timed] {
      if {$slack < 0} {
        incr negative
      }
    }
    lappend faults [format "%s, worst slack %.1f ps, %d endpoints miss setup" $label [expr {[$worst slack] * 1e12}] $negative]
  }
  puts "Fixed paths: $label, [dict size $timed] of $count endpoints timed"
  set slack [expr {$worst eq "" ? "" : [$worst slack]}]
  report_worst $label $worst $report
  return $slack
}

# Print the worst path with its points, and write it in full
# Every value is read off the path end first, because a later query of the timer can free it.
proc report_worst {label path_end report} {
  if {$path_end eq ""} {
    puts "Fixed paths: $label, no timed path"
    return
  }
  set start_pin [get_property $path_end startpoint]
  set end_pin [get_property $path_end endpoint]
  set slack [expr {[$path_end slack] * 1e12}]
  set required [expr {[$path_end data_required_time] * 1e12}]
  set arrival [expr {[$path_end data_arrival_time] * 1e12}]
  set points {}
  foreach point [get_property $path_end points] {
    lappend points [list [$point pin] [expr {[$point arrival] * 1e12}]]
  }
  set trace [[$path_end path] pins]

  puts [format "Fixed paths: %s, worst slack %.1f ps, required %.1f ps, arrival %.1f ps" $label $slack $required $arrival]
  puts "Fixed paths:   startpoint [get_full_name $start_pin]"
  puts "Fixed paths:   endpoint [get_full_name $end_pin]"
  set index [lsearch -exact [lmap pin $trace {get_full_name $pin}] [get_full_name [lindex $points 0 0]]]
  set previous ""
  if {$index >= 0 && $index + 1 < [llength $trace]} {
    set clock_pin [lindex $trace $index+1]
    set previous [get_property $clock_pin arrival_max_rise]
    puts [format "Fixed paths:     %7s %7.1f  %s (%s)" "" $previous [get_full_name $clock_pin] \
      [get_property [get_cells -of_objects $clock_pin] ref_name]]
  }

  # List the driver pins and the endpoint, eliding the middle of a long path
  set lines {}
  foreach point $points {
    lassign $point pin time
    if {[get_property $pin direction] eq "output" || $pin eq [lindex $points end 0]} {
      set step [expr {$previous eq "" ? 0.0 : $time - $previous}]
      lappend lines [format "Fixed paths:     %7.1f %7.1f  %s (%s)" $step $time [get_full_name $pin] \
        [get_property [get_cells -of_objects $pin] ref_name]]
      set previous $time
    }
  }
  if {[llength $lines] > 12} {
    set lines [concat [lrange $lines 0 5] [list "Fixed paths:     ... [expr {[llength $lines] - 10}] more cells"] [lrange $lines end-3 end]]
  }
  puts [join $lines \n]
  report_checks -from [get_cells -of_objects $start_pin] -to $end_pin -path_delay max -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 >> $report
}

# Full names of the pins, instances, nets and library cells of a group, with the pins on its paths apart
proc group_objects {start_instances start_pins end_pins} {
  set objects [dict create pin {} path {} instance {} net {} cell {}]
  set ahead [dict create]
  foreach pin [get_fanout -from $start_pins -flat -trace_arcs all] {
    dict set ahead [get_full_name $pin] 1
  }
  foreach pin [concat [get_fanin -to $end_pins -flat -trace_arcs all] $start_pins $end_pins] {
    if {[dict exists $ahead [get_full_name $pin]] || $pin in $start_pins} {
      dict set objects path [get_full_name $pin] $pin
    }
  }
  foreach pin [concat [get_pins -of_objects $start_instances] [dict values [dict get $objects path]]] {
    dict set objects pin [get_full_name $pin] $pin
    set instance [get_cells -of_objects $pin]
    dict set objects instance [get_full_name $instance] 1
    dict set objects cell [get_property $instance ref_name] 1
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict set objects net [get_full_name $net] 1
    }
  }
  return $objects
}

set register_names [dict create]
foreach cell [all_registers -edge_triggered -cells] {
  dict set register_names [get_full_name $cell] 1
}
set faults {}
set valid_report [file join $report_dir fixed_paths_valid.rpt]
set codebook_report [file join $report_dir fixed_paths_codebook.rpt]
close [open $valid_report w]
close [open $codebook_report w]

# Find the S1 valid of the ingest and its copies by their names in the RTL
set valid_patterns {
  u_ingest.beat_valid*
  u_codebook.valid_s2* u_codebook.array_valid*
  *u_array_column.valid_s*_copy* *u_array_column.end_valid_s7_copy* *u_array_column.sum_valid_copy*
  *u_correlator.step_copy* *u_correlator.*_load* *u_correlator.power_pending*
}
set valid_registers [find_registers $valid_patterns faults]
set ingest_valid [lsearch -all -inline -glob [dict keys $valid_registers] [lindex $valid_patterns 0]]
puts "Fixed paths: valid group, [dict size $valid_registers] registers: the S1 valid of the ingest and its copies"

# Trace the fan-out of each copy and the loads on its own net
set valid_scope {*u_array_column.* *u_correlator.*}
set valid_endpoints [dict create]
set outside [dict create]
set reached [dict create]
set largest_load {0 ""}
set largest_reach {0 ""}
set handle [open $valid_report a]
puts $handle "Valid registers: loads on the output net, endpoints reached in the array columns and correlators"
foreach name [lsort [dict keys $valid_registers]] {
  set outputs [output_pins [dict get $valid_registers $name]]
  set loads 0
  foreach pin $outputs {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    }
  }
  set own 0
  dict for {end pin} [fanout_endpoints $outputs] {
    dict set reached [get_full_name [get_cells -of_objects $pin]] 1
    set inside 0
    foreach pattern $valid_scope {
      if {[string match $pattern $end]} {
        set inside 1
      }
    }
    if {$inside} {
      dict set valid_endpoints $end $pin
      incr own
    } else {
      dict set outside [lindex [split $end .] 0] 1
    }
  }
  puts $handle [format "%5d %5d  %s" $loads $own $name]
  if {$loads > [lindex $largest_load 0]} {
    set largest_load [list $loads $name]
  }
  if {$own > [lindex $largest_reach 0]} {
    set largest_reach [list $own $name]
  }
}
puts $handle ""
close $handle

# Check that each copy is fed by the valid chain
foreach name [dict keys $valid_registers] {
  if {$name in $ingest_valid} {
    continue
  }
  if {![dict exists $reached $name]} {
    lappend faults "valid group, $name matches a copy's name but no valid register feeds it"
  }
}

# Split the endpoints into clock-gate enables and register inputs
set gate_enables {}
set register_inputs {}
dict for {end pin} $valid_endpoints {
  if {[get_property [get_cells -of_objects $pin] is_clock_gate]} {
    lappend gate_enables $pin
  } else {
    lappend register_inputs $pin
  }
}
puts "Fixed paths: valid group, [dict size $valid_endpoints] endpoints in the array columns and correlators:\
  [llength $gate_enables] clock-gate enables, [llength $register_inputs] register inputs"
puts "Fixed paths: valid group, endpoints in [join [lsort [dict keys $outside]] {, }] are not part of it"
puts "Fixed paths: valid group, largest fan-out [lindex $largest_load 0] loads on the net of [lindex $largest_load 1]"
puts "Fixed paths: valid group, most endpoints reached [lindex $largest_reach 0] from [lindex $largest_reach 1]"
if {[dict size $valid_registers] == 0} {
  lappend faults "valid group has no start points"
}
if {[dict size $valid_endpoints] == 0} {
  lappend faults "valid group has no endpoints"
}

# Check that every clock gate of the array columns and correlators is enabled by a copy
set gates 0
set missed {}
foreach pattern $valid_scope {
  foreach gate [get_cells -quiet -filter "is_clock_gate == 1" $pattern] {
    incr gates
    set enable [get_full_name $gate]/ENA
    if {![dict exists $valid_endpoints $enable]} {
      lappend missed $enable
    }
  }
}
puts "Fixed paths: valid group, [expr {$gates - [llength $missed]}] of $gates clock gates of the array columns and correlators reached"
if {[llength $missed] > 0} {
  lappend faults "valid group, [llength $missed] clock gates of the array columns and correlators are not reached (first [lindex $missed 0])"
}

# Time the valid group
set valid_starts [dict values $valid_registers]
set valid_ends [dict values $valid_endpoints]
set valid_slacks {}
if {[llength $valid_starts] > 0 && [llength $valid_ends] > 0} {
  foreach {label pins} [list "valid group, clock-gate enables" $gate_enables "valid group, register inputs" $register_inputs] {
    if {[llength $pins] == 0} {
      lappend faults "$label, none found"
      continue
    }
    lappend valid_slacks {*}[time_endpoints $label -from $valid_starts $pins $valid_report faults]
  }
}
if {[llength $valid_slacks] > 0} {
  puts [format "Fixed paths: valid group, worst slack %.1f ps over %d endpoints" \
    [expr {[tcl::mathfunc::min {*}$valid_slacks] * 1e12}] [llength $valid_ends]]
  report_checks -from $valid_starts -to $valid_ends -path_delay max -format end -group_path_count [expr {[llength $valid_ends] + 10}] \
    -endpoint_path_count 1 -unique_paths_to_endpoint -digits 1 >> $valid_report
}

# Find the address registers beside each codebook macro by their names in the RTL
set address_registers [find_registers {u_codebook.g_macro*.address*} faults]
set address_outputs {}
foreach cell [dict values $address_registers] {
  lappend address_outputs {*}[output_pins $cell]
}
set address_pins [dict create]
set macros [dict create]
dict for {end pin} [fanout_endpoints $address_outputs] {
  set instance [get_cells -of_objects $pin]
  if {[[[sta::sta_to_db_inst $instance] getMaster] isBlock]} {
    dict set address_pins $end $pin
    dict set macros [get_full_name $instance] $instance
  }
}
foreach macro [get_cells -quiet u_codebook.g_macro*.u_sram.u_macro] {
  if {![dict exists $macros [get_full_name $macro]]} {
    lappend faults "codebook group, no address register reaches [get_full_name $macro]"
  }
}
puts "Fixed paths: codebook group, [dict size $address_registers] address registers to [dict size $address_pins] address pins of\
  [dict size $macros] macros ([join [lsort -unique [lmap macro [dict values $macros] {get_property $macro ref_name}]] {, }])"

# Trace the read data of each macro to the weight registers
set read_pins {}
dict for {name macro} $macros {
  lappend read_pins {*}[output_pins $macro]
}
set weight_pins [fanout_endpoints $read_pins]
set weight_registers [find_registers {u_codebook.g_macro*.g_weight_bank*.bits*} faults]
set other 0
dict for {end pin} $weight_pins {
  if {![dict exists $weight_registers [get_full_name [get_cells -of_objects $pin]]]} {
    incr other
  }
}
set unread 0
dict for {name cell} $weight_registers {
  set inputs [lsearch -all -inline -not [lmap pin [get_pins -of_objects $cell -filter "direction == input"] {
    expr {[pin_role $pin] eq "D" ? [get_full_name $pin] : ""}
  }] ""]
  if {![dict exists $weight_pins [lindex $inputs 0]]} {
    incr unread
  }
}
puts "Fixed paths: codebook group, [llength $read_pins] read data pins to [dict size $weight_pins] weight register inputs,\
  [dict size $weight_registers] weight registers"
if {$other > 0} {
  lappend faults "codebook group, the read data reaches $other endpoints that are not weight registers"
}
if {$unread > 0} {
  lappend faults "codebook group, $unread weight registers are not loaded from the macro read data"
}
if {[dict size $address_registers] == 0} {
  lappend faults "codebook group has no start points"
}
if {[dict size $address_pins] == 0 || [dict size $weight_pins] == 0} {
  lappend faults "codebook group has no endpoints"
}

# Time the codebook group: address to macro, and macro read data to the weight registers
set codebook_slacks {}
if {[dict size $address_registers] > 0 && [dict size $address_pins] > 0} {
  lappend codebook_slacks {*}[time_endpoints "codebook group, address to macro" -from [dict values $address_registers] \
    [dict values $address_pins] $codebook_report faults]
}
if {[llength $read_pins] > 0 && [dict size $weight_pins] > 0} {
  lappend codebook_slacks {*}[time_endpoints "codebook group, read data to weight registers" -through $read_pins \
    [dict values $weight_pins] $codebook_report faults]
}
set codebook_ends [concat [dict values $address_pins] [dict values $weight_pins]]
if {[llength $codebook_slacks] > 0} {
  puts [format "Fixed paths: codebook group, worst slack %.1f ps over %d endpoints" \
    [expr {[tcl::mathfunc::min {*}$codebook_slacks] * 1e12}] [llength $codebook_ends]]
  report_checks -to $codebook_ends -path_delay max -format end -group_path_count [expr {[llength $codebook_ends] + 10}] \
    -endpoint_path_count 1 -unique_paths_to_endpoint -digits 1 >> $codebook_report
}

# Gather the objects of both groups for the constraint audit
set groups [dict create]
if {[llength $valid_starts] > 0 && [llength $valid_ends] > 0} {
  set valid_outputs {}
  foreach cell $valid_starts {
    lappend valid_outputs {*}[output_pins $cell]
  }
  dict set groups "valid group" [group_objects $valid_starts $valid_outputs $valid_ends]
}
if {[llength $address_outputs] > 0 && [llength $codebook_ends] > 0} {
  set codebook_starts [concat [dict values $address_registers] [dict values $macros]]
  dict set groups "codebook group" [group_objects $codebook_starts [concat $address_outputs $read_pins] $codebook_ends]
}

# Check that no pin of either group is held constant
dict for {group objects} $groups {
  set constant 0
  set first ""
  dict for {name pin} [dict get $objects path] {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      incr constant
      if {$first eq ""} {
        set first $name
      }
    }
  }
  if {$constant > 0} {
    lappend faults "$group, $constant pins are held constant (first $first)"
  }
}

# Run each SDC in a child interpreter that records the timing exceptions and keeps the queries
# The child answers the queries from this design and ignores every other command, so the shift mode's
# constraints are read without replacing the func mode's.
set watched {
  set_false_path set_multicycle_path set_max_delay set_min_delay set_disable_timing set_case_analysis
  set_logic_zero set_logic_one set_logic_dc set_clock_groups set_clock_gating_check set_data_check
  set_sense set_clock_sense set_max_time_borrow set_input_delay set_output_delay set_clock_latency
  set_disable_inferred_clock_gating set_annotated_delay set_assigned_delay set_annotated_check
  set_assigned_check
}
set queries {
  get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins all_inputs all_outputs
  all_clocks all_registers get_full_name get_name get_property
}
set exceptions {}
proc record_exception {mode command site words} {
  lappend ::exceptions [list $mode $command $site $words]
}
dict for {mode file} $constraint_files {
  set auditor [interp create]
  foreach query $queries {
    interp alias $auditor $query {} $query
  }
  interp alias $auditor record_exception {} record_exception $mode
  $auditor eval {
    proc unknown {args} {
      return ""
    }
    proc call_site {} {
      for {set level [info frame]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] eq "source"} {
          return "[file tail [dict get $frame file]]:[dict get $frame line]"
        }
      }
      return "unknown line"
    }
  }
  foreach command $watched {
    $auditor eval [list proc $command args "record_exception $command \[call_site\] \$args"]
  }
  if {[catch {$auditor eval [list source $file]} error]} {
    fail [list "cannot run the $mode SDC for its exceptions: $error"]
  }
  interp delete $auditor

  # Check that each exception command written in the file was seen
  set handle [open $file]
  set text [read $handle]
  close $handle
  foreach command $watched {
    if {[regexp -line [format {^[ \t]*(?:[^#\n]*[[;\{][ \t]*)?%s\M} $command] $text]} {
      set seen [llength [lsearch -all -index 1 -exact [lsearch -all -inline -index 0 -exact $exceptions $mode] $command]]
      if {$seen == 0} {
        lappend faults "the $mode SDC holds $command, which the audit did not see run"
      }
    }
  }
}

# Name the objects that an exception applies to
# Values of -clock, -reference_pin and the like only qualify the command, and set_disable_timing takes
# library pin names with -from and -to.
proc exception_objects {command words} {
  set qualifiers {-clock -reference_pin -comment -name -corner -scene -mode -fall_clock -rise_clock}
  if {$command eq "set_disable_timing"} {
    lappend qualifiers -from -to
  }
  set objects {}
  set skip 0
  foreach word $words {
    if {$skip} {
      set skip 0
      continue
    }
    if {[string match -* $word] && ![string is double -strict $word]} {
      if {$word in $qualifiers} {
        set skip 1
      }
      continue
    }
    foreach element $word {
      if {[string is double -strict $element]} {
        continue
      }
      if {[regexp {^_[0-9a-f]+_p_(\w+)$} $element -> type]} {
        lappend objects [list $type $element]
        continue
      }
      foreach {type query} {Pin get_pins Instance get_cells Net get_nets Port get_ports Clock get_clocks LibertyCell get_lib_cells} {
        foreach object [$query -quiet $element] {
          lappend objects [list $type $object]
        }
      }
    }
  }
  return $objects
}

# Check each exception of both modes against the objects of both groups
set group_clocks [list [get_full_name [get_clocks clk]]]
set audited [dict create func {} shift {}]
foreach record $exceptions {
  lassign $record mode command site words
  dict update audited $mode counts {
    dict incr counts $command
  }
  set touched [dict create]
  foreach item [exception_objects $command $words] {
    lassign $item type object
    switch -- $type {
      Pin - Port {
        set key pin
        set name [get_full_name $object]
      }
      Instance {
        set key instance
        set name [get_full_name $object]
      }
      Net {
        set key net
        set name [get_full_name $object]
      }
      Clock {
        set key clock
        set name [get_full_name $object]
      }
      LibertyCell {
        set key cell
        set name [get_name $object]
      }
      default {
        lappend faults "$command at $site ($mode SDC) names a [string tolower $type] object, which the audit cannot place"
        continue
      }
    }
    dict for {group objects} $groups {
      if {$key eq "clock" ? $name in $group_clocks : [dict exists $objects $key $name]} {
        dict lappend touched $group $name
      }
    }
  }
  dict for {group names} $touched {
    lappend faults "$command at $site ($mode SDC) touches the $group at [lindex $names 0]"
  }
}
dict for {mode counts} $audited {
  set names [lsort [dict keys $counts]]
  set total [tcl::mathop::+ 0 {*}[dict values $counts]]
  puts "Fixed paths: $mode SDC, $total watched commands\
    ([join [lmap name $names {format "%s %d" $name [dict get $counts $name]}] {, }]), checked against both groups"
}

if {[llength $faults] > 0} {
  fail $faults
}
puts "Fixed paths: reports in $valid_report and $codebook_report"
puts "Fixed paths: PASS"
