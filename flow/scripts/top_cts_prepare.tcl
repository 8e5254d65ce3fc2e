# Top clock tree preparation

# Detach the partitions' clock pins, so that the tree builder balances only the top's own registers,
# gated and free alike, from the clk pin. The scripted H-tree takes the partitions after the tree.
source $::env(FLOW_DIR)/scripts/pre_cts.tcl
set block [ord::get_db_block]
foreach partition {u_lane0 u_lane1 u_lane2 u_lane3 u_surface} {
  [[$block findInst $partition] findITerm clk] disconnect
}
puts "Clock tree: five partition clock pins detached for the H-tree"
