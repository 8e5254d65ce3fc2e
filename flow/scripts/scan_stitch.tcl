# Scan chain stitching

# SCAN_CHAINS pairs each clock port with the chain numbers it shifts, for example "clk {0 1 2 3}".
# Each chain runs from scan_in[n] through its flops by location to scan_out[n]. The flops of one
# clock are cut into vertical strips, one a chain, and each strip is walked in a serpentine of
# horizontal bands. SDFHx1 has only QN, so every chain inverts at each flop.
set block [ord::get_db_block]
set db [ord::get_db]

# Follow a clock pin back through gates and buffers to its port
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set next $input
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# Sort flops of one chain into a serpentine of horizontal bands
proc scan_serpentine {flops band} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $flop]
  }
  # Sort along the row, then by row; lsort keeps equal keys in order
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Sort flops so that those on one clock net follow each other
# Each group runs in a serpentine of its own, and the groups follow a serpentine of their centers.
# Neighbours in the chain then share a leaf of the tree, which keeps hold repair on the shift paths
# to the few hops between groups.
proc scan_grouped {flops band} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set centers {}
  dict for {name members} $groups {
    set x 0
    set y 0
    foreach flop $members {
      lassign [$flop getLocation] flop_x flop_y
      incr x $flop_x
      incr y $flop_y
    }
    set count [llength $members]
    set row [expr {int($y / $count / (4 * $band))}]
    set along [expr {$row % 2 ? -$x / $count : $x / $count}]
    lappend centers [list $row $along $name]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $centers]] {
    lappend ordered {*}[scan_serpentine [dict get $groups [lindex $entry 2]] $band]
  }
  return $ordered
}

# Remove a net with no load, with its driver and, in turn, the driver's unloaded inputs
proc scan_remove_unloaded {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  set inputs {}
  foreach driver $drivers {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    scan_remove_unloaded $input
  }
}

# Group scan flops by clock port
set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [scan_clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    error "Scan stitch: no clock port found for [$inst getName]"
  }
  dict lappend flops_by_clock $root $inst
}

set band [ord::microns_to_dbu 10.8]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set stitched 0
foreach {clock chains} $::env(SCAN_CHAINS) {
  if {![dict exists $flops_by_clock $clock]} {
    error "Scan stitch: no scan flops on $clock"
  }
  set flops [dict get $flops_by_clock $clock]
  dict unset flops_by_clock $clock

  # Cut the clock's flops into vertical strips of equal count
  set by_x {}
  foreach flop $flops {
    lappend by_x [list [lindex [$flop getLocation] 0] $flop]
  }
  set by_x [lsort -integer -index 0 $by_x]
  set count [llength $by_x]
  set chain_count [llength $chains]
  for {set strip 0} {$strip < $chain_count} {incr strip} {
    set chain [lindex $chains $strip]
    set first [expr {$strip * $count / $chain_count}]
    set last [expr {($strip + 1) * $count / $chain_count - 1}]
    set members {}
    foreach entry [lrange $by_x $first $last] {
      lappend members [lindex $entry 1]
    }
    if {[info exists ::env(SCAN_GROUP_BY_CLOCK)]} {
      set ordered [scan_grouped $members $band]
    } else {
      set ordered [scan_serpentine $members $band]
    }

    # Feed the first flop from scan_in
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL"} {
      error "Scan stitch: no port scan_in\[$chain\]"
    }
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in_$chain"]
      $scan_in connect $previous
    }

    # Chain each SI to the QN before it
    foreach flop $ordered {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$flop findITerm QN] getNet]
    }

    # Drive scan_out through a buffer, freeing the port from its tie
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_out eq "NULL"} {
      error "Scan stitch: no port scan_out\[$chain\]"
    }
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
      $scan_out disconnect
    }
    set out_net [odb::dbNet_create $block "scan_chain_out_$chain"]
    $scan_out connect $out_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lassign [[lindex $ordered end] getLocation] x y
    # Place the buffer at the port where the level asks for it. At the chain's last flop it left the
    # lanes' scan outputs on 2.9 to 5.3 kOhm of lane wire, which the lane's timing views keep as
    # capacitance alone, and flat setup failed by 46.8 ps at scan_out[11] (run clean_checkout_8).
    if {[info exists ::env(SCAN_OUT_BUFFER_AT_PORT)] && $::env(SCAN_OUT_BUFFER_AT_PORT)} {
      set port_box [$scan_out getBBox]
      set core [$block getCoreArea]
      set x [expr {min(max(([$port_box xMin] + [$port_box xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
      set y [expr {min(max(([$port_box yMin] + [$port_box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    # Remove the tie cell and port buffer left with no load
    if {$tied ne "NULL"} {
      scan_remove_unloaded $tied
    }
    puts "Scan stitch: chain $chain on $clock has [llength $ordered] flops"
    incr stitched [llength $ordered]
  }
}

# Stop on scan flops of a clock that has no chain
if {[dict size $flops_by_clock]} {
  error "Scan stitch: scan flops on [dict keys $flops_by_clock] have no chain"
}
puts "Scan stitch: $stitched flops in [llength [concat {*}[dict values $::env(SCAN_CHAINS)]]] chains"

source $::env(FLOW_DIR)/scripts/port_buffers.tcl
source $::env(FLOW_DIR)/scripts/check_constraints.tcl
