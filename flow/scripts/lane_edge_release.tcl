# Lane edge density release

# Remove the partial blockage once global placement is done. The legalizer takes it as a hard one,
# and then finds the tap and end cells under it outside any row (DPL-0033).
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
    puts "Removed the partial blockage along the east edge"
  }
}
source $::env(FLOW_DIR)/scripts/scan_stitch.tcl
