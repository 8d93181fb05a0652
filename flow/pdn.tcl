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
# The occasion-sum macro is only 8.4 um wide, narrower than the core's M7 pitch.
lassign $macro_halo halo_x halo_y
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
  -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_stripe -grid macros -layer M7 -width [dict get $macro_strap_m7 width] \
  -pitch [dict get $macro_strap_m7 pitch] -offset [dict get $macro_strap_m7 offset]
add_pdn_connect -grid macros -layers {M4 M7} -cut_pitch $cut_pitch_m4_m7
add_pdn_connect -grid macros -layers {M7 M8} -cut_pitch $cut_pitch_m7_m8

pdngen
