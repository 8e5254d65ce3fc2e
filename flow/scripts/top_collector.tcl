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

# Spread the registers evenly over every row of the band, a few to a row, leaving a register's width
# after each for its logic and wiring. Packed around the die's middle, the buses that feed them
# congested global routing over the east lanes' edge.
set rows [lsort -command {apply {{a b} {expr {[lindex [$a getOrigin] 1] - [lindex [$b getOrigin] 1]}}}} [$block getRows]]
set usable {}
foreach row $rows {
  set row_box [$row getBBox]
  if {[$row_box xMax] > $x_min && [$row_box xMin] < $x_max} {
    lappend usable $row
  }
}
set quota [expr {([llength $flops] + [llength $usable] - 1) / [llength $usable] + 1}]
set placed 0
foreach row $usable {
  if {$placed == [llength $flops]} {
    break
  }
  set row_box [$row getBBox]
  set end [expr {min($x_max, [$row_box xMax])}]
  lassign [$row getOrigin] row_x row_y
  set site [[$row getSite] getWidth]
  set start [expr {max($x_min, [$row_box xMin])}]
  set x [expr {$row_x + (($start - $row_x + $site - 1) / $site) * $site}]
  set in_row 0
  while {$placed < [llength $flops] && $in_row < $quota} {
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
    incr in_row
    set x [expr {$x + $width + (($gap + $site - 1) / $site) * $site}]
  }
}
if {$placed < [llength $flops]} {
  error "Result collector: only $placed of [llength $flops] registers found a place"
}
puts "Result collector: $placed registers fixed in the east band"
