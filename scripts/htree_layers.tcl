# H-tree layers

# Report the routed length of each H-tree net by layer from a routed database, and fail where the
# tree runs on any layer but M6 and M7. The requirements ask for the H-tree on M6 and M7.
set odb_file $::env(HTREE_ODB)
set out $::env(HTREE_OUT)
if {![file exists $odb_file]} {
  puts "H-tree layers: missing file $odb_file"
  puts "HTREE LAYERS FAIL"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set allowed {M6 M7}
set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set pattern [expr {[info exists ::env(HTREE_NETS)] ? $::env(HTREE_NETS) : "htree_*"}]

# Find the H-tree nets
set nets {}
foreach net [$block getNets] {
  if {[string match $pattern [$net getName]]} {
    lappend nets $net
  }
}
if {![llength $nets]} {
  puts "H-tree layers: no $pattern net in $odb_file"
  puts "HTREE LAYERS FAIL"
  exit 1
}
puts "H-tree layers: [llength $nets] nets in $odb_file"

# Require every net that the H-tree script builds
if {$pattern eq "htree_*"} {
  foreach buffer {htree_root htree_west htree_east htree_lane_west htree_lane_east htree_surface htree_surface_tap} {
    if {[$block findNet ${buffer}_clk] eq "NULL"} {
      puts "H-tree layers: ${buffer}_clk is missing"
      puts "HTREE LAYERS FAIL"
      exit 1
    }
  }
}

# Sum each net's wire segments by layer
set report [open $out w]
puts $report [format "%-28s %9s %s %9s" net total_um [join [lmap layer $layers {format %7s $layer}] " "] off_M6_M7]
set failed 0
set unrouted 0
set total_off 0.0
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $nets] {
  set name [$net getName]
  foreach layer $layers {
    set length($layer) 0.0
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    puts "H-tree layers: $name has no routed wire"
    incr unrouted
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT \
        || $op == $odb::dbWireDecoder_VWIRE} {
      set last {}
      continue
    }
    if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} {
      continue
    }
    # Count the step from the last point on the layer that the decoder is on, which a via changes
    set point [lrange [$decoder getPoint] 0 1]
    if {[llength $last]} {
      set layer [[$decoder getLayer] getName]
      set segment [expr {double(abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])) / $dbu}]
      if {![info exists length($layer)]} {
        puts "H-tree layers: $name has wire on unknown layer $layer"
        incr unrouted
      } else {
        set length($layer) [expr {$length($layer) + $segment}]
      }
    }
    set last $point
  }
  set total 0.0
  set off 0.0
  foreach layer $layers {
    set total [expr {$total + $length($layer)}]
    if {[lsearch $allowed $layer] < 0} {
      set off [expr {$off + $length($layer)}]
    }
  }
  if {$total == 0.0} {
    puts "H-tree layers: $name has no wire segment"
    incr unrouted
    continue
  }
  set row [format "%-28s %9.1f %s %9.1f" $name $total [join [lmap layer $layers {format %7.1f $length($layer)}] " "] $off]
  puts $report $row
  puts "H-tree layers: $row"
  if {$off > 0.0} {
    incr failed
    set total_off [expr {$total_off + $off}]
  }
}
close $report

# Give the verdict
if {$unrouted} {
  puts "H-tree layers: $unrouted nets without routed wire"
  puts "HTREE LAYERS FAIL"
  exit 1
}
if {$failed} {
  puts [format "H-tree layers: %d nets run %.1f um off M6 and M7, see %s" $failed $total_off $out]
  puts "HTREE LAYERS FAIL"
  exit 1
}
puts "H-tree layers: every net on M6 and M7, see $out"
puts "HTREE LAYERS PASS"
