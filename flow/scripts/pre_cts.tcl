# Clock tree preparation

# Detach the SRAMs' clock pins, so that the tree builder does not put them on a macro tree of their
# own. post_cts.tcl hangs each on the nearest leaf of the register tree.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "Clock tree: [$inst getName] has no clock"
  }
  lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
  $pin disconnect
}
puts "Clock tree: [llength $::sram_clock_pins] SRAM clock pins detached"

# Estimate clock wires on M5, where the tree is routed
set_wire_rc -clock -layer M5
