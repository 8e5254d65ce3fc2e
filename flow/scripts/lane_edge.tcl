# Lane edge density

# Thin out the cells beside the gather pins
# Detailed routing kept thousands of violations in the cells packed against the east edge, where the
# return inputs fan out to the four queue entries and their hold buffers. A partial blockage holds
# the density of the edge's south half to 45% in global placement. It is made after the tap cells,
# since at floorplan time the rows were cut under it and the edge cells left outside any row.
set block [ord::get_db_block]
set core [$block getCoreArea]
set edge [odb::dbBlockage_create $block [ord::microns_to_dbu 98.0] [ord::microns_to_dbu 5.0] [$core xMax] [ord::microns_to_dbu 60.0]]
$edge setMaxDensity 45
puts "Placed a 45% partial blockage along the east edge's south half"
