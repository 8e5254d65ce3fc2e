# Clock root delay

# Delay the whole tree at the clock port until the mean register arrival reaches the level's target
# (CLOCK_ROOT_TARGET, ps from the port at the slow corner, on placement estimates). The lane's tree
# put its registers 183.8 ps after its clock pin and the surface's 242.5 ps (run clean_checkout_8),
# so the lanes' registers clocked 58.7 ps before the surface's with matched taps. The stages stand
# at the clock pin, so they are common to every register of the level and add no skew inside it.
set block [ord::get_db_block]
set root_target $::env(CLOCK_ROOT_TARGET)
set root_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set root_limit 12

# Measure the mean arrival of the flop and SRAM clock pins
proc root_mean_arrival {} {
  estimate_parasitics -placement
  set total 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] || [string match DFF* $master]} {
      set pin CLK
    } elseif {[string match fakeram* $master]} {
      set pin clk
    } else {
      continue
    }
    set total [expr {$total + [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]}]
    incr count
  }
  if {!$count} {
    error "Clock root delay: no registers"
  }
  return [expr {$total / $count}]
}

set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  error "Clock root delay: no clock port net"
}
set port_box [$port getBBox]
set core [$block getCoreArea]
set root_x [expr {min(max(([$port_box xMin] + [$port_box xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
set root_y [expr {min(max(([$port_box yMin] + [$port_box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]

set_propagated_clock [all_clocks]
set mean [root_mean_arrival]
set stage_delay ""
puts [format "Clock root delay: mean register arrival %.1f ps, target %.1f ps" $mean $root_target]
for {set stage 0} {$stage < $root_limit} {incr stage} {
  # Stop once the next stage would overshoot by more than it falls short
  set short [expr {$root_target - $mean}]
  if {$short <= 0 || ($stage_delay ne "" && $short < $stage_delay / 2)} {
    break
  }

  # Put one buffer between the port and every load of its net
  set net [$port getNet]
  set name clock_root_delay_$stage
  set buffer [odb::dbInst_create $block $root_master $name]
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation $root_x $root_y
  $buffer setPlacementStatus PLACED

  set before $mean
  set mean [root_mean_arrival]
  set stage_delay [expr {$mean - $before}]
  puts [format "Clock root delay: stage %d adds %.1f ps, mean %.1f ps" $stage $stage_delay $mean]
  if {$stage_delay < 1.0} {
    error "Clock root delay: a stage added [format %.1f $stage_delay] ps"
  }
}
if {$stage == $root_limit} {
  error "Clock root delay: $root_limit stages left the mean at [format %.1f $mean] ps"
}
puts [format "Clock root delay: %d stages, mean register arrival %.1f ps" $stage $mean]
