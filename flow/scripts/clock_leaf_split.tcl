# Clock leaf split

# Split clock nets whose loads spread wider than CLOCK_LEAF_SPAN um, one buffer a group of loads.
# The tree builder gave host_clk's 48 port registers four leaves that each ran 118 um along the south
# edge, and their clock pins reached 267 ps of slew at TT against 60 ps (run top_route_2). Only the
# clocks named in CLOCK_LEAF_SPLIT are split, so that clk's port registers keep their balance.
set block [ord::get_db_block]
set leaf_span [ord::microns_to_dbu $::env(CLOCK_LEAF_SPAN)]
set leaf_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]

# Follow a net back through buffers and clock gates to its clock port
proc leaf_clock_port {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Collect the wide leaves of the named clocks
set wide_leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK clk}} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] < 2} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm $loads {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set span [expr {max([lindex $xs end] - [lindex $xs 0], [lindex $ys end] - [lindex $ys 0])}]
  if {$span <= $leaf_span} {
    continue
  }
  if {[lsearch -exact $::env(CLOCK_LEAF_SPLIT) [leaf_clock_port $net]] < 0} {
    continue
  }
  lappend wide_leaves [list $net $loads [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0]}]]
}

# Cut each wide leaf into groups along its long side and drive each group from a buffer
set added 0
foreach leaf $wide_leaves {
  lassign $leaf net loads along_x
  set index [expr {$along_x ? 0 : 1}]
  set ordered {}
  # Measure from the clock pins, since an SRAM's pin lies far from its origin
  foreach iterm $loads {
    set box [$iterm getBBox]
    set position [expr {$along_x ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
    lappend ordered [list $position $iterm]
  }
  set ordered [lsort -integer -index 0 $ordered]
  set groups {}
  set group {}
  set start ""
  foreach entry $ordered {
    lassign $entry position iterm
    if {$start ne "" && $position - $start > $leaf_span / 2} {
      lappend groups $group
      set group {}
      set start ""
    }
    if {$start eq ""} {
      set start $position
    }
    lappend group $iterm
  }
  lappend groups $group
  set name [$net getName]
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      set box [$iterm getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set count [llength $group]
    set buffer [odb::dbInst_create $block $leaf_master leafsplit_$added]
    set output [odb::dbNet_create $block leafsplit_${added}_clk]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $output
    }
    $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $buffer setPlacementStatus PLACED
    incr added
  }
  puts "Clock leaf split: $name cut into [llength $groups] groups"
}
puts "Clock leaf split: $added buffers on [llength $wide_leaves] wide leaves"
