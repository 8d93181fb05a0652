# Clock tree

source [file join [file dirname [file normalize [info script]]] setup.tcl]

# Read the placement
read_db $results_dir/3_place.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]

# Find the clock pins of the macros by their Liberty ports
set macro_clock_pins {}
set macro_pin_names {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} {
      continue
    }
    set port [$pin liberty_port]
    if {$port ne "NULL" && [get_property $port is_clock]} {
      lappend macro_clock_pins $iterm
      lappend macro_pin_names [get_full_name $pin]
    }
  }
}
if {[llength $macro_clock_pins] != $macro_clock_pin_count} {
  error "Clock: [llength $macro_clock_pins] macro clock pins found, $macro_clock_pin_count expected"
}

# Take the macro clock pins off the clock net
# The tree builder would give the macros a tree of their own, balanced apart from the registers.
set clock_net [[$block findBTerm clk] getNet]
foreach iterm $macro_clock_pins {
  if {[$iterm getNet] ne $clock_net} {
    error "Clock: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not on the clk net"
  }
  $iterm disconnect
}

# Build the register tree with bounded skew
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer {*}[tool_options clock_tree_synthesis]
report_cts -out_file $results_dir/4_cts_tree.rpt

# Time the tree as built
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc late_arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [get_property [get_pins $name] arrival_max_rise]
}
proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Walk the ungated tree from the port through its buffers, noting every load pin as a place to branch
# Only nets ahead of the clock gates may feed the macros, which run on the free clock.
set branch_pins {}
set register_arrivals {}
set stage_delays {}
set frontier [list $clock_net]
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      lappend branch_pins $iterm
      if {[string match BUF* $master_name]} {
        set output [$inst findITerm Y]
        lappend next [$output getNet]
        lappend stage_delays [expr {[late_arrival $output] - [late_arrival $iterm]}]
      }
    }
  }
  set frontier $next
}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_full_name $pin] ni $macro_pin_names} {
    lappend register_arrivals [get_property $pin arrival_max_rise]
  }
}
set target [expr {[::tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
set stage_delay [expr {[::tcl::mathop::+ {*}$stage_delays] / [llength $stage_delays]}]
puts [format "Clock: registers at %.1f ps on average, %.1f ps a buffer stage" $target $stage_delay]

# Hang each macro clock pin on a buffer of its own, beside the nearest pin of the ungated tree that comes one to
# two stages ahead of the macros' aim
# A macro clock pin loads as much as 40 flops, so it never shares a leaf net with registers. The buffer stands
# halfway, which splits a long way into two short wires with gentle edges.
set macro_target [expr {$target - $macro_clock_advance}]
puts [format "Clock: macro clock pins aimed at %.1f ps, %.1f ps before the registers" $macro_target $macro_clock_advance]
set aims [dict create]
foreach iterm $macro_clock_pins {
  dict set aims $iterm $macro_target
}

# With macro_clock_reference set to inputs, aim each macro before the registers that launch into its inputs
# The advance buys hold at the macro inputs only against those registers. Where they sit on early leaves, an aim
# taken from the mean of all registers leaves a macro almost level with them, and hold repair pads every input.
# No aim comes earlier than the latest register less the skew limit and macro_skew_guard.
if {[info exists macro_clock_reference] && $macro_clock_reference eq "inputs"} {
  set floor [expr {[lindex [lsort -real $register_arrivals] end] - $clock_max_skew + $macro_skew_guard}]
  foreach iterm $macro_clock_pins {
    set inst [$iterm getInst]
    set inputs {}
    foreach pin_iterm [$inst getITerms] {
      set mterm [$pin_iterm getMTerm]
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$pin_iterm getNet] ne "NULL" &&
          $pin_iterm ni $macro_clock_pins} {
        lappend inputs [get_pins [$inst getName]/[$mterm getName]]
      }
    }
    set launch {}
    foreach cell [get_fanin -to $inputs -flat -only_cells -startpoints_only] {
      set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
      if {$clock_pin ne ""} {
        lappend launch [get_property $clock_pin arrival_max_rise]
      }
    }
    if {[llength $launch] == 0} {
      error "Clock: no register launches into [$inst getName]"
    }
    set mean [expr {[::tcl::mathop::+ {*}$launch] / [llength $launch]}]
    set aim [expr {max($mean - $macro_clock_advance, $floor)}]
    dict set aims $iterm $aim
    puts [format "Clock: %s/%s aimed at %.1f ps, %d launch registers at %.1f ps on average" [$inst getName] \
      [[$iterm getMTerm] getName] $aim [llength $launch] $mean]
  }
}
# A chain starts at a branch this many buffer stages before its aim (macro_branch_window), one to two by default
set branch_window {2.5 0.5}
if {[info exists macro_branch_window]} {
  set branch_window $macro_branch_window
}
set dbu [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster $clock_buffer]
set chains {}
foreach iterm $macro_clock_pins {
  set aim [dict get $aims $iterm]
  set earliest [expr {$aim - [lindex $branch_window 0] * $stage_delay}]
  set latest [expr {$aim - [lindex $branch_window 1] * $stage_delay}]
  lassign [pin_center $iterm] pin_x pin_y
  set nearest ""
  foreach branch $branch_pins {
    set arrival [late_arrival $branch]
    if {$arrival < $earliest || $arrival > $latest} {
      continue
    }
    lassign [pin_center $branch] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $branch
      set best $distance
    }
  }
  if {$nearest eq ""} {
    error "Clock: no branch of the tree between [format %.1f $earliest] and [format %.1f $latest] ps"
  }

  set index [llength $chains]
  set net [odb::dbNet_create $block "clock_macro_net_${index}_0"]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $buffer_master "clock_macro_buffer_${index}_0"]
  [$buffer findITerm A] connect [$nearest getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lassign [pin_center $nearest] x y
  $buffer setLocation [expr {($x + $pin_x) / 2}] [expr {($y + $pin_y) / 2}]
  $buffer setPlacementStatus PLACED
  lappend chains $iterm
  puts [format "Clock: %s/%s hung beside %s/%s, %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [[$nearest getInst] getName] [[$nearest getMTerm] getName] [expr {double($best) / $dbu}]]
}

# Give a chain that runs farther than macro_end_buffer_beyond (um) a second buffer beside its macro pin
# One buffer halfway on such a run drives a long wire into the macro's clock pin, whose edge then passes the
# clock-path slew limit; the buffer at the pin drives only the pin.
proc add_end_buffer {iterm index} {
  global block buffer_master macro_halo macro_end_buffer_beyond dbu
  if {[$block findInst "clock_macro_buffer_${index}_end"] ne "NULL"} {
    return
  }
  set first [$block findInst "clock_macro_buffer_${index}_0"]
  lassign [pin_center $iterm] pin_x pin_y
  lassign [pin_center [$first findITerm A]] x y
  set run [expr {2 * (abs($x - $pin_x) + abs($y - $pin_y))}]
  if {$run <= $macro_end_buffer_beyond * $dbu} {
    return
  }
  set inst [$iterm getInst]
  set macro_box [$inst getBBox]
  set halo [expr {int([lindex $macro_halo 0] * $dbu)}]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set x [expr {[$macro_box xMin] - $halo - [$buffer_master getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + $halo}]
  }
  set feed [$iterm getNet]
  set net [odb::dbNet_create $block "clock_macro_net_${index}_end"]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $buffer_master "clock_macro_buffer_${index}_end"]
  $iterm disconnect
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "Clock: %s/%s runs %.1f um, a second buffer beside the pin" [$inst getName] \
    [[$iterm getMTerm] getName] [expr {double($run) / $dbu}]]
}

