# Hold breakdown at the macro inputs

# Stop with the reason
proc fail {reason} {
  puts "Hold breakdown: FAIL, $reason"
  exit 1
}

# Take the parasitics from the sign-off's SPEF files, or estimate them from the placement
set parasitics spef
if {[info exists ::env(HOLD_PARASITICS)] && $::env(HOLD_PARASITICS) ne ""} {
  set parasitics $::env(HOLD_PARASITICS)
}
if {$parasitics ni {spef placement}} {
  fail "HOLD_PARASITICS is $parasitics, not placement (estimated from the placement) or spef (the SPEF files, the default)"
}
set names {HOLD_DEF HOLD_SPEF_FF HOLD_SPEF_SS HOLD_SDC HOLD_RESULTS}
set source_note ""
if {$parasitics eq "placement"} {
  foreach name {HOLD_SPEF_FF HOLD_SPEF_SS} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
      fail "$name is set, but HOLD_PARASITICS=placement estimates the parasitics and would not read it"
    }
  }
  set names {HOLD_DEF HOLD_SDC HOLD_RESULTS}
  set source_note ", parasitics estimated at placement"
}

# Take the inputs from the environment
set inputs [dict create]
foreach name $names {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  dict set inputs $name [file normalize $::env($name)]
}
foreach name [lsearch -all -inline -exact -not $names HOLD_RESULTS] {
  if {![file readable [dict get $inputs $name]]} {
    fail "cannot read [dict get $inputs $name] ($name)"
  }
}
set worst_count 1
if {[info exists ::env(HOLD_PINS)] && $::env(HOLD_PINS) ne ""} {
  set worst_count $::env(HOLD_PINS)
}
if {![string is integer -strict $worst_count] || $worst_count < 1} {
  fail "HOLD_PINS is $worst_count, not a count of pins"
}

# Read the kit at both corners
unset -nocomplain ::env(LAYOUT_TOOL_HOOKS)
set ::env(LAYOUT_RESULTS) [dict get $inputs HOLD_RESULTS]
set ::env(LAYOUT_SDC) [dict get $inputs HOLD_SDC]
set ::env(LAYOUT_CORNERS) {slow fast}
source [file join [file dirname [file dirname [file normalize [info script]]]] setup.tcl]
set def_file [dict get $inputs HOLD_DEF]
puts "Hold breakdown: layout $def_file"

# Read the layout and parasitics
if {[catch {read_def $def_file} error]} {
  fail "cannot read the layout: $error"
}
if {$parasitics eq "spef"} {
  set spef_files [dict create slow [dict get $inputs HOLD_SPEF_SS] fast [dict get $inputs HOLD_SPEF_FF]]
  dict for {corner file} $spef_files {
    if {[catch {tee -quiet -variable messages [list read_spef -corner $corner $file]} error]} {
      fail "cannot read the $corner parasitics: $error"
    }
    set warnings [regexp -all -inline -line -nocase {^.*(?:warning|error).*$} $messages]
    if {[llength $warnings] > 0} {
      foreach line [lrange $warnings 0 4] {
        puts "Hold breakdown: $line"
      }
      fail "[llength $warnings] warnings while reading $file, which may not belong to this layout"
    }
    puts "Hold breakdown: $corner parasitics $file"
  }
} else {
  # Estimate the wires from the placement, as the clock tree stage does after its tree
  # That stage reads the constraints as built with the estimate of its first reading already in place, and the SDC
  # picks its port reference register on that estimate.
  unset -nocomplain ::clock_tree_built
  if {[catch {read_constraints} error]} {
    fail $error
  }
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

# Read the func constraints
# They come after the parasitics because the SDC takes its port budgets from the mean clock arrival on the tree.
set ::clock_tree_built 1
if {[catch {read_constraints} error]} {
  fail $error
}
set_propagated_clock [all_clocks]
puts "Hold breakdown: constraints $sdc_file"

# Check that a clock tree stands between each clock port and its sinks
# Before the tree the registers, clock gates and macros hang on the port's own net, which would be timed as one
# unbuffered net.
set tree_cells 0
set tree_ports 0
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {![$source is_top_level_port]} {
      continue
    }
    incr tree_ports
    set nets [list [[[ord::get_db_block] findBTerm [get_full_name $source]] getNet]]
    if {$nets eq "NULL"} {
      fail "clock port [get_full_name $source] is not connected"
    }
    set seen [dict create]
    set depth 0
    while {[llength $nets] > 0} {
      set next {}
      foreach net $nets {
        if {[dict exists $seen [$net getName]]} {
          continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            continue
          }
          set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
          if {$pin in {NULL ""}} {
            fail "the timer has no pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on the clock tree"
          }
          set instance [$pin instance]
          if {[get_property $instance is_buffer] || [get_property $instance is_inverter]} {
            incr tree_cells
            foreach output [[$iterm getInst] getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend next [$output getNet]
              }
            }
          } elseif {$depth == 0} {
            fail "no clock tree, [get_full_name $pin] is on the net of clock port [get_full_name $source]"
          }
        }
      }
      set nets $next
      incr depth
    }
    if {$depth < 2} {
      fail "no clock tree, nothing but the port's net behind clock port [get_full_name $source]"
    }
  }
}
if {$tree_ports == 0} {
  fail "no clock of the constraints comes from a port"
}

