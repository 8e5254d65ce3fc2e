# Constraints after the clock tree

# Read the level's SDC again with the tree built, so that port budgets count from the mean clock
# arrival, then repair timing against it and legalize
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