# Hang a late chain again from the nearest branch that comes as much earlier as the chain came late
# A chain that runs a long way to a macro pin in a corner arrives after its aim.
proc rehang_late_chain {iterm index} {
  global block aims stage_delay branch_pins dbu
  set late [expr {[late_arrival $iterm] - [dict get $aims $iterm]}]
  if {$late <= 0.25 * $stage_delay} {
    return
  }
  set buffer [$block findInst "clock_macro_buffer_${index}_0"]
  set input [$buffer findITerm A]
  set wanted [expr {[late_arrival $input] - $late}]
  lassign [pin_center $iterm] pin_x pin_y
  set nearest ""
  foreach branch $branch_pins {
    set arrival [late_arrival $branch]
    if {abs($arrival - $wanted) > 0.5 * $stage_delay || [$branch getNet] eq [$input getNet]} {
      continue
    }
    lassign [pin_center $branch] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $branch
      set best $distance
    }
  }
  if {$nearest eq ""} {
    puts [format "Clock: %s/%s %.1f ps late, no branch near %.1f ps" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] $late $wanted]
    return
  }
  $input disconnect
  $input connect [$nearest getNet]
  lassign [pin_center $nearest] x y
  $buffer setLocation [expr {($x + $pin_x) / 2}] [expr {($y + $pin_y) / 2}]
  puts [format "Clock: %s/%s %.1f ps late, hung again beside %s/%s, %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] $late [[$nearest getInst] getName] [[$nearest getMTerm] getName] \
    [expr {double($best) / $dbu}]]
}