# Estimate the wires again, now with the constraints as built
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
  puts "Hold breakdown: parasitics estimated at placement, clock wires on $clock_wire_layer,\
    $tree_cells buffers and inverters ahead of the clock gates and sinks"
}

# Delay cells and hold buffers
proc is_padding {instance master} {
  if {[string match HB* $master]} {
    return 1
  }
  return [expr {[regexp {^hold[0-9]+$} $instance] && [string match BUF* $master]}]
}

# Clock arrival in one corner
# The timer gives a pin's arrival only as the worst over all corners, so the corner is read off each path's tag.
# The property query comes first because it brings the arrivals up to date, which the path iterator does not.
proc clock_arrival {pin corner min_max} {
  get_property $pin arrival_${min_max}_rise
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise $min_max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^[0-9]+ (\S+) } [$path tag] -> scene] && $scene eq $corner} {
      lappend found [$path arrival]
    }
  }
  $paths finish
  if {[llength $found] == 0} {
    fail "no $min_max clock arrival at [get_full_name $pin] at the $corner corner"
  }
  return [expr {1e12 * [tcl::mathfunc::$min_max {*}$found]}]
}

# Gather the macro pins by bus
set macros {}
set masters [dict create]
set buses [dict create]
set macro_clock_pins [dict create]
set macro_inputs {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [sta::find_pin [$inst getName]/[$mterm getName]]
    if {$pin in {NULL ""} || [$pin liberty_port] eq "NULL"} {
      fail "the timer has no timing view of [$inst getName]/[$mterm getName]"
    }
    if {$name eq ""} {
      set name [get_full_name [$pin instance]]
      lappend macros $name
      dict set masters $name [$master getName]
    }
    if {[get_property [$pin liberty_port] is_clock]} {
      dict lappend macro_clock_pins $name $pin
      continue
    }
    regsub {\[[0-9]+\]$} [$mterm getName] "" bus
    dict lappend buses [list $name $bus] $pin
    lappend macro_inputs $pin
  }
}
set macros [lsort $macros]
if {[llength $macro_inputs] == 0} {
  fail "no macro inputs in the layout"
}
puts "Hold breakdown: [llength $macros] macros, [llength $macro_inputs] inputs,\
  [llength [concat {*}[dict values $macro_clock_pins]]] clock pins"

# Find each input's worst hold path
# A path end lasts only until the next search, so each one is read out here.
set path_ends [find_timing_paths -to $macro_inputs -path_delay min -scenes fast \
  -group_path_count [expr {[llength $macro_inputs] + 10}] -endpoint_path_count 1 -unique_paths_to_endpoint]
set timed [dict create]
foreach path_end $path_ends {
  set end_name [get_full_name [$path_end pin]]
  if {[dict exists $timed $end_name] || [$path_end is_unconstrained]} {
    continue
  }
  set points [get_property $path_end points]
  set start_pin [[lindex $points 0] pin]
  if {[$start_pin is_top_level_port]} {
    fail "the hold path to $end_name starts at port [get_full_name $start_pin]"
  }
  set padding 0.0
  set cells {}
  set previous ""
  foreach point $points {
    set instance [[$point pin] instance]
    set arrival [$point arrival]
    if {$previous ne "" && $instance eq [lindex $previous 0]} {
      set instance_name [get_full_name $instance]
      if {[is_padding $instance_name [get_property $instance ref_name]]} {
        set padding [expr {$padding + $arrival - [lindex $previous 1]}]
        lappend cells $instance_name
      }
    }
    set previous [list $instance $arrival]
  }
  dict set timed $end_name [dict create slack [expr {1e12 * [$path_end slack]}] padding [expr {1e12 * $padding}] \
    cells $cells register [get_full_name [$start_pin instance]] clock_pin [get_full_name [[$path_end target_clk_path] pin]]]
}

