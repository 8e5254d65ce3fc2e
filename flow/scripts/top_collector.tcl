# Result collector placement

# Place the result collector's registers in the east band, on legal sites, and fix them there before
# global placement. Left to the placer, each lane's queue sat beside its lane, and the output
# multiplexer and the res_ready pop logic spanned the die (-214 ps, run top_trial_1). The lanes'
# result paths, with 666 ps outside the lane, carry the distance instead.
set block [ord::get_db_block]
set x_min [ord::microns_to_dbu 376.0]
set x_max [ord::microns_to_dbu 408.0]
set gap [ord::microns_to_dbu 1.35]

# Collect the registers
set flops {}
foreach inst [$block getInsts] {
  if {[string match u_result_collector.* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops]

# Note the fixed cells, taps among them, and the step table SRAM with its keep-out in the band
set fixed {}
set halo [ord::microns_to_dbu $::env(MACRO_KEEP_OUT)]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    set keep [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
    if {[$box xMax] + $keep > $x_min && [$box xMin] - $keep < $x_max} {
      lappend fixed [list [expr {[$box xMin] - $keep}] [expr {[$box yMin] - $keep}] [expr {[$box xMax] + $keep}] [expr {[$box yMax] + $keep}]]
    }
  }
}

# Fill the rows from the middle of the die outward, leaving a register's width after each for its
# logic and wiring. Packed into a 12 um strip, they congested global routing at the band's edge.
set middle [expr {[[$block getDieArea] yMax] / 2}]
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  lappend rows [list [expr {abs($row_y - $middle)}] $row]
}
set placed 0
foreach entry [lsort -integer -index 0 $rows] {
  if {$placed == [llength $flops]} {
    break
  }
  set row [lindex $entry 1]
  set row_box [$row getBBox]
  if {[$row_box xMax] <= $x_min || [$row_box xMin] >= $x_max} {
    continue
  }
  set end [expr {min($x_max, [$row_box xMax])}]
  lassign [$row getOrigin] row_x row_y
  set site [[$row getSite] getWidth]
  set start [expr {max($x_min, [$row_box xMin])}]
  set x [expr {$row_x + (($start - $row_x + $site - 1) / $site) * $site}]
  while {$placed < [llength $flops]} {
    set flop [lindex $flops $placed]
    set width [[$flop getMaster] getWidth]
    set height [[$flop getMaster] getHeight]
    if {$x + $width > $end} {
      break
    }
    set clear 1
    foreach box $fixed {
      lassign $box fx1 fy1 fx2 fy2
      if {$x < $fx2 && $fx1 < $x + $width && $row_y < $fy2 && $fy1 < $row_y + $height} {
        set clear 0
        set x [expr {$row_x + (($fx2 - $row_x + $site - 1) / $site) * $site}]
        break
      }
    }
    if {!$clear} {
      continue
    }
    $flop setOrient [$row getOrient]
    $flop setLocation $x $row_y
    $flop setPlacementStatus FIRM
    incr placed
    set x [expr {$x + $width + (($gap + $site - 1) / $site) * $site}]
  }
}
if {$placed < [llength $flops]} {
  error "Result collector: only $placed of [llength $flops] registers found a place"
}
puts "Result collector: $placed registers fixed in the east band"