# Correct the long and late chains for macro_rehang_rounds rounds, when a level sets it
if {[info exists macro_rehang_rounds]} {
  for {set round 1} {$round <= $macro_rehang_rounds} {incr round} {
    estimate_parasitics -placement
    foreach iterm $chains {
      set index [lsearch $chains $iterm]
      if {[info exists macro_end_buffer_beyond]} {
        add_end_buffer $iterm $index
      }
      estimate_parasitics -placement
      rehang_late_chain $iterm $index
    }
  }
}

# Lengthen a chain by one buffer at its macro end while its macro is clocked early
# A lightly loaded buffer takes about half a leaf stage, so a chain stops within that of the mean.
set halo [expr {int([lindex $macro_halo 0] * $dbu)}]
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set early {}
  foreach iterm $chains {
    if {[late_arrival $iterm] < [dict get $aims $iterm] - 0.25 * $stage_delay} {
      lappend early $iterm
    }
  }
  foreach iterm $early {
    set inst [$iterm getInst]
    lassign [pin_center $iterm] pin_x pin_y
    set macro_box [$inst getBBox]
    if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
      set x [expr {[$macro_box xMin] - $halo - [$buffer_master getWidth]}]
    } else {
      set x [expr {[$macro_box xMax] + $halo}]
    }
    set index [lsearch $chains $iterm]
    set feed [$iterm getNet]
    set net [odb::dbNet_create $block "clock_macro_net_${index}_$round"]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $buffer_master "clock_macro_buffer_${index}_$round"]
    $iterm disconnect
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
  }
}
estimate_parasitics -placement
foreach iterm $chains {
  puts [format "Clock: %s/%s at %.1f ps" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [late_arrival $iterm]]
}
global_connect
detailed_placement

# Order the scan chains by clock leaf, now that the leaves are known
set chains [scan_order_by_leaf [scan_read_chains $results_dir/3_place.chains]]
scan_restitch $chains
scan_write_chains $results_dir/4_cts.chains $chains

# Time the port budgets against the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage_timing 4_cts_tree
report_clock_latency -scenes slow
report_clock_latency -scenes fast

# Save the tree before any repair, for the hold breakdown by term at this stage
write_def $results_dir/4_cts_tree.def

# Repair setup; hold is repaired once, on the global routes of the routing stage
# Padding here on estimated wires left ends that the global routes then padded a second time.
repair_timing -setup -setup_margin $setup_margin

# Move cells to RVT before any hold is padded
# The slower clock-to-output and gates of RVT give short paths hold that delay cells would otherwise pad.
recover_thresholds
detailed_placement
global_connect

# Check and report
check_placement -verbose
check_macros cts
check_supplies cts
check_constraints 4_cts
estimate_parasitics -placement
report_stage_timing 4_cts
report_clock_latency -scenes slow
report_clock_latency -scenes fast
report_design_area
report_cell_flavours
report_cell_usage -verbose -file $results_dir/4_cts_cells.rpt

save_stage 4_cts
save_netlist 4_cts