# Set aside the tied inputs
set tied [dict create]
set untimed {}
foreach pin $macro_inputs {
  set name [get_full_name $pin]
  if {[dict exists $timed $name]} {
    continue
  }
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    dict set tied $name 1
  } else {
    lappend untimed $name
  }
}
if {[llength $untimed] > 0} {
  fail "no hold path and no constant at [llength $untimed] macro inputs (first [lindex $untimed 0])"
}
puts "Hold breakdown: [dict size $timed] inputs timed for hold, [dict size $tied] held by a constant"

# Split a hold report into terms
proc hold_terms {text end_name} {
  set number {(-?[0-9]+\.[0-9]+)}
  set terms [dict create uncertainty 0.0 crpr 0.0 logic 0.0 padding 0.0 cells 0 wire 0.0]
  set part head
  set previous ""
  foreach line [split $text \n] {
    if {[regexp {^\s*$|^-+$|^\s+Delay\s+Time\s+Description$} $line]} {
      continue
    }
    if {$part eq "head"} {
      if {[regexp {^Startpoint: (\S+)$} $line -> name]} {
        dict set terms register $name
        continue
      }
      if {[regexp {^(?:Endpoint: \S+|\s+\((?:rising|falling) edge-triggered flip-flop clocked by \S+\)|Path Group: \S+|Path Type: min|Corner: fast)$} $line]} {
        continue
      }
    }
    if {[regexp "^\\s*$number\\s+$number\\s+clock \\S+ \\((?:rise|fall) edge\\)\$" $line]} {
      set part [expr {$part eq "head" ? "launch" : "capture"}]
      set previous ""
      continue
    }
    if {[regexp "^\\s*$number\\s+$number\\s+clock source latency\$" $line]} {
      continue
    }
    if {[regexp "^\\s*$number\\s+$number\\s+(?:\\^|v) (\\S+) \\((\\S+)\\)\$" $line -> delay time pin cell]} {
      set instance [expr {[string first / $pin] < 0 ? "" : [string range $pin 0 [string last / $pin]-1]}]
      switch -- $part {
        launch {
          if {$instance eq [dict get $terms register]} {
            dict set terms launch $time
            set part start
          }
        }
        start {
          if {$instance ne [dict get $terms register]} {
            error "no clock-to-output after the launch clock pin: $line"
          }
          dict set terms c2q $delay
          dict set terms c2q_cell $cell
          set part data
        }
        data {
          if {$instance ne $previous} {
            dict set terms wire [expr {[dict get $terms wire] + $delay}]
          } elseif {[is_padding $instance $cell]} {
            dict set terms padding [expr {[dict get $terms padding] + $delay}]
            dict incr terms cells
          } else {
            dict set terms logic [expr {[dict get $terms logic] + $delay}]
          }
          dict set terms end $pin
        }
        capture {
          dict set terms capture $time
          dict set terms clock_pin $pin
        }
        default {
          error "pin line outside a path: $line"
        }
      }
      set previous $instance
      continue
    }
    if {$part eq "data" && [regexp "^\\s*$number\\s+data arrival time\$" $line -> time]} {
      dict set terms arrival $time
      set part arrived
      continue
    }
    if {$part eq "capture"} {
      set matched 0
      foreach {label key} {"clock uncertainty" uncertainty "clock reconvergence pessimism" crpr "library hold time" hold} {
        if {[regexp "^\\s*$number\\s+$number\\s+$label\$" $line -> delay]} {
          dict set terms $key $delay
          set matched 1
        }
      }
      if {$matched} {
        continue
      }
      if {[regexp "^\\s*$number\\s+data required time\$" $line -> time]} {
        dict set terms required $time
        set part summary
        continue
      }
    }
    if {$part eq "summary"} {
      if {[regexp "^\\s*$number\\s+data (required|arrival) time\$" $line -> time which]} {
        set expected [expr {$which eq "required" ? [dict get $terms required] : -[dict get $terms arrival]}]
        if {abs($time - $expected) > 0.001} {
          error "summary does not repeat the path: $line"
        }
        continue
      }
      if {[regexp "^\\s*$number\\s+slack \\((?:MET|VIOLATED)\\)\$" $line -> slack]} {
        dict set terms slack $slack
        set part done
        continue
      }
    }
    error "unparsed line: [string trim $line]"
  }

  # Check the sums
  foreach key {register launch c2q end arrival capture clock_pin hold required slack} {
    if {![dict exists $terms $key]} {
      error "no $key in the report"
    }
  }
  if {[dict get $terms end] ne $end_name} {
    error "the path ends at [dict get $terms end]"
  }
  if {[file dirname [dict get $terms clock_pin]] ne [file dirname $end_name]} {
    error "the capture clock ends at [dict get $terms clock_pin], not on the macro"
  }
  dict with terms {
    set data_sum [expr {$launch + $c2q + $logic + $padding + $wire}]
    set required_sum [expr {$capture + $uncertainty + $crpr + $hold}]
  }
  if {abs($data_sum - [dict get $terms arrival]) > 0.05 || abs($required_sum - [dict get $terms required]) > 0.05 ||
      abs([dict get $terms arrival] - [dict get $terms required] - [dict get $terms slack]) > 0.05} {
    error "the terms do not add up to the arrival, required time and slack"
  }
  return $terms
}

