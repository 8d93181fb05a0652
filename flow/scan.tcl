# Scan insertion by odb

# ASAP7 has no scan flop with a Q output, so only DFFHQN cells get a twin.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> drive flavour]} {
    return SDFHx${drive}_$flavour
  }
  return ""
}

proc scan_is_register {master_name} {
  return [regexp {^(DFF|SDF|DHL|DLL)} $master_name]
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc scan_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc scan_new_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Swap every DFFHQN for its SDFH twin, keeping the instance name
proc scan_swap_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  set refused {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set twin [scan_twin $master_name]
    if {$twin eq ""} {
      if {[scan_is_register $master_name] && ![string match SDF* $master_name]} {
        lappend refused "[$inst getName] ($master_name)"
      }
      continue
    }
    set twin_master [$db findMaster $twin]
    if {$twin_master eq "NULL"} {
      lappend refused "[$inst getName] (no $twin)"
      continue
    }

    # Record the functional nets, then rebuild the instance
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    incr swapped
  }
  puts "Scan: $swapped flops swapped to scan flops"
  if {[llength $refused] > 0} {
    foreach item [lrange $refused 0 19] {
      puts "Scan: no scan twin for $item"
    }
    error "Scan: [llength $refused] registers cannot join a chain"
  }
  return $swapped
}

# Release the tie on scan_out, which the RTL holds low
proc scan_release_outputs {chains} {
  set block [ord::get_db_block]
  set old_nets {}
  for {set i 0} {$i < $chains} {incr i} {
    set bterm [$block findBTerm "scan_out\[$i\]"]
    if {$bterm eq "NULL"} {
      error "Scan: port scan_out\[$i\] is missing"
    }
    set net [$bterm getNet]
    if {$net ne "NULL"} {
      $bterm disconnect
      if {[lsearch $old_nets $net] < 0} {
        lappend old_nets $net
      }
    }
  }

  # Remove the tie cells and nets left without loads
  foreach net $old_nets {
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      continue
    }
    foreach inst $drivers {
      if {[string match TIE* [[$inst getMaster] getName]]} {
        puts "Scan: removing tie [$inst getName]"
        odb::dbInst_destroy $inst
      }
    }
    odb::dbNet_destroy $net
  }
}

# Split the flops into strips of equal count, west to east
proc scan_strips {flops chains} {
  set sorted [lsort -command {apply {{a b} {
    expr {[lindex [scan_center $a] 0] - [lindex [scan_center $b] 0]}
  }}} $flops]
  set count [llength $sorted]
  set strips {}
  for {set i 0} {$i < $chains} {incr i} {
    set first [expr {($i * $count) / $chains}]
    set last [expr {(($i + 1) * $count) / $chains - 1}]
    lappend strips [lrange $sorted $first $last]
  }
  return $strips
}

