# Functional ECO on the released layout

source [file join [file dirname [file normalize [info script]]] setup.tcl]

# Take in a changed netlist; the layout tool's hooks supply the command
# Stock OpenROAD has no command that finds a functional patch, so without the hooks the run stops here.
proc take_netlist {netlist} {
  error "ECO: no netlist intake without the layout tool's hooks"
}
if {[info exists ::env(ECO_TOOL_HOOKS)]} {
  source $::env(ECO_TOOL_HOOKS)
}

# Record each net's pins and each cell's master and place
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set ends [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    lappend ends {*}[lmap bterm [$net getBTerms] {list PIN [$bterm getName]}]
    dict set pins [$net getName] [lsort $ends]
  }
  return $pins
}
proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# Place new and resized cells where fillers and decaps stood, with every other cell held
# A new cell stands near its loads but not on a legal site. The filler and decap cells within a window around
# it go, so that the legalizer finds room there without moving any other cell.
proc place_changed_cells {names} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set window_x [expr {4 * [$site getWidth]}]
  set window_y [$site getHeight]
  set cleared {}
  foreach name $names {
    set box [[$block findInst $name] getBBox]
    set x0 [expr {[$box xMin] - $window_x}]
    set x1 [expr {[$box xMax] + $window_x}]
    set y0 [expr {[$box yMin] - $window_y}]
    set y1 [expr {[$box yMax] + $window_y}]
    foreach other [$block getInsts] {
      set master [$other getMaster]
      if {[$master getType] ne "CORE_SPACER" && ![string match DECAP* [$master getName]]} {
        continue
      }
      set other_box [$other getBBox]
      if {[$other_box xMax] > $x0 && [$other_box xMin] < $x1 && [$other_box yMax] > $y0 && [$other_box yMin] < $y1} {
        lappend cleared [$other getName]
        odb::dbInst_destroy $other
      }
    }
  }
  puts "ECO: [llength $cleared] filler and decap cells cleared: [join [lsort $cleared] { }]"

  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getName] in $names || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      continue
    }
    lappend held [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach item $held {
    lassign $item inst status
    $inst setPlacementStatus $status
  }
  return $cleared
}

# Fail where a cell of the released layout moved
proc check_moves {places_before exempt} {
  set moved {}
  dict for {name place} [cell_places [ord::get_db_block]] {
    if {[dict exists $places_before $name] && [dict get $places_before $name] ne $place && $name ni $exempt} {
      lappend moved $name
    }
  }
  puts "ECO: [llength $moved] cells of the released layout moved"
  if {[llength $moved] > 0} {
    error "ECO: the legalizer moved [join [lrange $moved 0 9] { }]"
  }
}

# Route the given nets again, keeping every other wire
proc route_changed_nets {names} {
  if {[llength $names] == 0} {
    return
  }
  set block [ord::get_db_block]
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_connect
  tee -variable messages {
    global_route -end_incremental -allow_congestion -verbose
  }
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*0\s*$} $messages]} {
    error "ECO: the changed nets leave overflow in global routing"
  }
}

# Give the new loads of a late net of the released layout a buffer of their own, beside the net's driver
# The net's old loads and wires then see one buffer input more, and the buffer drives the new branch.
proc isolate_new_loads {new_cells} {
  global port_buffer
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $port_buffer]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set driver ""
    set new_loads {}
    set old_loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[[$iterm getInst] getName] in $new_cells} {
        lappend new_loads $iterm
      } else {
        incr old_loads
      }
    }
    if {$driver eq "" || [[$driver getInst] getName] in $new_cells || [llength $new_loads] == 0 || $old_loads == 0} {
      continue
    }
    set pin [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    if {[llength $pin] != 1} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack >= 0} {
      continue
    }
    set name "eco_isolation_[incr count]"
    set branch [odb::dbNet_create $block "${name}_net"]
    foreach iterm $new_loads {
      $iterm disconnect
      $iterm connect $branch
    }
    set buffer [odb::dbInst_create $block $master $name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    $buffer setLocation {*}[[$driver getInst] getLocation]
    $buffer setPlacementStatus PLACED
    puts "ECO: $name takes [llength $new_loads] new loads off [$net getName], whose driver has [format %.1f $slack] ps"
  }
  return $count
}

