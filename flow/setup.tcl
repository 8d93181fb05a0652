# Layout setup

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl

# Read the settings of another level over these
if {[info exists ::env(LAYOUT_SETTINGS)]} {
  source $::env(LAYOUT_SETTINGS)
}
source $flow_dir/scan.tcl
set results_dir $::env(LAYOUT_RESULTS)
set sdc_file $::env(LAYOUT_SDC)
file mkdir $results_dir

# Read technology, cells and macros
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $threshold_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}

# Read timing views at the slow and fast corners, or at those that LAYOUT_CORNERS names
# The macros ship one typical view, which serves at every corner.
set corners {slow fast}
if {[info exists ::env(LAYOUT_CORNERS)]} {
  set corners $::env(LAYOUT_CORNERS)
}
define_corners {*}$corners
foreach {corner process} {slow SS fast FF typical TT} {
  if {$corner ni $corners} {
    continue
  }
  foreach flavour $threshold_flavours {
    set vt ${flavour}VT
    foreach pattern {
      AO_%s_%s_nldm_211120.lib.gz
      INVBUF_%s_%s_nldm_220122.lib.gz
      OA_%s_%s_nldm_211120.lib.gz
      SEQ_%s_%s_nldm_220123.lib
      SIMPLE_%s_%s_nldm_211120.lib.gz
    } {
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_[format $pattern $vt $process]
    }
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
  }
}

# Read the functional constraints, failing on any warning
# A get_* that matches nothing only warns in the timer, so its message is caught here and made an error.
proc read_constraints {} {
  global sdc_file platform_dir dont_use_cells clock_wire_layer
  tee -variable messages [list read_sdc $sdc_file]
  set faults [regexp -all -inline -line -nocase {^.*(?:warning|error).*$} $messages]

  # Pass over the messages that the layout tool's hooks name as faults of the libraries, not of the constraints
  global tool_messages_passed
  foreach pattern $tool_messages_passed {
    set faults [lsearch -all -inline -not $faults $pattern]
  }
  if {[llength $faults] > 0} {
    foreach line $faults {
      puts "Constraints: $line"
    }
    error "Constraints: [llength $faults] warnings in [file tail $sdc_file]"
  }

  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  set_dont_use $dont_use_cells
}

# Fail on untimed endpoints, unclocked registers and loops
proc check_constraints {stage} {
  global results_dir
  tee -variable messages {
    check_setup -verbose
  }
  set handle [open $results_dir/${stage}_check_setup.rpt w]
  puts -nonewline $handle $messages
  close $handle
  set faults [regexp -all -inline -line -nocase {^.*warning.*$} $messages]
  if {[llength $faults] > 0} {
    foreach line $faults {
      puts "Timing check: $line"
    }
    error "Timing check: constraints leave gaps at $stage"
  }
  report_checks -unconstrained -format end -group_path_count 20 -path_delay max > $results_dir/${stage}_unconstrained.rpt
  puts "Timing check: every endpoint is constrained at $stage"
}

# Fail on supply pins off their nets and on grid shapes that do not connect
proc check_supplies {stage args} {
  set block [ord::get_db_block]
  set floating 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        incr floating
        if {$floating <= 10} {
          puts "Supply check: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
      }
    }
  }
  if {$floating > 0} {
    error "Supply check: $floating supply pins are not connected at $stage"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args
  }
  puts "Supply check: every supply pin is on VDD or VSS, and both grids connect"
}

# Fail on a macro that overlaps another, leaves the core or misses the grids
proc check_macros {stage} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros [lsearch -all -inline -exact -not [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : ""}
  }] ""]
  set faults 0
  foreach macro $macros {
    set box [$macro getBBox]
    set name [$macro getName]
    if {![$macro isPlaced]} {
      puts "Macro check: $name is not placed"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "Macro check: $name lies outside the core"
      incr faults
    }
    lassign [$macro getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      puts "Macro check: $name is off the manufacturing grid"
      incr faults
    }
    foreach other $macros {
      if {$other eq $macro || [$other getName] < $name} {
        continue
      }
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        puts "Macro check: $name overlaps [$other getName]"
        incr faults
      }
    }
  }
  if {$faults > 0} {
    error "Macro check: $faults faults at $stage"
  }
  puts "Macro check: [llength $macros] macros placed, on grid, inside the core, apart"
}

