# Hold behind SLVT flops

proc fail {reason} {
  puts "SLVT hops: FAIL, $reason"
  exit 1
}

# Take the inputs from the environment
foreach name {HOPS_DEF HOPS_SPEF HOPS_RESULTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  if {$name ne "HOPS_RESULTS" && ![file readable $::env($name)]} {
    fail "cannot read $::env($name) ($name)"
  }
}
unset -nocomplain ::env(LAYOUT_TOOL_HOOKS)
set ::env(LAYOUT_RESULTS) [file normalize $::env(HOPS_RESULTS)]
set ::env(LAYOUT_CORNERS) fast
source [file join [file dirname [file dirname [file normalize [info script]]]] setup.tcl]
if {[info exists ::env(HOPS_MARGIN)]} {
  set hold_margin $::env(HOPS_MARGIN)
}
puts "SLVT hops: $::env(HOPS_DEF), fast corner, margin $hold_margin ps"

# Read the layout, its fast-corner parasitics and the func constraints
read_def $::env(HOPS_DEF)
if {[catch {read_spef $::env(HOPS_SPEF)} error]} {
  fail "cannot read the parasitics: $error"
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Follow each SLVT flop's output through delay cells and buffers to scan inputs and macro pins
set flops [get_cells -quiet -filter "ref_name =~ SDFH*_SL"]
set hops 0
set short {}
set handle [open $results_dir/slvt_hops.tsv w]
puts $handle [join {flop cell load kind hold_slack_ps} \t]
foreach flop $flops {
  set frontier [get_pins -quiet [get_full_name $flop]/QN]
  while {[llength $frontier] > 0} {
    set next {}
    foreach pin $frontier {
      foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set master [get_property $cell ref_name]
        if {[string match HB* $master] || [string match BUF* $master]} {
          lappend next [get_pins [get_full_name $cell]/Y]
          continue
        }
        set is_macro [[[sta::sta_to_db_inst $cell] getMaster] isBlock]
        set port [get_property [$load liberty_port] name]
        if {!$is_macro && $port ne "SI"} {
          continue
        }
        set kind [expr {$is_macro ? "macro input" : "scan hop"}]
        set slack [expr {[get_property $load slack_min]}]
        incr hops
        puts $handle [join [list [get_full_name $flop] [get_property $flop ref_name] [get_full_name $load] $kind \
          [format %.1f $slack]] \t]
        if {$slack < $hold_margin} {
          lappend short [format "%s to %s, %.1f ps" [get_full_name $flop] [get_full_name $load] $slack]
        }
      }
    }
    set frontier $next
  }
}
close $handle
puts "SLVT hops: [llength $flops] SLVT flops drive $hops scan hops and macro inputs, written to $results_dir/slvt_hops.tsv"

# Fail on a hop with less hold than the margin
foreach line [lrange $short 0 9] {
  puts "SLVT hops: under the margin: $line"
}
if {[llength $short] > 0} {
  fail "[llength $short] hops behind SLVT flops have less than $hold_margin ps of hold"
}
puts "SLVT hops: PASS, every hop behind an SLVT flop keeps $hold_margin ps of hold at the fast corner"
