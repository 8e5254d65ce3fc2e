# Route ECO tap trim

# Delay the early H-tree taps to the latest one, on the routed level's extracted delays. The caller
# has read the extracted parasitics and the SDC with propagated clocks. Each tap buffer that drives
# partition clock pins gets a chain of delay buffers ahead of its input, placed beside it. The route
# ECO then legalizes the chain and routes the changed nets. A trim buffer adds about 25 ps at the
# slow corner, so each tap ends within half a buffer of the latest one.
set block [ord::get_db_block]
set trim_cell [expr {[env_var_exists_and_non_empty ECO_TAP_TRIM_CELL] ? $::env(ECO_TAP_TRIM_CELL) : "BUFx4_ASAP7_75t_L"}]
set trim_corner [lindex $::env(CORNERS) 0]

proc tap_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
      error "Tap trim: no clock arrival at $pin"
    }
    set total [expr {$total + $arrival}]
  }
  return [expr {$total / [llength $pins]}]
}

# Find each H-tree buffer that drives partition clock pins
set taps [dict create]
foreach inst [$block getInsts] {
  if {![string match htree_* [$inst getName]]} {
    continue
  }
  set pins {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [[$load getMaster] getType] eq "BLOCK"} {
      lappend pins [$load getName]/[[$iterm getMTerm] getName]
    }
  }
  if {[llength $pins]} {
    dict set taps [$inst getName] [lsort $pins]
  }
}
if {[dict size $taps] < 2} {
  error "Tap trim: found [dict size $taps] H-tree taps, expected at least 2"
}

# Measure each tap on the extracted delays
set target 0.0
dict for {tap pins} $taps {
  set arrival [tap_arrival $pins]
  puts [format "Tap trim: %s drives %s at %.1f ps, extracted" $tap [join $pins {, }] $arrival]
  set target [expr {max($target, $arrival)}]
}
puts [format "Tap trim: target %.1f ps, the latest tap" $target]

# Add delay buffers ahead of each early tap
# The resizer drops the parasitics of the nets that a buffer changes and estimates them only at its
# next repair, so the chain is timed on pin loads alone, from the first buffer's input to the tap
# buffer's input. Its nets are a few um long.
unset_dont_touch [get_cells htree_*]
set trim_count 0
dict for {tap pins} $taps {
  set extracted [tap_arrival $pins]
  set need [expr {$target - $extracted}]
  lassign [[$block findInst $tap] getLocation] x y
  set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  set added 0.0
  set index 0
  while {$need - $added > 12.5 && $index < 8} {
    set buffer [get_full_name [insert_buffer -buffer_cell $trim_cell -load_pins [get_pins $tap/A] \
      -location $location -buffer_name ${tap}_trim -net_name ${tap}_trim_clk]]
    if {$index == 0} {
      set first $buffer
    }
    set added [expr {[tap_arrival $tap/A] - [tap_arrival $first/A]}]
    incr index
    incr trim_count
    puts [format "Tap trim: %s, %d buffers add %.1f ps of %.1f ps" $tap $index $added $need]
  }
  puts [format "Tap trim: %s ends near %.1f ps, %.1f ps from the target" $tap [expr {$extracted + $added}] \
    [expr {$target - $extracted - $added}]]
}
set_dont_touch [get_cells htree_*]
puts "Tap trim: $trim_count buffers added"
