# Endpoints by unit and cause

proc fail {reason} {
  puts "Endpoint classes: FAIL, $reason"
  exit 1
}

# Take the inputs from the environment
foreach name {CLASS_LAYOUT CLASS_RESULTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set layout [file normalize $::env(CLASS_LAYOUT)]
set window 100.0
if {[info exists ::env(CLASS_WINDOW)]} {
  set window $::env(CLASS_WINDOW)
}
set check setup
if {[info exists ::env(CLASS_CHECK)]} {
  set check $::env(CLASS_CHECK)
}
if {$check ni {setup hold}} {
  fail "CLASS_CHECK is $check, not setup or hold"
}
set scene [dict get {setup slow hold fast} $check]
set spef ""
if {[info exists ::env(CLASS_SPEF)]} {
  set spef [file normalize $::env(CLASS_SPEF)]
}
unset -nocomplain ::env(LAYOUT_TOOL_HOOKS)
set ::env(LAYOUT_RESULTS) [file normalize $::env(CLASS_RESULTS)]
set ::env(LAYOUT_CORNERS) $scene
source [file join [file dirname [file dirname [file normalize [info script]]]] setup.tcl]
if {![file readable $layout]} {
  fail "cannot read $layout"
}
puts "Endpoint classes: $layout, $check at the $scene corner, endpoints within $window ps"

# Read the layout, then its parasitics or an estimate from the placement
# The constraints come after the parasitics because the SDC takes its port budgets from the mean clock arrival.
if {[file extension $layout] eq ".def"} {
  read_def $layout
} else {
  read_db $layout
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
if {$spef ne ""} {
  read_spef $spef
  puts "Endpoint classes: parasitics $spef"
} else {
  estimate_parasitics -placement
  puts "Endpoint classes: parasitics estimated from the placement"
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
if {$spef eq ""} {
  estimate_parasitics -placement
}

# Name the unit of a pin from its instance path
proc unit_of {name} {
  if {[regexp {(?:^|\.)u_([a-z_]+)} $name -> unit]} {
    return [string map {reference_table reference} $unit]
  }
  return top
}

# Read each endpoint's worst path
# A stage is one cell with the net that it drives. Fan-out counts the pins on that net.
set fanout_limit 16
set path_ends [find_timing_paths -path_delay [dict get {setup max hold min} $check] -scenes $scene \
  -slack_max $window -group_path_count 200000 -endpoint_path_count 1 -unique_paths_to_endpoint]
set rows {}
foreach path_end $path_ends {
  if {[$path_end is_unconstrained]} {
    continue
  }
  set points [get_property $path_end points]
  set start_pin [[lindex $points 0] pin]
  set end_pin [$path_end pin]
  set start [get_full_name $start_pin]
  set end [get_full_name $end_pin]
  set stages 0
  set wire 0.0
  set cell 0.0
  set fanout_stage 0.0
  set max_fanout 0
  set previous ""
  foreach point $points {
    set pin [$point pin]
    set arrival [expr {1e12 * [$point arrival]}]
    if {$previous ne ""} {
      lassign $previous previous_pin previous_arrival
      set step [expr {$arrival - $previous_arrival}]
      if {[$pin instance] eq [$previous_pin instance] && ![$pin is_top_level_port]} {
        set cell [expr {$cell + $step}]
        incr stages
      } else {
        set wire [expr {$wire + $step}]
        set net [$previous_pin net]
        if {$net ne "NULL" && $net ne ""} {
          set fanout [expr {[llength [get_pins -quiet -of_objects [get_nets [get_full_name $net]]]] - 1}]
          if {$fanout > $max_fanout} {
            set max_fanout $fanout
          }
        }
      }
    }
    set previous [list $pin $arrival]
  }
  set data [expr {$cell + $wire}]
  set start_macro [expr {![$start_pin is_top_level_port] && [[[sta::sta_to_db_inst [$start_pin instance]] getMaster] isBlock]}]
  set end_macro [expr {![$end_pin is_top_level_port] && [[[sta::sta_to_db_inst [$end_pin instance]] getMaster] isBlock]}]
  if {$check eq "hold"} {
    if {[$start_pin is_top_level_port] || [$end_pin is_top_level_port]} {
      set cause port
    } elseif {$end_macro} {
      set cause macro_input
    } elseif {[get_property [$end_pin liberty_port] name] eq "SI"} {
      set cause scan_hop
    } else {
      set cause register_input
    }
  } elseif {[$start_pin is_top_level_port] || [$end_pin is_top_level_port]} {
    set cause port
  } elseif {$start_macro || $end_macro} {
    set cause macro
  } elseif {$max_fanout >= $fanout_limit} {
    set cause fanout
  } elseif {$data > 0 && $wire / $data >= 0.25} {
    set cause wire
  } else {
    set cause depth
  }
  set unit [unit_of [expr {[$end_pin is_top_level_port] ? $start : $end}]]
  lappend rows [list [expr {1e12 * [$path_end slack]}] $unit $cause $stages $max_fanout $cell $wire \
    [expr {1e12 * [$path_end source_clk_latency]}] [expr {1e12 * [$path_end target_clk_delay]}] $start $end]
}
set rows [lsort -real -index 0 $rows]
puts "Endpoint classes: [llength $rows] endpoints within $window ps"

# Write every endpoint
set tsv [file join $::env(CLASS_RESULTS) endpoint_classes_$check.tsv]
set handle [open $tsv w]
puts $handle [join {slack_ps unit cause stages max_fanout cell_ps wire_ps launch_ps capture_ps startpoint endpoint} \t]
foreach row $rows {
  puts $handle [join [lmap value $row {expr {[string is double -strict $value] ? [format %.1f $value] : $value}}] \t]
}
close $handle
puts "Endpoint classes: wrote $tsv"

# Count the failing endpoints by unit and cause
set failing [dict create]
set worst [dict create]
foreach row $rows {
  lassign $row slack unit cause
  if {$slack >= 0} {
    continue
  }
  dict incr failing [list $unit $cause]
  if {![dict exists $worst [list $unit $cause]]} {
    dict set worst [list $unit $cause] $row
  }
}
puts "Endpoint classes: failing endpoints by unit and cause"
puts [format "Endpoint classes: %-14s %-7s %7s %9s %7s %7s %9s  %s" unit cause count worst_ps stages fanout wire_ps endpoint]
foreach key [lsort [dict keys $failing]] {
  lassign [dict get $worst $key] slack unit cause stages fanout cell wire launch capture start end
  puts [format "Endpoint classes: %-14s %-7s %7d %9.1f %7d %7d %9.1f  %s" $unit $cause [dict get $failing $key] \
    $slack $stages $fanout $wire $end]
}

# Count the endpoints in bins of 10 ps
puts "Endpoint classes: endpoints by slack"
set bins [dict create]
foreach row $rows {
  set bin [expr {int(floor([lindex $row 0] / 10.0)) * 10}]
  dict incr bins $bin
}
foreach bin [lsort -integer [dict keys $bins]] {
  puts [format "Endpoint classes: %5d to %5d ps %6d" $bin [expr {$bin + 10}] [dict get $bins $bin]]
}
set count [::tcl::mathop::+ 0 {*}[dict values $failing]]
puts "Endpoint classes: PASS, $check, [dict size $failing] classes, $count failing endpoints"