# Order one strip as a loop that starts and ends at the edge of the scan pins
# From the south edge it runs north along the strip's west half and back south along its east half; from the
# north edge (setting scan_chain_edge) it runs south along the west half and back north along the east half.
proc scan_order_strip {strip} {
  global scan_chain_edge
  set by_x [lsort -command {apply {{a b} {
    expr {[lindex [scan_center $a] 0] - [lindex [scan_center $b] 0]}
  }}} $strip]
  set half [expr {[llength $by_x] / 2}]
  set by_y {apply {{a b} {
    expr {[lindex [scan_center $a] 1] - [lindex [scan_center $b] 1]}
  }}}
  if {[info exists scan_chain_edge] && $scan_chain_edge eq "north"} {
    set west [lsort -decreasing -command $by_y [lrange $by_x 0 [expr {$half - 1}]]]
    set east [lsort -command $by_y [lrange $by_x $half end]]
    return [concat $west $east]
  }
  set west [lsort -command $by_y [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -decreasing -command $by_y [lrange $by_x $half end]]
  return [concat $west $east]
}

# Stitch the chains by location, scan_in[i] to scan_out[i]
proc scan_stitch_chains {chains out_buffer} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set flops [scan_flops]
  if {[llength $flops] < $chains} {
    error "Scan: [llength $flops] scan flops for $chains chains"
  }
  scan_release_outputs $chains
  set buffer_master [$db findMaster $out_buffer]

  set lengths {}
  set chain_lists {}
  set index 0
  foreach strip [scan_strips $flops $chains] {
    set chain [scan_order_strip $strip]
    set in_bterm [$block findBTerm "scan_in\[$index\]"]
    if {$in_bterm eq "NULL"} {
      error "Scan: port scan_in\[$index\] is missing"
    }
    set in_net [$in_bterm getNet]
    if {$in_net eq "NULL"} {
      set in_net [scan_new_net "scan_in\[$index\]"]
      $in_bterm connect $in_net
    }

    # Link each flop's SI to the output of the one before
    set previous $in_net
    foreach flop $chain {
      scan_connect $flop SI $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [scan_new_net "[$flop getName]_scan_qn"]
        [$flop findITerm QN] connect $previous
      }
    }

    # Drive the port through its own buffer, placed beside the last flop
    set out_net [scan_new_net "scan_out\[$index\]"]
    [$block findBTerm "scan_out\[$index\]"] connect $out_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lassign [scan_center [lindex $chain end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    lappend lengths [llength $chain]
    lappend chain_lists [lmap flop $chain {$flop getName}]
    incr index
  }
  puts "Scan: $chains chains, lengths [lsort -integer -unique $lengths]"
  return $chain_lists
}

# Buffer scan_en to every SE pin, with a leaf buffer per cluster and a buffer per strip
proc scan_buffer_enable {chains cluster_size buffer_cell} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set master [$db findMaster $buffer_cell]
  set port [$block findBTerm scan_en]
  set root [$port getNet]
  if {$root eq "NULL"} {
    set root [scan_new_net scan_en]
    $port connect $root
  }

  # Gather every SE pin and cut the old fan-out
  set loads {}
  set old_nets {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match SDFH* $master_name] && ![string match ICG* $master_name]} {
      continue
    }
    set iterm [$inst findITerm SE]
    set net [$iterm getNet]
    if {$net ne "NULL" && $net ne $root && [lsearch $old_nets $net] < 0} {
      lappend old_nets $net
    }
    if {$net ne "NULL"} {
      $iterm disconnect
    }
    lappend loads $iterm
  }
  scan_remove_dead_buffers $old_nets

  # Group the loads into the scan strips
  set sorted [lsort -command {apply {{a b} {
    expr {[lindex [scan_center [$a getInst]] 0] - [lindex [scan_center [$b getInst]] 0]}
  }}} $loads]
  set count [llength $sorted]
  set made 0
  set nets {}
  for {set strip 0} {$strip < $chains} {incr strip} {
    set members [lrange $sorted [expr {($strip * $count) / $chains}] [expr {(($strip + 1) * $count) / $chains - 1}]]
    set members [lsort -command {apply {{a b} {
      expr {[lindex [scan_center [$a getInst]] 1] - [lindex [scan_center [$b getInst]] 1]}
    }}} $members]
    set strip_net [scan_new_net "scan_en_strip_$strip"]
    lappend nets $strip_net
    set leaf_points {}
    for {set first 0} {$first < [llength $members]} {incr first $cluster_size} {
      set cluster [lrange $members $first [expr {$first + $cluster_size - 1}]]
      set leaf_net [scan_new_net "scan_en_leaf_${strip}_$first"]
      lappend nets $leaf_net
      set sum_x 0
      set sum_y 0
      foreach iterm $cluster {
        $iterm connect $leaf_net
        lassign [scan_center [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $cluster]}]
      set y [expr {$sum_y / [llength $cluster]}]
      set leaf [odb::dbInst_create $block $master "scan_en_leaf_buffer_${strip}_$first"]
      [$leaf findITerm A] connect $strip_net
      [$leaf findITerm Y] connect $leaf_net
      $leaf setLocation $x $y
      $leaf setPlacementStatus PLACED
      lappend leaf_points [list $x $y]
      incr made
    }
    if {[llength $leaf_points] == 0} {
      continue
    }
    set x [expr {round([::tcl::mathop::+ {*}[lmap p $leaf_points {lindex $p 0}]] / double([llength $leaf_points]))}]
    set y [expr {round([::tcl::mathop::+ {*}[lmap p $leaf_points {lindex $p 1}]] / double([llength $leaf_points]))}]
    set trunk [odb::dbInst_create $block $master "scan_en_strip_buffer_$strip"]
    [$trunk findITerm A] connect $root
    [$trunk findITerm Y] connect $strip_net
    $trunk setLocation $x $y
    $trunk setPlacementStatus PLACED
    incr made
  }
  puts "Scan: scan_en reaches [llength $loads] SE pins through $made buffers"
  return [concat [list $root] $nets]
}