# Break down each bus
set paths_report [file join $results_dir hold_breakdown_paths.rpt]
close [open $paths_report w]
set rows {}
foreach macro $macros {
  dict for {key pins} $buses {
    lassign $key name bus
    if {$name ne $macro} {
      continue
    }
    set ranked {}
    set held 0
    foreach pin $pins {
      set pin_name [get_full_name $pin]
      if {[dict exists $tied $pin_name]} {
        incr held
      } else {
        lappend ranked [list [dict get $timed $pin_name slack] $pin]
      }
    }
    if {[llength $ranked] == 0} {
      lappend rows [list $macro $bus tied $held]
      continue
    }
    foreach item [lrange [lsort -real -index 0 $ranked] 0 $worst_count-1] {
      lassign $item slack pin
      set pin_name [get_full_name $pin]
      tee -quiet -variable text [list report_checks -to $pin -path_delay min -scenes fast -format full_clock_expanded \
        -fields {input_pin} -digits 3]
      set handle [open $paths_report a]
      puts $handle $text
      close $handle
      if {[catch {hold_terms $text $pin_name} terms]} {
        fail "hold report of $pin_name, $terms"
      }
      if {abs([dict get $terms slack] - $slack) > 0.05} {
        fail [format "hold report of %s gives %.3f ps of slack, the path search %.3f ps" $pin_name [dict get $terms slack] $slack]
      }
      lappend rows [list $macro $bus path $pin_name $terms $held]
    }
  }
}
puts "Hold breakdown: [llength [lsearch -all -index 2 -exact $rows path]] hold paths broken down$source_note"

# Group inputs by capture clock
set clock_inputs [dict create]
foreach pin $macro_inputs {
  set name [get_full_name $pin]
  if {[dict exists $timed $name]} {
    dict lappend clock_inputs [dict get $timed $name clock_pin] $pin
  }
}

# Find the launch registers
set register_clock_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict lappend register_clock_pins [get_full_name [$pin instance]] $pin
}
set launch_clock_pins [dict create]
set launch_ports [dict create]
dict for {clock_pin pins} $clock_inputs {
  set found [dict create]
  foreach start [get_fanin -to $pins -flat -startpoints_only] {
    if {[$start is_top_level_port]} {
      dict incr launch_ports $clock_pin
      continue
    }
    set instance [get_full_name [$start instance]]
    if {![dict exists $register_clock_pins $instance]} {
      continue
    }
    foreach register_pin [dict get $register_clock_pins $instance] {
      dict set found [get_full_name $register_pin] $register_pin
    }
  }
  if {[dict size $found] == 0} {
    fail "no register launches into the inputs of $clock_pin"
  }
  dict set launch_clock_pins $clock_pin [dict values $found]
}

