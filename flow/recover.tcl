# Threshold recovery on the routed design

source [file join [file dirname [file normalize [info script]]] setup.tcl]

# Read the routed design with the parasitics that its routing stage extracted
# Reading them keeps the router's patches, which a new extraction would drop from the open design.
read_db $results_dir/5_route.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef $results_dir/5_route.spef
report_stage_timing 5_recover_before
report_cell_flavours

# Keep the clock network as built
# A slower buffer or gate there would move insertion, skew and clock-path slew, which no slack shows.
set clock_cells {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && ![[$inst getMaster] isBlock]} {
      lappend clock_cells [$inst getName]
    }
  }
}
set clock_cells [lsort -unique $clock_cells]
puts "Recovery: [llength $clock_cells] cells of the clock network kept"

# Move cells to RVT, the highest threshold of the library, where setup keeps its margin
# RVT twins share the footprint and pins of their LVT and SLVT cells, so the routing stands as it is. An RVT cell
# is 30 to 45% slower at the slow corner, so a cell whose worst path has at least safe_slack of slack may move even
# if every other cell of that path moves too; rounds repeat while such cells are left. Below that, batches go from
# the most slack down, and a batch that leaves setup under the margin is taken back and tried again by halves.
proc cell_slack {inst} {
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
set db [ord::get_db]
set block [ord::get_db_block]
set slow [sta::find_scene slow]
set kept [dict create]
foreach name $clock_cells {
  dict set kept $name 1
}

# The cells that may move, with their slack, most first
proc recovery_candidates {threshold} {
  global db block kept
  set found {}
  foreach inst [$block getInsts] {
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
    set slack [cell_slack $inst]
    if {$slack ne "" && $slack >= $threshold} {
      lappend found [list [$inst getName] [$master getName] [$twin getName] $slack]
    }
  }
  return [lsort -real -decreasing -index 3 $found]
}
proc swap_cells {batch column} {
  foreach item $batch {
    replace_cell [get_cells [lindex $item 0]] [lindex $item $column]
  }
}
proc worst_setup {} {
  global slow
  return [expr {[sta::worst_slack_scene $slow max] * 1e12}]
}

set swapped 0
for {set round 1} {$round <= 6} {incr round} {
  set batch [recovery_candidates $recovery_safe_slack]
  if {[llength $batch] == 0} {
    break
  }
  swap_cells $batch 2
  incr swapped [llength $batch]
  puts [format "Recovery: round %d, %d cells with %g ps or more moved, worst setup %.1f ps" $round [llength $batch] \
    $recovery_safe_slack [worst_setup]]
}
foreach threshold $recovery_slack_steps {
  set batch [recovery_candidates $threshold]
  while {[llength $batch] > 0} {
    swap_cells $batch 2
    if {[worst_setup] >= $recovery_setup_margin} {
      incr swapped [llength $batch]
      puts [format "Recovery: %d cells with %g ps or more moved, worst setup %.1f ps" [llength $batch] $threshold \
        [worst_setup]]
      break
    }
    swap_cells $batch 1
    if {[llength $batch] < 50} {
      break
    }
    set batch [lrange $batch 0 [expr {[llength $batch] / 2 - 1}]]
  }
}
puts [format "Recovery: %d cells moved to RVT, worst setup %.1f ps" $swapped [worst_setup]]
report_stage_timing 5_recover
report_cell_flavours
check_placement -verbose
save_stage 5_recover
save_netlist 5_recover
