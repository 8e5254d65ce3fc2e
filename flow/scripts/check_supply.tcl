# Supply check

# Connect every supply pin again and stop on any that is left without a net
global_connect
set block [ord::get_db_block]
set loose 0
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "Error: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      incr loose
    }
  }
}
if {$loose} {
  error "Supply check: $loose supply pins unconnected"
}

# Check the grid of each supply net, leaving out cells that are not placed yet
set grid_args {}
if {$unplaced} {
  set grid_args -floorplanning
}
foreach net {VDD VSS} {
  check_power_grid -net $net {*}$grid_args
}
puts "Supply check: every supply pin connected, grids of VDD and VSS connected ($unplaced cells not placed yet)"