# Write the database and a DEF of the stage
proc save_stage {stage} {
  global results_dir
  write_db $results_dir/$stage.odb
  write_def $results_dir/$stage.def
  puts "Saved $results_dir/$stage.odb"
}

# Report setup and hold at both corners, with the worst paths of each
proc report_stage_timing {stage} {
  global results_dir
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
    set setup_tns [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]
    set hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
    set hold_tns [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]
    puts [format "Timing: %s corner, setup worst slack %.1f ps, TNS %.1f ps, hold worst slack %.1f ps, TNS %.1f ps" \
      $corner $setup $setup_tns $hold $hold_tns]
  }
  report_checks -scenes slow -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $results_dir/${stage}_paths.rpt
  report_checks -scenes slow -path_delay max -group_path_count 50 -format end > $results_dir/${stage}_endpoints.rpt
  report_checks -scenes fast -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $results_dir/${stage}_hold_paths.rpt
  report_checks -scenes fast -path_delay min -group_path_count 50 -format end > $results_dir/${stage}_hold.rpt
}

# Count the cells by threshold flavour, against the SLVT share of the specification
proc report_cell_flavours {} {
  set flavours [dict create L 0 R 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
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
}

# Write the netlist without taps and fillers
proc save_netlist {stage} {
  global results_dir
  set physical {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} && [lsearch -exact $physical [$master getName]] < 0} {
      lappend physical [$master getName]
    }
  }
  write_verilog -remove_cells $physical $results_dir/$stage.v
}

# Repair hold with the delay cells alone, which the placement's dont-use list bars with every other *xp* cell
# A macro input needs 50 ps of hold, and one delay cell there takes the place of several buffers. Plain buffers are
# barred while hold is repaired, so that every cell that pads hold is a delay cell and is counted as one.
proc repair_hold {margin args} {
  global hold_delay_cells dont_use_cells
  set delay_cells [get_lib_cells $hold_delay_cells]
  set buffers [get_lib_cells {BUF*_ASAP7_75t_*}]
  set_dont_use $buffers
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin {*}$args
  unset_dont_use $buffers
  set_dont_use $dont_use_cells
  set_dont_use $delay_cells
}

# Worst slack of a corner, in seconds, for the decisions of the flow
# With both corners loaded, the timer gives the port-to-port path from rst_n to s_axis_tready no common-path
# credit on the clock of its reference register, about 40 ps that the sign-off grants. Where
# judge_without_port_path is set, the flow's decisions rest on the other paths. The cells of that path then keep
# their flavour in the threshold recovery, because its slack in this session stays below every step.
proc judged_worst_slack {corner min_max} {
  global judge_without_port_path
  set scene [sta::find_scene $corner]
  if {![info exists judge_without_port_path] || !$judge_without_port_path} {
    return [sta::worst_slack_scene $scene $min_max]
  }
  set worst ""
  foreach path_end [find_timing_paths -path_delay $min_max -scenes $corner -group_path_count 2 -endpoint_path_count 1] {
    set start [[lindex [get_property $path_end points] 0] pin]
    if {[$start is_top_level_port] && [[$path_end pin] is_top_level_port]} {
      continue
    }
    if {$worst eq "" || [$path_end slack] < $worst} {
      set worst [$path_end slack]
    }
  }
  if {$worst eq ""} {
    return [sta::worst_slack_scene $scene $min_max]
  }
  return $worst
}