# Delete buffers and inverters that drove only the old enable nets
proc scan_remove_dead_buffers {nets} {
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      if {[llength [$net getBTerms]] > 0} {
        continue
      }
      set loads 0
      set drivers {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads > 0} {
        continue
      }
      foreach inst $drivers {
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          continue
        }
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        if {$input ne "NULL"} {
          lappend next $input
        }
      }
      odb::dbNet_destroy $net
    }
    set nets $next
  }
}

# Read a chain file: one line per chain, scan_in[i], its flops in shift order, scan_out[i]
proc scan_read_chains {path} {
  set handle [open $path]
  set chains {}
  foreach line [split [read $handle] "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    set fields [regexp -all -inline {\S+} $line]
    if {![regexp {^scan_in\[(\d+)\]$} [lindex $fields 0] -> index] || [lindex $fields end] ne "scan_out\[$index\]"} {
      error "Scan: bad chain line in [file tail $path]: [string range $line 0 60]"
    }
    lappend chains [lrange $fields 1 end-1]
  }
  close $handle
  return $chains
}

proc scan_write_chains {path chains} {
  set handle [open $path w]
  set index 0
  foreach chain $chains {
    puts $handle "scan_in\[$index\] [join $chain { }] scan_out\[$index\]"
    incr index
  }
  close $handle
}

proc scan_leaf {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

# Order each chain again so that the flops of one clock leaf follow each other
# A hop between two flops of one leaf net sees almost no skew, so it needs no hold padding. Each chain keeps its
# flops, its first and its last flop; the leaves come in the order in which the chain first meets them, and the
# flops of a leaf keep their order along the chain.
proc scan_order_by_leaf {chains} {
  set block [ord::get_db_block]
  set ordered {}
  set before 0
  set after 0
  foreach chain $chains {
    set first [lindex $chain 0]
    set last [lindex $chain end]
    set leaves {}
    set members [dict create]
    set previous ""
    foreach name $chain {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "Scan: chain flop $name is not in the design"
      }
      set leaf [scan_leaf $inst]
      if {$previous ne "" && $leaf ne $previous} {
        incr before
      }
      set previous $leaf
      if {![dict exists $members $leaf]} {
        lappend leaves $leaf
      }
      dict lappend members $leaf $name
    }

    # The first flop's leaf comes first and the last flop's leaf last, each with its flop at the chain's end
    set first_leaf [scan_leaf [$block findInst $first]]
    set last_leaf [scan_leaf [$block findInst $last]]
    set middle [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $leaves $first_leaf] $last_leaf]
    set leaves [concat [list $first_leaf] $middle]
    if {$last_leaf ne $first_leaf} {
      lappend leaves $last_leaf
    }
    set new {}
    foreach leaf $leaves {
      set new [concat $new [dict get $members $leaf]]
    }
    set new [concat [list $first] [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $new $first] $last] \
      [list $last]]
    if {[llength $new] != [llength $chain] || [lsort $new] ne [lsort $chain]} {
      error "Scan: ordering by leaf changed the flops of the chain that starts with $first"
    }
    set previous ""
    foreach name $new {
      set leaf [scan_leaf [$block findInst $name]]
      if {$previous ne "" && $leaf ne $previous} {
        incr after
      }
      set previous $leaf
    }
    lappend ordered $new
  }
  puts "Scan: hops between clock leaves, $before before ordering by leaf, $after after"
  return $ordered
}

# Stitch chains in a given order, keeping their ports and scan-out buffers
# Each scan input moves to the output of the flop now before it. Buffers that fed only old scan inputs go.
proc scan_restitch {chains} {
  set block [ord::get_db_block]
  set old_nets {}
  set index 0
  foreach chain $chains {
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    if {$previous eq "NULL"} {
      error "Scan: port scan_in\[$index\] has no net"
    }
    foreach name $chain {
      set inst [$block findInst $name]
      set si [$inst findITerm SI]
      set net [$si getNet]
      if {$net ne $previous} {
        if {$net ne "NULL"} {
          lappend old_nets $net
          $si disconnect
        }
        $si connect $previous
      }
      set previous [[$inst findITerm QN] getNet]
    }
    set buffer [$block findInst "scan_out_buffer_$index"]
    if {$buffer eq "NULL"} {
      error "Scan: scan_out_buffer_$index is missing"
    }
    set input [$buffer findITerm A]
    if {[$input getNet] ne $previous} {
      lappend old_nets [$input getNet]
      $input disconnect
      $input connect $previous
    }
    incr index
  }
  scan_remove_dead_buffers [lsort -unique $old_nets]
}
