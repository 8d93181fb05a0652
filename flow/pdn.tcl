# Power grid

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails on M1 and M2 and the mesh on M8 and M9, with M7 straps only to bring the mesh down to the rails
# The cut pitches above M6 are wider than pdngen's default arrays, which break the via spacing of the DRC deck.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M7 -width [dict get $strap_m7 width] -pitch [dict get $strap_m7 pitch] \
  -offset [dict get $strap_m7 offset]
add_pdn_stripe -grid core -layer M8 -width [dict get $strap_m8 width] -pitch [dict get $strap_m8 pitch] \
  -offset [dict get $strap_m8 offset]
add_pdn_stripe -grid core -layer M9 -width [dict get $strap_m9 width] -pitch [dict get $strap_m9 pitch] \
  -offset [dict get $strap_m9 offset]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch $cut_pitch_m2_m7
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch_m7_m8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# Reach the M4 supply pins of each macro with denser M7 straps over it
# The occasion-sum macro is only 8.4 um wide, narrower than the core's M7 pitch. Each master's straps are
# centred on its supply stripes, so that none overhangs a stripe end: a via stack cut short there leaves an
# M5 pad whose width is an even multiple of the minimum, which the DRC deck forbids (M5.W.3).
lassign $macro_halo halo_x halo_y
set strap_width [dict get $macro_strap_m7 width]
set strap_pitch [dict get $macro_strap_m7 pitch]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach master_name $macro_masters {
  set master [[ord::get_db] findMaster $master_name]
  set low ""
  set high ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M4"} {
          continue
        }
        set low [expr {$low eq "" ? [$box xMin] : min($low, [$box xMin])}]
        set high [expr {$high eq "" ? [$box xMax] : max($high, [$box xMax])}]
      }
    }
  }
  if {$low eq "" || $low != [$master getWidth] - $high} {
    error "Power grid: the M4 supply stripes of $master_name are missing or off its centre"
  }

  # Fit as many straps of both rails as the stripes hold, half a pitch apart, and centre them
  set span [expr {double($high - $low) / $dbu - $strap_width}]
  set straps [expr {int(floor($span / ($strap_pitch / 2.0) + 1e-6)) + 1}]
  set offset [expr {double($low) / $dbu + $strap_width / 2.0 + ($span - ($straps - 1) * $strap_pitch / 2.0) / 2.0}]
  set offset [expr {round($offset * 1000) / 1000.0}]
  puts [format "Power grid: %s gets %d M7 straps from %.3f um" $master_name $straps $offset]

  define_pdn_grid -name macro_$master_name -macro -cells $master_name -voltage_domains CORE \
    -halo [list $halo_x $halo_y $halo_x $halo_y]
  add_pdn_stripe -grid macro_$master_name -layer M7 -width $strap_width -pitch $strap_pitch -offset $offset
  add_pdn_connect -grid macro_$master_name -layers {M4 M7} -cut_pitch $cut_pitch_m4_m7
  add_pdn_connect -grid macro_$master_name -layers {M7 M8} -cut_pitch $cut_pitch_m7_m8
}

pdngen