# Read the clock arrivals
set clock_rows {}
foreach macro $macros {
  foreach pin [dict get $macro_clock_pins $macro] {
    set name [get_full_name $pin]
    if {![dict exists $launch_clock_pins $name]} {
      fail "no timed macro input is captured by $name"
    }
    set registers [dict get $launch_clock_pins $name]
    set fast_early [lmap register $registers {clock_arrival $register fast min}]
    set slow_late [lmap register $registers {clock_arrival $register slow max}]
    lappend clock_rows [list $name [clock_arrival $pin slow max] [clock_arrival $pin fast min] [clock_arrival $pin fast max] \
      [llength $registers] [tcl::mathfunc::min {*}$fast_early] [tcl::mathfunc::max {*}$fast_early] \
      [tcl::mathfunc::min {*}$slow_late] [tcl::mathfunc::max {*}$slow_late]]
  }
}

# Take the derates off for the no-OCV difference
unset_timing_derate
set index 0
foreach row $clock_rows {
  set name [lindex $row 0]
  set macro_late [clock_arrival [sta::find_pin $name] fast max]
  set register_late [lmap register [dict get $launch_clock_pins $name] {clock_arrival $register fast max}]
  lset clock_rows $index [concat $row [expr {$macro_late - [tcl::mathfunc::max {*}$register_late]}] \
    [expr {$macro_late - [tcl::mathfunc::min {*}$register_late]}]]
  incr index
}

# Count the padding cells
set layout_padding 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[is_padding [$inst getName] [[$inst getMaster] getName]]} {
    incr layout_padding
  }
}
set fanin_padding 0
foreach cell [get_fanin -to $macro_inputs -flat -only_cells] {
  if {[is_padding [get_full_name $cell] [get_property $cell ref_name]]} {
    incr fanin_padding
  }
}

# Write the tables
set report [file join $results_dir hold_breakdown.txt]
set handle [open $report w]
puts $handle "Hold breakdown of the macro inputs, func mode, fast corner$source_note"
puts $handle ""
puts $handle "Layout       $def_file"
if {$parasitics eq "spef"} {
  puts $handle "Parasitics   FF [dict get $spef_files fast]"
  puts $handle "             SS [dict get $spef_files slow]"
} else {
  puts $handle "Parasitics   estimated at placement, no SPEF (platform wire RC, clock wires on $clock_wire_layer)"
}
puts $handle "Constraints  $sdc_file"
puts $handle ""
set shown [expr {$worst_count == 1 ? "worst input" : "$worst_count worst inputs"}]
puts $handle "Times are in ps, derated as the constraints set them, and each bus shows its $shown."
puts $handle "Launch is the early clock arrival at the launch register, Capture the late one at the macro clock pin, and CRPR"
puts $handle "the common-path credit. Padding is the delay of the delay cells (HB*) and of the buffers that hold repair named"
puts $handle "hold<N>, and Cells counts them. Logic is every other cell after the clock-to-output (C2Q), and Wire the net delay."
puts $handle "Slack = Launch + C2Q + Logic + Padding + Wire - Capture - Uncert + CRPR - Hold."
set format "%-12s %7s %7s %6s %6s %6s %7s %5s %6s %6s %6s %7s  %s"
set index -1
foreach row $rows {
  set macro [lindex $row 0]
  if {$macro ne $index} {
    set index $macro
    puts $handle ""
    puts $handle "$macro ([dict get $masters $macro])"
    puts $handle [format "  $format" Pin Launch Capture CRPR C2Q Logic Padding Cells Wire Hold Uncert Slack "Launch register (C2Q cell)"]
  }
  if {[lindex $row 2] eq "tied"} {
    puts $handle [format "  %-12s held by a constant on all %d pins, no hold check" "[lindex $row 1]\[*\]" [lindex $row 3]]
    continue
  }
  lassign $row macro bus kind pin_name terms held
  set values [lmap key {launch capture crpr c2q logic padding} {format %.1f [dict get $terms $key]}]
  lset values 2 [format %.1f [expr {-[dict get $terms crpr]}]]
  lappend values [dict get $terms cells]
  lappend values {*}[lmap key {wire hold uncertainty slack} {format %.1f [dict get $terms $key]}]
  puts $handle [format "  $format" [file tail $pin_name] {*}$values "[dict get $terms register] ([dict get $terms c2q_cell])"]
}

