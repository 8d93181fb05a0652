# Bega-BSE synthesis

# Read the arguments
set out_dir build/synth
set top bega_bse
set columns 2
set include_dirs {}
set sdc_file flow/constraints/bega_bse.func.sdc
set use_slvt 1
set leak_price ""
set macros {}
set defines {}
set sources {}
for {set i 0} {$i < [llength $argv]} {incr i} {
  set word [lindex $argv $i]
  switch -- $word {
    -out { set out_dir [lindex $argv [incr i]] }
    -top { set top [lindex $argv [incr i]] }
    -columns { set columns [lindex $argv [incr i]] }
    -include { lappend include_dirs [lindex $argv [incr i]] }
    -sdc { set sdc_file [lindex $argv [incr i]] }
    -slvt { set use_slvt [lindex $argv [incr i]] }
    -leak_price { set leak_price [lindex $argv [incr i]] }
    -macro { lappend macros [lindex $argv [incr i]] }
    -define { lappend defines [lindex $argv [incr i]] }
    default { lappend sources $word }
  }
}
if {[llength $sources] == 0} {
  error "no RTL sources given"
}
file mkdir $out_dir
puts "synth: top $top, COLUMNS $columns, [llength $sources] sources, output in $out_dir"
puts "synth: macros {$macros}, defines {$defines}"

set_thread_count 4

# Read the slow corner, LVT first because the first library sets the units
set platform_dir $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
proc corner_libs {lib_dir vt} {
  return [list \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz]
}
read_liberty [corner_libs $lib_dir LVT]
if {$use_slvt} {
  read_liberty [corner_libs $lib_dir SLVT]
}

# Read the RVT buffers, which model the port drivers of the constraints only
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

# Read the macros last
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

# Read the wires of the process
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
if {$use_slvt} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform_dir/lef/$macro.lef
}
flow_source $platform_dir/setRC.tcl

# Price the leakier SLVT twins higher, so that they stand only where timing needs them
if {$leak_price ne ""} {
  set_layout_estimate -figures [list leak_price $leak_price]
}

# Bar cells that the layout cannot use
# DFFHQx4 and DFFLQx4 have no scan twin, scan flops have no asynchronous reset, and the
# small xp cells are barred by the platform for layout as well.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DHLx* DLLx* *_ASAP7_75t_R}

# Read the RTL
set rtl_options [list -top $top -parameter COLUMNS=$columns]
if {$top ne "bega_bse"} {
  set rtl_options [list -top $top]
}
foreach dir $include_dirs {
  lappend rtl_options -include $dir
}
foreach define $defines {
  lappend rtl_options -define $define
}
read_rtl {*}$rtl_options $sources

# Keep every register, copies and reset flops included, under its source name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Gate synchronous resets where a four-state simulation would else keep an unknown value
set_reset_gates -where_needed

# Keep module boundaries for the report but optimise across them
set_keep_hierarchy -all -across

# Read the functional constraints
read_sdc -read_dir /opt/signoff $sdc_file

# Keep the instantiated clock gates, also those whose enable turns out constant
set clock_gates {}
foreach cell [get_cells -hierarchical *] {
  if {[string first {$} [get_full_name $cell]] < 0 && [string match ICG* [get_property $cell ref_name]]} {
    lappend clock_gates $cell
  }
}
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}
puts "synth: [llength $clock_gates] clock gates kept"

# Synthesize
synthesize -stages $out_dir/stages

# Write the netlist
write_netlist -flat -paths $out_dir/$top.synth.v
puts "synth: wrote $out_dir/$top.synth.v"

# Write the standard reports
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 -digits 1 > $out_dir/paths.txt
report_checks -path_count 20000 -format end -digits 1 > $out_dir/endpoints.txt
report_check_types -digits 1 > $out_dir/electrical.txt

# Count cells by unit
set units {
  ingest u_ingest*
  codebook u_codebook*
  array_column {u_array_column* u_column*}
  reference u_reference*
  correlator u_correlator*
  accumulate u_accumulate*
  filter u_filter*
  ranker u_ranker*
  report u_report*
}
proc unit_of {name units} {
  foreach level [split $name ./] {
    if {![string match u_* $level]} {
      continue
    }
    foreach {unit patterns} $units {
      foreach pattern $patterns {
        if {[string match $pattern $level]} {
          return $unit
        }
      }
    }
    return top
  }
  return top
}
set unit_names [concat [dict keys $units] top total]
foreach unit $unit_names {
  foreach figure {cells area flops slvt macros gates} {
    set count($unit,$figure) 0
  }
  set count($unit,slack) ""
}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  set unit [unit_of $name $units]
  foreach key [list $unit total] {
    if {[lsearch -exact $macros $master] >= 0} {
      incr count($key,macros)
      continue
    }
    incr count($key,cells)
    set count($key,area) [expr {$count($key,area) + [get_property $cell area]}]
    if {[string match DFF* $master]} {
      incr count($key,flops)
    }
    if {[string match ICG* $master]} {
      incr count($key,gates)
    }
    if {[string match *_ASAP7_75t_SL $master]} {
      incr count($key,slvt)
    }
  }
}
# Find the worst endpoint of each unit
set endpoints [open $out_dir/endpoints.txt]
while {[gets $endpoints line] >= 0} {
  if {![regexp {^Endpoint (\S+), slack ([-0-9.]+)} $line -> name slack]} {
    continue
  }
  foreach key [list [unit_of $name $units] total] {
    if {$count($key,slack) eq "" || $slack < $count($key,slack)} {
      set count($key,slack) $slack
    }
  }
}
close $endpoints

set report [open $out_dir/units.txt w]
puts $report [format "%-14s %8s %10s %7s %6s %6s %7s %9s" unit cells area_um2 flops gates macros slvt_% slack_ps]
foreach unit $unit_names {
  set share 0.0
  if {$count($unit,cells) > 0} {
    set share [expr {100.0 * $count($unit,slvt) / $count($unit,cells)}]
  }
  puts $report [format "%-14s %8d %10.1f %7d %6d %6d %7.1f %9s" $unit $count($unit,cells) $count($unit,area) \
    $count($unit,flops) $count($unit,gates) $count($unit,macros) $share $count($unit,slack)]
}
close $report
puts "synth: cells $count(total,cells), area [format %.1f $count(total,area)] um2, flops $count(total,flops),\
  SLVT [format %.1f [expr {$count(total,cells) ? 100.0 * $count(total,slvt) / $count(total,cells) : 0}]]%"
puts "synth: worst setup slack [format %.1f [worst_slack -max]] ps, ideal clocks"
