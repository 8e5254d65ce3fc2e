# Top band fences

# Keep each unit of the top in its band, as the floorplan plans: the register port, register file,
# reset and variate distributor in the west band, the step server and result collector in the
# east band. The fences are inclusive, so buffers and other logic may use the bands too. Unfenced,
# the placer spread the result collector across the die, and res_ready reached its far entries
# 400 ps late.
source $::env(FLOW_DIR)/scripts/check_macros.tcl
set block [ord::get_db_block]
set core [$block getCoreArea]
set bands {
  west_band   0.0    32.0    {u_host_port u_register_file u_reset u_variate_distributor}
  east_band   376.0  408.024 {u_step_server u_result_collector}
}
foreach {name x1 x2 units} $bands {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $x1] [$core yMin] [ord::microns_to_dbu $x2] [$core yMax]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set unit [lindex [split [$inst getName] .] 0]
    if {$unit in $units} {
      $group addInst $inst
      incr count
    }
  }
  puts "Bands: $count cells of [join $units {, }] fenced in the $name"
}
