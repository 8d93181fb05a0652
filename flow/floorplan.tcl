# Floorplan

source [file join [file dirname [file normalize [info script]]] setup.tcl]

# Read the netlist
read_verilog $::env(LAYOUT_NETLIST)
link_design $design_name
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The released levels keep the arrangement of the requirements; the wide derivative has its own
if {![info exists floorplan_plan]} {
  set floorplan_plan released
}

# Size the core from the cell area, counting each flop as its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Make the rows and tracks
foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
# The outline stays that of the frozen RTL, whose netlist sized it at the starting utilization
set sites [lindex $core_sites_rows 0]
set rows [lindex $core_sites_rows 1]
set core_area [expr {$sites * $site_width * $rows * $row_height}]
puts [format "Floorplan: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um, %.1f%% utilization" \
  $cell_area $macro_area [expr {$sites * $site_width}] [expr {$rows * $row_height}] \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

set core_right [format %.3f [expr {$core_space + $sites * $site_width}]]
set core_top [format %.3f [expr {$core_space + $rows * $row_height}]]
initialize_floorplan -site $site_name -core_area [list $core_space $core_space $core_right $core_top] \
  -die_area [list 0 0 [expr {$core_right + $core_space}] [expr {$core_top + $core_space}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Swap the flops for scan flops
scan_swap_flops

# Find the macros by master
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
# A level with power_macro_master set holds the filtered power in two 128-bit macros instead of four 64-bit ones
set codebook_macros [macros_of fakeram7_64x256]
set occasion_macros [macros_of fakeregfile_128x64]
if {[info exists power_macro_master]} {
  set power_macros [macros_of $power_macro_master]
  set power_count 2
} else {
  set power_macros [macros_of fakeram_256x64]
  set power_count 4
}
if {[llength $codebook_macros] != 2 || [llength $power_macros] != $power_count || [llength $occasion_macros] != 1} {
  error "Floorplan: expected 2 codebook, $power_count filtered-power and 1 occasion macros"
}

# Place a macro with its lower-left corner near x y, with its pins on M4 tracks and their outer edge on an M5 track
# The signal pins of every macro lie on M4 along one edge, so their y offset fixes the M4 alignment. A via from
# M5 that lands on the outer edge of a pin keeps its M4 pad clear of the supply stripes that start just inside
# the 1R1W macro's pins; one a few nanometres further in breaks the spacing rule.
proc place_on_tracks {inst x y orient x_round y_round} {
  set block [ord::get_db_block]
  set master [$inst getMaster]
  set tech [[ord::get_db] getTech]
  lassign [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] track_origin track_count track_step
  lassign [[$block findTrackGrid [$tech findLayer M5]] getGridPatternX 0] column_origin column_count column_step

  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
      set pin_y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      break
    }
  }
  if {$orient eq "MX" || $orient eq "R180"} {
    set pin_y [expr {[$master getHeight] - $pin_y}]
  }

  set edge [expr {$orient eq "MY" || $orient eq "R180" ? [$master getWidth] : 0}]
  set columns [expr {double($x + $edge - $column_origin) / $column_step}]
  set columns [expr {$x_round eq "up" ? ceil($columns) : floor($columns)}]
  set x [expr {$column_origin + int($columns) * $column_step - $edge}]
  set tracks [expr {double($y + $pin_y - $track_origin) / $track_step}]
  set tracks [expr {$y_round eq "up" ? ceil($tracks) : floor($tracks)}]
  set y [expr {$track_origin + int($tracks) * $track_step - $pin_y}]

  set dbu [$block getDbUnitsPerMicron]
  place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "Floorplan: %s at %.3f %.3f %s" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient]
}

set core [$block getCoreArea]
set core_west [$core xMin]
set core_south [$core yMin]
set core_east [$core xMax]
set core_north [$core yMax]

