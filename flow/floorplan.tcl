# Floorplan

source [file join [file dirname [file normalize [info script]]] setup.tcl]

# Read the netlist
read_verilog $::env(LAYOUT_NETLIST)
link_design $design_name
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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
set codebook_macros [macros_of fakeram7_64x256]
set power_macros [macros_of fakeram_256x64]
set occasion_macros [macros_of fakeregfile_128x64]
if {[llength $codebook_macros] != 2 || [llength $power_macros] != 4 || [llength $occasion_macros] != 1} {
  error "Floorplan: expected 2 codebook, 4 filtered-power and 1 occasion macros"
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
place_on_tracks [lindex $power_macros 0] $power_x [expr {$core_north - $power_height}] R0 down down
place_on_tracks [lindex $power_macros 1] $power_x [expr {$core_north - 2 * $power_height - $gap}] R0 down down
place_on_tracks [lindex $power_macros 2] $power_x [expr {$core_south + $power_height + $gap}] R0 down up
place_on_tracks [lindex $power_macros 3] $power_x $core_south R0 down up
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

# Check and save
check_macros floorplan
check_supplies floorplan -floorplanning
report_design_area
save_stage 2_floorplan
