# Layout picture

source [file join [file dirname [file normalize [info script]]] config.tcl]
if {[info exists ::env(LAYOUT_SETTINGS)]} {
  source $::env(LAYOUT_SETTINGS)
}

# Read the views and the layout
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $threshold_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

# Draw cells, macros and pins, without the grid and the signal wires
set options {}
foreach {control value} {
  Nets/Power false
  Nets/Ground false
  Nets/Signal false
  Nets/Clock false
  Instances/Physical/* false
} {
  lappend options -display_option [list $control $value]
}
save_image -width 1000 {*}$options $::env(LAYOUT_IMAGE)
puts "Saved $::env(LAYOUT_IMAGE)"