if {$floorplan_plan eq "wide"} {
  # Wide derivative: the data flow runs from the ingest at the south middle to the reports at the north middle
  # Codebook macros in the south corners, macro 0 west with its pins east and macro 1 east with its pins west,
  # so that each column abuts its macro and the ingest stands between the columns.
  set codebook_width [[[lindex $codebook_macros 0] getMaster] getWidth]
  set codebook_height [[[lindex $codebook_macros 0] getMaster] getHeight]
  place_on_tracks [lindex $codebook_macros 0] $core_west $core_south MY up up
  place_on_tracks [lindex $codebook_macros 1] [expr {$core_east - $codebook_width}] $core_south R0 down up

  # Filtered-power macros in the north band, two back-to-back pairs with their pins facing away from each other
  # The west macro of each pair faces west (R0) and the east one east (MY), toward the filter lanes beside them.
  set power_master [[lindex $power_macros 0] getMaster]
  set power_width [$power_master getWidth]
  set power_height [$power_master getHeight]
  set core_width [expr {$core_east - $core_west}]
  set power_y [expr {$core_north - $power_height}]
  # The two macros of a pair stand power_pair_gap apart, since obstructions a few nanometres apart break the
  # spacing rules; each rounds away from the other onto its tracks.
  set pair_gap [expr {int($power_pair_gap * $dbu)}]
  set index 0
  foreach share $power_pair_centres {
    set centre [expr {$core_west + int($share * $core_width)}]
    place_on_tracks [lindex $power_macros $index] [expr {$centre - $pair_gap / 2 - $power_width}] $power_y R0 down down
    place_on_tracks [lindex $power_macros [expr {$index + 1}]] [expr {$centre + $pair_gap / 2}] $power_y MY up down
    incr index 2
  }

  # The 1R1W at the west edge, centred in the slot between codebook macro 0 and the north band, pins east
  set occasion [lindex $occasion_macros 0]
  set occasion_height [[$occasion getMaster] getHeight]
  set slot_south [expr {$core_south + $codebook_height}]
  place_on_tracks $occasion $core_west [expr {($slot_south + $power_y - $occasion_height) / 2}] MY up down

  # Keep the logic that launches into each macro's inputs beside its pins
  # In the turned outline the placer drew the codebook write registers and a filtered-power macro's update
  # registers 38 to 49 um away toward the ingest and the ranker, so the macro inputs ran long wires from far
  # registers. Each macro's input cone (its launch registers and the gates after them) goes into a region, a band
  # macro_input_band deep along the pin edge and as tall as the macro; other cells may stand there too.
  if {[info exists macro_input_band]} {
    set band [expr {int($macro_input_band * $dbu)}]
    foreach macro [concat $codebook_macros $occasion_macros $power_macros] {
      set cone {}
      foreach iterm [$macro getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} {
          continue
        }
        set pin [get_pins -quiet [string map {\\ \\\\} [$macro getName]]/[$mterm getName]]
        if {$pin eq ""} {
          error "Floorplan: no timing pin for [$macro getName]/[$mterm getName]"
        }
        foreach cell [get_fanin -to $pin -flat -only_cells] {
          lappend cone [get_full_name $cell]
        }
      }
      set box [$macro getBBox]
      if {[$macro getOrient] in {MY R180}} {
        set x0 [$box xMax]
        set x1 [expr {min([$box xMax] + $band, $core_east)}]
      } else {
        set x0 [expr {max([$box xMin] - $band, $core_west)}]
        set x1 [$box xMin]
      }
      set name [string map {. _ [ _ ] _ \\ {}} [$macro getName]]
      set region [odb::dbRegion_create $block ${name}_inputs]
      $region setRegionType INCLUSIVE
      odb::dbBox_create $region $x0 [$box yMin] $x1 [$box yMax]
      set group [odb::dbGroup_create $region ${name}_inputs]
      set members 0
      foreach cell_name [lsort -unique $cone] {
        set inst [$block findInst $cell_name]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst getRegion] ne "NULL"} {
          continue
        }
        $region addInst $inst
        $group addInst $inst
        incr members
      }
      puts [format "Floorplan: %d cells of the input cone of %s in a band of %.1f x %.1f um" $members [$macro getName] \
        [expr {double($x1 - $x0) / $dbu}] [expr {double([$box yMax] - [$box yMin]) / $dbu}]]
    }
  }
} else {
  # Place the codebook macros in the west corners, mirrored so that their pins face their columns
  set codebook_height [[[lindex $codebook_macros 0] getMaster] getHeight]
  place_on_tracks [lindex $codebook_macros 0] $core_west [expr {$core_north - $codebook_height}] MY up down
  place_on_tracks [lindex $codebook_macros 1] $core_west $core_south MY up up

  # Place the occasion-sum macro center-east, pins toward the correlators and the accumulate unit
  set occasion [lindex $occasion_macros 0]
  set occasion_height [[$occasion getMaster] getHeight]
  set occasion_x [expr {$core_west + int($occasion_macro_x * ($core_east - $core_west))}]
  place_on_tracks $occasion $occasion_x [expr {($core_south + $core_north - $occasion_height) / 2}] R0 down down

  # Stack the filtered-power macros in the east corners, pins toward the filter and ranker
  # The middle of the east edge stays free for the report FIFO and its pins.
  set power_master [[lindex $power_macros 0] getMaster]
  set power_width [$power_master getWidth]
  set power_height [$power_master getHeight]
  set gap [expr {int($power_stack_gap * $dbu)}]
  set power_x [expr {$core_east - $power_width}]
  if {$power_count == 2} {
    # Each 128-bit macro stands where a pair stood, in the orientations of power_macro_orients (north, south)
    lassign $power_macro_orients north_orient south_orient
    place_on_tracks [lindex $power_macros 0] $power_x [expr {$core_north - $power_height}] $north_orient down down
    place_on_tracks [lindex $power_macros 1] $power_x $core_south $south_orient down up
  } else {
    place_on_tracks [lindex $power_macros 0] $power_x [expr {$core_north - $power_height}] R0 down down
    place_on_tracks [lindex $power_macros 1] $power_x [expr {$core_north - 2 * $power_height - $gap}] R0 down down
    place_on_tracks [lindex $power_macros 2] $power_x [expr {$core_south + $power_height + $gap}] R0 down up
    place_on_tracks [lindex $power_macros 3] $power_x $core_south R0 down up
  }
}
check_macros floorplan

