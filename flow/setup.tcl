# Layout setup

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl
source $flow_dir/scan.tcl
set results_dir $::env(LAYOUT_RESULTS)
set sdc_file $::env(LAYOUT_SDC)
file mkdir $results_dir

# Read technology, cells and macros
set macro_masters {fakeram7_64x256 fakeram_256x64 fakeregfile_128x64}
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

  # Pass over STA-1122, which the kit's fast RVT view raises for XOR2 and XNOR2 when the graph is built: it is
  # a fault of that library, not of the constraints.
  set faults [lsearch -all -inline -not $faults {*STA-1122*}]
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
  tee -file $results_dir/${stage}_check_setup.rpt -variable messages {
    check_setup -verbose
  }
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
  report_checks -corner slow -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $results_dir/${stage}_paths.rpt
  report_checks -corner slow -path_delay max -group_path_count 50 -format end > $results_dir/${stage}_endpoints.rpt
  report_checks -corner fast -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $results_dir/${stage}_hold_paths.rpt
  report_checks -corner fast -path_delay min -group_path_count 50 -format end > $results_dir/${stage}_hold.rpt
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

# Repair hold with the delay cells, which the placement's dont-use list bars with every other *xp* cell
# A macro input needs 50 ps of hold, and one delay cell there takes the place of several buffers.
proc repair_hold {} {
  global hold_delay_cells hold_margin
  set delay_cells [get_lib_cells $hold_delay_cells]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use $delay_cells
}

# Count the markers of the router's own checker
proc count_drc_markers {report} {
  drt::check_drc -output_file $report
  set handle [open $report]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $markers
}

# Mend the markers that detailed routing leaves: first on the wires as they stand, then by routing their nets anew
# A marker at a pin often needs a new way into it, so the nets of every cell on a marked net are cleared too.
# A round that leaves more markers and wiring faults than it found, or any new open, is taken back.
proc mend_markers {report} {
  set markers [count_drc_markers $report]
  if {$markers == 0} {
    return 0
  }
  finish_route
  set markers [count_drc_markers $report]
  set faults [check_wiring]
  set block [ord::get_db_block]
  for {set round 1} {$round <= 3 && $markers > 0} {incr round} {
    set handle [open $report]
    set names [lsort -unique [regexp -all -inline {net:\S+} [read $handle]]]
    close $handle
    set nets {}
    foreach name $names {
      set net [$block findNet [string range $name 4 end]]
      if {$net eq "NULL"} {
        continue
      }
      lappend nets $net
      foreach iterm [$net getITerms] {
        foreach neighbour [[$iterm getInst] getITerms] {
          if {[$neighbour getNet] ne "NULL"} {
            lappend nets [$neighbour getNet]
          }
        }
      }
    }

    begin_trial
    set cleared 0
    foreach net [lsort -unique $nets] {
      if {[$net getSigType] ni {POWER GROUND CLOCK} && ![$net isDoNotTouch] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    puts "DRC: $markers markers left, routing $cleared nets at them anew, round $round"
    detailed_route -verbose 1
    set new_markers [count_drc_markers $report]
    set new_faults [check_wiring]
    if {$new_faults > $faults || $new_markers + $new_faults >= $markers + $faults} {
      end_trial -undo
      puts "DRC: round $round taken back, it left $new_markers markers and $new_faults wiring faults"
      set markers [count_drc_markers $report]
      break
    }
    end_trial -keep
    set markers $new_markers
    set faults $new_faults
  }
  return $markers
}