# Compare two records of the design: cells added, removed and resized, and nets whose pins changed
proc changes {places_before pins_before} {
  set block [ord::get_db_block]
  set places_after [cell_places $block]
  set result [dict create added {} removed {} resized {} touched {}]
  dict for {name place} $places_after {
    if {![dict exists $places_before $name]} {
      dict lappend result added $name
    } elseif {[lindex $place 0] ne [lindex [dict get $places_before $name] 0]} {
      dict lappend result resized $name
    }
  }
  dict for {name place} $places_before {
    if {![dict exists $places_after $name]} {
      dict lappend result removed $name
    }
  }
  dict for {name ends} [net_pins $block] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $ends} {
      dict lappend result touched $name
    }
  }
  return $result
}

# Read the released layout
read_db $::env(ECO_START)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set pins_before [net_pins $block]
set places_before [cell_places $block]
puts "ECO: start [file tail $::env(ECO_START)], [dict size $places_before] cells, [dict size $pins_before] signal nets"

# Bring in the changed logic of the target netlist
set changed [take_netlist $::env(ECO_TARGET_NETLIST)]
puts "ECO: the target netlist changes $changed nets"

# List the cells that came and went, and the nets whose pins changed
set intake [changes $places_before $pins_before]
dict for {label names} $intake {
  puts "ECO: intake, [llength $names] $label: [join [lsort $names] { }]"
}
set added [dict get $intake added]
set removed [dict get $intake removed]
set resized [dict get $intake resized]
set touched [dict get $intake touched]
if {[llength $added] + [llength $resized] == 0} {
  error "ECO: the target netlist brings no cell"
}

# Place the new cells and route the changed nets
set cleared [place_changed_cells [concat $added $resized]]
check_moves $places_before $resized
route_changed_nets $touched
filler_placement -prefix ECO_FILLER_ $filler_cells
global_connect
detailed_route -output_drc $results_dir/5_eco_drc.rpt -verbose 1

# Repair where the change costs slack, on extracted parasitics
# A new load on a port net, for one, lengthens the port's other paths. The repair's new and resized cells are
# placed and their nets routed as above.
extract_parasitics {*}[tool_options extract_parasitics] -ext_model_file $platform_dir/rcx_patterns.rules
report_stage_timing 5_eco_function
set misses {}
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  if {[sta::worst_slack_scene $scene max] < 0} {
    lappend misses setup
  }
  if {[sta::worst_slack_scene $scene min] < 0} {
    lappend misses hold
  }
}
if {[llength $misses] > 0} {
  set places_repair [cell_places $block]
  set pins_repair [net_pins $block]
  if {"setup" in $misses} {
    isolate_new_loads $added
    repair_timing -setup -setup_margin $setup_margin
  }
  if {"hold" in $misses} {
    repair_hold
  }
  set repair [changes $places_repair $pins_repair]
  lappend removed {*}[dict get $repair removed]
  dict for {label names} $repair {
    puts "ECO: repair, [llength $names] $label: [join [lsort $names] { }]"
  }
  lappend added {*}[dict get $repair added]
  lappend resized {*}[dict get $repair resized]
  lappend touched {*}[dict get $repair touched]
  set repaired [concat [dict get $repair added] [dict get $repair resized]]
  lappend cleared {*}[place_changed_cells $repaired]
  check_moves $places_before $resized
  route_changed_nets [dict get $repair touched]
  filler_placement -prefix ECO_REPAIR_FILLER_ $filler_cells
  global_connect
  detailed_route -output_drc $results_dir/5_eco_drc.rpt -verbose 1
}
set touched [lsort -unique $touched]
check_placement -verbose
set markers [mend_markers $results_dir/5_eco_drc_check.rpt]
puts "DRC: $markers markers after the ECO"

# Check and save before extraction, which drops the router's patches
set antennas [check_antennas -report_file $results_dir/5_eco_antenna.rpt]
puts "Antenna: $antennas nets over the rules"
check_macros eco
check_supplies eco
report_cell_flavours
save_stage 5_eco
save_netlist 5_eco

# Write the cells and nets that the ECO changed
set handle [open $results_dir/5_eco_changes.txt w]
foreach {label names} [list added $added removed $removed resized $resized cleared $cleared touched $touched] {
  foreach name [lsort $names] {
    puts $handle "$label $name"
  }
}
close $handle

# Time the changed design at both corners
extract_parasitics {*}[tool_options extract_parasitics] -ext_model_file $platform_dir/rcx_patterns.rules
report_stage_timing 5_eco
