# ECO target netlist

source [file join [file dirname [file normalize [info script]]] setup.tcl]

# Read the synthesized netlist of the patched RTL
read_verilog $::env(ECO_SYNTH_NETLIST)
link_design bega_bse
set block [ord::get_db_block]

# Swap the flops for their scan twins, as the floorplan stage does
scan_swap_flops
scan_release_outputs $scan_chains

# Stitch the chains in the order of the frozen layout
# The order comes from the chain file of the released layout, so that every SI pin keeps its driver. A flop
# that the file names and the new netlist lacks, or one that no chain takes, stops the run.
set out_master [[ord::get_db] findMaster $scan_out_buffer]
set handle [open $::env(ECO_CHAINS)]
set lines [split [string trim [read $handle]] "\n"]
close $handle
if {[llength $lines] != $scan_chains} {
  error "ECO: [llength $lines] chains in $::env(ECO_CHAINS), $scan_chains expected"
}
set stitched 0
foreach line $lines {
  set words [split [string trim $line] " "]
  set in_name [lindex $words 0]
  set out_name [lindex $words end]
  set in_bterm [$block findBTerm $in_name]
  set out_bterm [$block findBTerm $out_name]
  if {$in_bterm eq "NULL" || $out_bterm eq "NULL"} {
    error "ECO: port $in_name or $out_name is missing"
  }
  set previous [$in_bterm getNet]
  if {$previous eq "NULL"} {
    set previous [scan_new_net $in_name]
    $in_bterm connect $previous
  }
  foreach name [lrange $words 1 end-1] {
    set flop [$block findInst $name]
    if {$flop eq "NULL" || ![string match SDFH* [[$flop getMaster] getName]]} {
      error "ECO: chain flop $name is not a scan flop of the new netlist"
    }
    scan_connect $flop SI $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [scan_new_net "[$flop getName]_scan_qn"]
      [$flop findITerm QN] connect $previous
    }
    incr stitched
  }
  set out_net [scan_new_net $out_name]
  $out_bterm connect $out_net
  set index [regsub -all {[^0-9]} $out_name ""]
  set buffer [odb::dbInst_create $block $out_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
}
set flops [llength [scan_flops]]
if {$stitched != $flops} {
  error "ECO: the chains take $stitched flops of $flops"
}
puts "ECO: $stitched flops stitched in the released order of $scan_chains chains"

# Tie every SE pin to scan_en, which the frozen layout buffers
set enable [$block findNet scan_en]
set enables 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name] || [string match ICG* $master_name]} {
    scan_connect $inst SE $enable
    incr enables
  }
}
puts "ECO: scan_en reaches $enables SE pins"

# Write the target netlist
write_verilog $::env(ECO_TARGET_NETLIST)
puts "ECO: wrote $::env(ECO_TARGET_NETLIST)"