# Cut the rows around the macros and insert the narrowest tap of the base flavour
set tap_master ""
set tap_width 0
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] ne "CORE_WELLTAP" || ![string match *_$base_flavour [$master getName]]} {
      continue
    }
    if {$tap_master eq "" || [$master getWidth] < $tap_width} {
      set tap_master [$master getName]
      set tap_width [$master getWidth]
    }
  }
}
lassign $macro_halo halo_x halo_y
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo_x -halo_width_y $halo_y

# Build the power grid
source $flow_dir/pdn.tcl

# Place the pins where the released abstract has them
# Ports, pins and pin order are those of release 1.0, which the hand-off LEF fixes for the chip.
proc released_pins {lef} {
  set handle [open $lef]
  set text [read $handle]
  close $handle
  set pins [dict create]
  foreach {block name body} [regexp -all -inline {\n  PIN (\S+)\n(.*?)\n  END \1(?=\n)} $text] {
    if {[regexp {USE (POWER|GROUND) ;} $body]} {
      continue
    }
    if {![regexp {LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $body -> layer x0 y0 x1 y1]} {
      error "Pins: no shape for $name in [file tail $lef]"
    }
    dict set pins $name [list $layer $x0 $y0 $x1 $y1]
  }
  return $pins
}
# Place the pins by rule on the two long edges (wide derivative)
# Each group stands on its edge in name order, with bus bits in index order, on M5 tracks at a whole number of
# tracks apart. The clock takes the track nearest the centre of the north edge and the report pins stand beside
# it, half on each side; the scan pins follow east of the report pins; the ingest pins stand at the south middle
# with rst_n beside s_axis_tready. The east and west edges carry no pin.
proc pin_order {a b} {
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> base_a index_a
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> base_b index_b
  set order [string compare $base_a $base_b]
  if {$order != 0} {
    return $order
  }
  return [expr {($index_a eq "" ? -1 : $index_a) - ($index_b eq "" ? -1 : $index_b)}]
}

proc place_pins_by_rule {} {
  global pin_edges pin_pitch_tracks pin_scan_gap pin_ver_layer pin_corner_keepout
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  lassign [[$block findTrackGrid [$tech findLayer $pin_ver_layer]] getGridPatternX 0] origin count step

  # Sort the ports into their groups
  set ports {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name ni {VDD VSS}} {
      lappend ports $name
    }
  }
  set ingest [lsort -command pin_order [lsearch -all -inline -glob $ports s_axis_*]]
  set ready [lsearch -exact $ingest s_axis_tready]
  if {$ready < 0 || "rst_n" ni $ports} {
    error "Pins: s_axis_tready or rst_n is missing"
  }
  set ingest [linsert $ingest [expr {$ready + 1}] rst_n]
  set report [lsort -command pin_order [lsearch -all -inline -glob $ports m_axis_*]]
  set scan_inputs [lsort -command pin_order [lsearch -all -inline -glob $ports {scan_in\[*}]]
  set scan [list scan_en]
  foreach scan_in $scan_inputs {
    set scan_out [string map {scan_in scan_out} $scan_in]
    if {$scan_out ni $ports} {
      error "Pins: $scan_in has no $scan_out"
    }
    lappend scan $scan_in $scan_out
  }
  set grouped [concat $ingest $report [list clk] $scan]
  if {[lsort $grouped] ne [lsort $ports]} {
    error "Pins: [llength $ports] ports, [llength $grouped] in the groups of the pin rule"
  }

  # Track positions along the edge
  set centre [expr {round((([$die xMin] + [$die xMax]) / 2.0 - $origin) / $step)}]
  set report_pitch [dict get $pin_pitch_tracks report]
  set ingest_pitch [dict get $pin_pitch_tracks ingest]
  set scan_pitch [dict get $pin_pitch_tracks scan]
  set tracks [dict create clk $centre]
  set half [expr {[llength $report] / 2}]
  set index 0
  foreach port $report {
    set offset [expr {$index < $half ? $index - $half : $index - $half + 1}]
    dict set tracks $port [expr {$centre + $offset * $report_pitch}]
    incr index
  }
  set first [expr {$centre + ([llength $report] - $half) * $report_pitch + int(ceil($pin_scan_gap * $dbu / $step))}]
  set index 0
  foreach port $scan {
    dict set tracks $port [expr {$first + $index * $scan_pitch}]
    incr index
  }
  set start [expr {$centre - ([llength $ingest] / 2) * $ingest_pitch}]
  set index 0
  foreach port $ingest {
    dict set tracks $port [expr {$start + $index * $ingest_pitch}]
    incr index
  }

  # Place them, each group on its edge, clear of the corners
  set edges [dict create]
  foreach port $ingest {
    dict set edges $port [dict get $pin_edges ingest]
  }
  foreach port $report {
    dict set edges $port [dict get $pin_edges report]
  }
  dict set edges clk [dict get $pin_edges clock]
  foreach port $scan {
    dict set edges $port [dict get $pin_edges scan]
  }
  set width 0.024
  set depth 0.084
  set low [expr {double([$die xMin]) / $dbu + $pin_corner_keepout}]
  set high [expr {double([$die xMax]) / $dbu - $pin_corner_keepout}]
  foreach port $grouped {
    set x [expr {double($origin + [dict get $tracks $port] * $step) / $dbu}]
    if {$x < $low || $x > $high} {
      error [format "Pins: %s at x %.3f um lies within %.1f um of a corner" $port $x $pin_corner_keepout]
    }
    switch [dict get $edges $port] {
      north { set y [expr {double([$die yMax]) / $dbu - $depth / 2}] }
      south { set y [expr {double([$die yMin]) / $dbu + $depth / 2}] }
      default { error "Pins: the pin rule puts $port on the [dict get $edges $port] edge" }
    }
    place_pin -pin_name $port -layer $pin_ver_layer -location [list $x $y] -pin_size [list $width $depth] \
      -force_to_die_boundary
  }
  puts [format "Pins: %d signal pins placed by rule, ingest %d south, report %d and clock north, scan %d north from x %.3f um" \
    [llength $grouped] [llength $ingest] [llength $report] [llength $scan] \
    [expr {double($origin + $first * $step) / $dbu}]]
}

if {$floorplan_plan eq "wide"} {
  place_pins_by_rule
} else {
  set pins [released_pins $flow_dir/../$released_lef]
  set ports {}
  foreach port [get_ports *] {
    if {[get_full_name $port] ni {VDD VSS}} {
      lappend ports [get_full_name $port]
    }
  }
  set ports [lsort $ports]
  if {$ports ne [lsort [dict keys $pins]]} {
    error "Pins: the design's [llength $ports] ports differ from the [dict size $pins] pins of $released_lef"
  }
  set die [$block getDieArea]
  foreach port $ports {
    lassign [dict get $pins $port] layer x0 y0 x1 y1
    if {$x1 > [expr {double([$die xMax]) / $dbu}] || $y1 > [expr {double([$die yMax]) / $dbu}]} {
      error "Pins: $port of $released_lef lies outside the die"
    }
    place_pin -pin_name $port -layer $layer -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
      -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]] -force_to_die_boundary
  }
  puts "Pins: [llength $ports] signal pins placed as in $released_lef"
}

# Check and save
check_macros floorplan
check_supplies floorplan -floorplanning
report_design_area
save_stage 2_floorplan