# Threshold recovery
# Keep the clock network as built: a slower buffer or gate there would move insertion, skew and clock-path slew,
# which no slack shows. Move other cells to RVT, the highest threshold of the library, where setup keeps its
# margin. RVT twins share the footprint and pins of their LVT and SLVT cells, so placement and routing stand.
# An RVT cell is 30 to 45% slower at the slow corner, so a cell whose worst path has at least
# recovery_safe_slack of slack may move even if every other cell of that path moves too; rounds repeat while
# such cells are left. Below that, batches go from the most slack down, and a batch that leaves setup under
# the margin is taken back and tried again by halves. RVT is slower at the fast corner too, so hold only gains.
proc recovery_cell_slack {inst} {
  set worst ""
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL" || [$iterm isClocked] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set slack [get_property [get_pins "[$inst getName]/[$mterm getName]"] slack_max]
    if {$slack ne "" && $slack ne "INF" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

proc recovery_candidates {threshold kept} {
  set db [ord::get_db]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [dict exists $kept [$inst getName]]} {
      continue
    }
    if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} [$master getName] -> base flavour]} {
      continue
    }
    set twin [$db findMaster ${base}_ASAP7_75t_R]
    if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth]} {
      continue
    }
    set slack [recovery_cell_slack $inst]
    if {$slack ne "" && $slack >= $threshold} {
      lappend found [list [$inst getName] [$master getName] [$twin getName] $slack]
    }
  }
  return [lsort -real -decreasing -index 3 $found]
}

proc recovery_swap {batch column} {
  foreach item $batch {
    replace_cell [get_cells [lindex $item 0]] [lindex $item $column]
  }
}

proc recovery_worst_setup {} {
  return [expr {[judged_worst_slack slow max] * 1e12}]
}

proc recover_thresholds {} {
  global recovery_setup_margin recovery_safe_slack recovery_slack_steps
  set kept [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
        dict set kept [[$iterm getInst] getName] 1
      }
    }
  }
  puts "Recovery: [dict size $kept] cells of the clock network kept"

  set swapped 0
  for {set round 1} {$round <= 6} {incr round} {
    set batch [recovery_candidates $recovery_safe_slack $kept]
    if {[llength $batch] == 0} {
      break
    }
    recovery_swap $batch 2
    incr swapped [llength $batch]
    puts [format "Recovery: round %d, %d cells with %g ps or more moved, worst setup %.1f ps" $round \
      [llength $batch] $recovery_safe_slack [recovery_worst_setup]]
  }
  foreach threshold $recovery_slack_steps {
    set batch [recovery_candidates $threshold $kept]
    while {[llength $batch] > 0} {
      recovery_swap $batch 2
      if {[recovery_worst_setup] >= $recovery_setup_margin} {
        incr swapped [llength $batch]
        puts [format "Recovery: %d cells with %g ps or more moved, worst setup %.1f ps" [llength $batch] \
          $threshold [recovery_worst_setup]]
        break
      }
      recovery_swap $batch 1
      if {[llength $batch] < 50} {
        break
      }
      set batch [lrange $batch 0 [expr {[llength $batch] / 2 - 1}]]
    }
  }
  puts [format "Recovery: %d cells moved to RVT, worst setup %.1f ps" $swapped [recovery_worst_setup]]
}

# Count the markers of the router's own checker
proc count_drc_markers {report} {
  drt::check_drc -output_file $report
  set handle [open $report]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $markers
}

# Give the layout tool's own options and steps their stock defaults
# tools/ hands over a file in LAYOUT_TOOL_HOOKS that sets the options below and replaces the two procs. Stock
# OpenROAD has no wiring check, so a route there fails rather than pass unchecked, and it mends no marker.
set tool_step_options [dict create]
set tool_messages_passed {}
set tool_view_stamp ""
proc tool_options {step} {
  global tool_step_options
  if {[dict exists $tool_step_options $step]} {
    return [dict get $tool_step_options $step]
  }
  return {}
}
proc check_route_wiring {} {
  error "Route: no wiring check without the layout tool's hooks"
}
proc mend_markers {report} {
  return [count_drc_markers $report]
}
if {[info exists ::env(LAYOUT_TOOL_HOOKS)]} {
  source $::env(LAYOUT_TOOL_HOOKS)
}
