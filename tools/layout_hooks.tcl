# Layout tool hooks

# Seed the global placer, so that runs repeat exactly
dict set tool_step_options global_placement [list -random_seed $place_seed]

# Bound the skew while the tree is built
dict set tool_step_options clock_tree_synthesis [list -max_skew $clock_tree_skew]

# Extract with the model for timing
dict set tool_step_options extract_parasitics {-for_timing}

# Pad only the ends that miss hold in the ECO
dict set tool_step_options eco_hold_repair {-hold_missed_only}

# Pass over STA-1122, which the kit's fast RVT view raises for XOR2 and XNOR2 when the graph is built
lappend tool_messages_passed {*STA-1122*}

# Find the tool's own first line in the views that it writes
set tool_view_stamp {^\s*(/\*|#).*generated-by: laypnr}

# Count opens and dead ends of the routing
proc check_route_wiring {} {
  return [check_wiring]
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
  set faults [check_route_wiring]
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
    set new_faults [check_route_wiring]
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
