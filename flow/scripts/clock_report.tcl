# Clock insertion, skew and slew

source [file join [file dirname [file dirname [file normalize [info script]]]] setup.tcl]
set layout $::env(CLOCK_LAYOUT)
set mode $::env(CLOCK_MODE)
set corner [lindex $corners 0]
if {[info exists ::env(CLOCK_MAX_INSERTION)]} {
  set clock_max_insertion $::env(CLOCK_MAX_INSERTION)
}
if {[info exists ::env(CLOCK_MAX_SKEW)]} {
  set clock_max_skew $::env(CLOCK_MAX_SKEW)
}
puts "Clock: $mode mode, $corner corner, [file tail $layout]"

# Read the layout and the mode's constraints, with the clocks propagated
if {[file extension $layout] eq ".def"} {
  read_def $layout
} else {
  read_db $layout
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# Take extracted parasitics from a routed layout, and estimates from a placed one
if {[$clock_net getWire] ne "NULL"} {
  set spef [file join $results_dir clock_report_${mode}_$corner.spef]
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  puts "Clock: parasitics extracted from the routed wires"
} else {
  estimate_parasitics -placement
  puts "Clock: parasitics estimated from the placement"
}

# Gather the clock pins of the macros and of the registers
set macro_pins {}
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
      lappend macro_pins $pin
    }
  }
}
if {[llength $macro_pins] != $macro_clock_pin_count} {
  puts "Clock: FAIL, [llength $macro_pins] macro clock pins found, $macro_clock_pin_count expected"
  exit 1
}
set macro_names [lmap pin $macro_pins {get_full_name $pin}]
set register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_full_name $pin] ni $macro_names} {
    lappend register_pins $pin
  }
}

# Read the late arrival of the rising edge at each sink
set range [dict create]
foreach {group pins} [list registers $register_pins macros $macro_pins] {
  foreach pin $pins {
    set name [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      puts "Clock: FAIL, no clock arrives at $name"
      exit 1
    }
    foreach key [list $group all] {
      if {![dict exists $range $key] || $arrival < [dict get $range $key low]} {
        dict set range $key low $arrival
        dict set range $key low_pin $name
      }
      if {![dict exists $range $key high] || $arrival > [dict get $range $key high]} {
        dict set range $key high $arrival
        dict set range $key high_pin $name
      }
    }
  }
}
set insertion [dict get $range all high]
set skew [expr {$insertion - [dict get $range all low]}]
set faults {}
puts [format "Clock: %d register and %d macro clock pins" [llength $register_pins] [llength $macro_pins]]
puts [format "Clock: registers %.1f to %.1f ps, macros %.1f to %.1f ps" \
  [dict get $range registers low] [dict get $range registers high] [dict get $range macros low] [dict get $range macros high]]
puts [format "Clock: insertion %.1f ps at %s" $insertion [dict get $range all high_pin]]
puts [format "Clock: skew %.1f ps, earliest at %s" $skew [dict get $range all low_pin]]

# Hold the slow corner to the limits of the specification
if {$corner eq "slow"} {
  if {$insertion > $clock_max_insertion} {
    lappend faults [format "insertion %.1f ps over %s ps" $insertion $clock_max_insertion]
  }
  if {$skew > $clock_max_skew} {
    lappend faults [format "skew %.1f ps over %s ps" $skew $clock_max_skew]
  }
}

# Walk the tree from the port through its buffers and gates to the sinks
set tree_pins {}
set frontier [list $clock_net]
set seen {}
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend tree_pins "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock] || [scan_is_register [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set frontier $next
}

# Read the clock-path slew limit that the constraints set
set slew_limit ""
set handle [open $sdc_file]
foreach line [split [read $handle] \n] {
  if {![regexp {^\s*set_max_transition\s.*-clock_path} $line]} {
    continue
  }
  if {![regexp {^\s*set_max_transition\s+-clock_path\s+([0-9.]+)\s+\[get_clocks clk\]\s*$} $line -> slew_limit]} {
    puts "Clock: FAIL, unread clock-path slew limit: $line"
    exit 1
  }
}
close $handle
if {$slew_limit eq ""} {
  puts "Clock: FAIL, [file tail $sdc_file] sets no clock-path slew limit"
  exit 1
}

# Find the slowest edges on the tree
set slews {}
set over 0
foreach name $tree_pins {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    lappend faults "tree pin $name is unknown to the timer"
    continue
  }
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    lappend faults "no slew at $name"
    continue
  }
  lappend slews [list $slew [get_full_name $pin]]
  if {$slew > $slew_limit} {
    incr over
  }
}
set slews [lsort -real -decreasing -index 0 $slews]
set handle [open [file join $results_dir clock_slews_${mode}_$corner.tsv] w]
foreach item $slews {
  puts $handle [format "%.2f\t%s" {*}$item]
}
close $handle
puts [format "Clock: %d pins on the tree, slowest edges:" [llength $slews]]
foreach item [lrange $slews 0 4] {
  puts [format "Clock:   %.1f ps at %s" {*}$item]
}
if {$over > 0} {
  lappend faults [format "%d tree pins over the clock-path slew limit of %s ps" $over $slew_limit]
} else {
  puts "Clock: every tree pin within the clock-path slew limit of $slew_limit ps"
}

if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "Clock: FAIL, $fault"
  }
  exit 1
}
puts "Clock: PASS, $mode mode, $corner corner"