puts $handle ""
puts $handle "Clock arrival at each macro clock pin and at the registers that launch into its inputs (ps)"
puts $handle "Ranges run from the lowest to the highest register. The last column is the macro pin's arrival less the registers'"
puts $handle "at the fast corner with the derates removed, both late."
puts $handle ""
set format "%-44s %7s %7s %7s %9s %15s %15s %15s"
puts $handle [format $format "Clock pin" "SS late" "FF early" "FF late" Registers "FF early range" "SS late range" "No-OCV FF diff"]
foreach row $clock_rows {
  lassign $row name slow fast_early fast_late count low high slow_low slow_high diff_low diff_high
  puts $handle [format $format $name [format %.1f $slow] [format %.1f $fast_early] [format %.1f $fast_late] $count \
    [format "%.1f-%.1f" $low $high] [format "%.1f-%.1f" $slow_low $slow_high] [format "%.1f to %.1f" $diff_low $diff_high]]
}
dict for {clock_pin count} $launch_ports {
  puts $handle "$clock_pin also captures paths from $count ports"
}

puts $handle ""
puts $handle "Padding on the worst hold path of every macro input (ps)"
puts $handle ""
set format "%-44s %6s %6s %5s %7s %7s %8s %7s %9s"
puts $handle [format $format Macro Inputs Timed Tied "Worst" "Mean" "Padding" "Cells" "Distinct"]
puts $handle [format $format "" "" "" "" slack slack "mean" "mean" cells]
set totals [dict create inputs 0 timed 0 tied 0 slack 0.0 padding 0.0 cells 0]
set all_cells [dict create]
set worst_all ""
set pins_file [file join $results_dir hold_breakdown_pins.tsv]
set pins_handle [open $pins_file w]
puts $pins_handle "pin\tclock_pin\tslack_ps\tpadding_ps\tpadding_cells\tlaunch_register"
foreach macro $macros {
  set inputs 0
  set held 0
  set slacks {}
  set padding 0.0
  set cells 0
  set distinct [dict create]
  dict for {key pins} $buses {
    if {[lindex $key 0] ne $macro} {
      continue
    }
    foreach pin $pins {
      incr inputs
      set name [get_full_name $pin]
      if {[dict exists $tied $name]} {
        incr held
        continue
      }
      set path [dict get $timed $name]
      lappend slacks [dict get $path slack]
      set padding [expr {$padding + [dict get $path padding]}]
      incr cells [llength [dict get $path cells]]
      foreach cell [dict get $path cells] {
        dict set distinct $cell 1
        dict set all_cells $cell 1
      }
      puts $pins_handle [format "%s\t%s\t%.3f\t%.3f\t%d\t%s" $name [dict get $path clock_pin] [dict get $path slack] \
        [dict get $path padding] [llength [dict get $path cells]] [dict get $path register]]
    }
  }
  set count [llength $slacks]
  if {$count == 0} {
    puts $handle [format $format $macro $inputs 0 $held - - - - 0]
    dict incr totals inputs $inputs
    dict incr totals tied $held
    continue
  }
  set worst [tcl::mathfunc::min {*}$slacks]
  if {$worst_all eq "" || $worst < $worst_all} {
    set worst_all $worst
  }
  set slack_sum [tcl::mathop::+ {*}$slacks]
  puts $handle [format $format $macro $inputs $count $held [format %.1f $worst] [format %.1f [expr {$slack_sum / $count}]] \
    [format %.1f [expr {$padding / $count}]] [format %.2f [expr {double($cells) / $count}]] [dict size $distinct]]
  dict incr totals inputs $inputs
  dict incr totals timed $count
  dict incr totals tied $held
  dict set totals slack [expr {[dict get $totals slack] + $slack_sum}]
  dict set totals padding [expr {[dict get $totals padding] + $padding}]
  dict incr totals cells $cells
}
close $pins_handle
set timed_count [dict get $totals timed]
puts $handle [format $format "All macros" [dict get $totals inputs] $timed_count [dict get $totals tied] [format %.1f $worst_all] \
  [format %.1f [expr {[dict get $totals slack] / $timed_count}]] [format %.1f [expr {[dict get $totals padding] / $timed_count}]] \
  [format %.2f [expr {double([dict get $totals cells]) / $timed_count}]] [dict size $all_cells]]
puts $handle ""
puts $handle "The layout holds $layout_padding padding cells, $fanin_padding in the fan-in of the macro inputs and [dict size $all_cells] on their worst hold paths."
puts $handle "Distinct counts each padding cell once, where the paths of several inputs share it."
close $handle
puts "Hold breakdown: written $report$source_note"
