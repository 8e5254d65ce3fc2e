# Top clock moves

# The route ECO (route_eco_clock_moves.tcl) reads this list. The moves find their loads by the
# registers' and clock gates' names, which a rebuild keeps, and the donors by the clock tree around
# them, since a rebuild renames the tree builder's buffers. Each move gives the counts it expects,
# and the ECO fails when the design shows others. An entry acts only when its registers are predicted
# more than late_by ps after the mean, and is undone when it does not bring them nearer. The port
# registers' window is 53.3 ps either side of the mean, so the entries for port registers act at
# half of it.
set clock_moves {}

# Feed the late part of the east band from the east band
# In run top_route_6 the tree builder clocked the result collector's queue 0 and 1 registers from
# the east channel, across the south-east lane, on two unbuffered nets of about 320 um. Their leaf
# buffers saw 433 ps of slew, and the collector's port registers arrived up to 70 ps after the mean
# (limit 53.3 ps). The clk tree's net down the east band at x = 380 um reaches them within 30 um.
# With six delay buffers grown to the target, the registers arrived 108 ps after the mean at the
# slow corner once routed (run top_eco_3, first try). A delay buffer there adds 25 ps at the slow
# corner and 15 ps at the fast one, so two are kept.
lappend clock_moves {
  late {u_result_collector.*/CLK}
  late_by 40
  near {380.2 24.0}
  delays 2
}

# Clock the variate word gate one level earlier
# The variate input registers sat 63 ps after the mean on a branch that crosses the surface, and
# their hold buffers took the slow corner's setup.
lappend clock_moves {
  up {u_variate_distributor.u_word_gate.u_cell/CLK}
  expect_pins 1
  late_by 25
}

# Clock the variate input registers from the word gate tree's second level
# With the gate moved, the registers sat 43 ps after the mean at the slow corner and 55 ps at the
# fast one, where the branch's surface crossing keeps its wire delay (run top_eco_3, first try).
# Each leaf buffer of the gate's tree hands its registers to its own driver.
lappend clock_moves {
  leaves_of u_variate_distributor.u_word_gate.u_cell/GCLK
  expect_registers 64
  late_by 25
}

# Clock the variate valid and ready registers and the core reset synchronizer one level earlier
# Their leaf buffers hang on the west channel's branch, which crosses the surface. With the result
# collector's registers moved, the mean came 10 ps earlier, and the ready register and the
# synchronizer's second stage stood 62 ps after it (run top_eco_3, moves pass of the second try).
lappend clock_moves {
  up {u_variate_distributor.valid_sampled$_*/CLK u_variate_distributor.ready$_*/CLK u_reset.u_core_sync.stage2$_*/CLK}
  expect_pins 3
  late_by 25
}

# Clock the register file's access gate ahead of its branch balance buffers
# The branch balance put two delay buffers ahead of the gate on placement estimates, and once routed
# its 49 access registers arrived at 516 to 522 ps at the slow corner, against a mean of 437 ps, behind
# a branch that crosses the surface. Their paths to the step server's SRAM address registers cross
# the die and failed setup by 11.4 ps (run top_eco_4). Moving the gate and its leaves one level up
# instead put all 49 registers on one net, with 136.6 ps of clock slew (run top_eco_4, second try),
# so the gate's own tree stays as built. The fast corner's hold on the access registers' paths to
# the surface write registers drops below the repair margin, and the repair pass fixes it. On a tree
# without balance buffers ahead of the gate, the gate moves up one level instead (run clean_checkout_2,
# where its registers' paths failed setup by 80.7 ps). The access registers are not port registers,
# and act at 30 ps for their setup paths across the die.
lappend clock_moves {
  up {u_register_file.u_access_gate.u_cell/CLK}
  past {branchbal_*}
  or_levels 1
  expect_pins 1
  late_by 30
}

# Delay the register file's read data registers toward the mean
# Their leaves sat 17 to 19 ps before the mean at the slow corner, behind a branch of the west
# channel, and the step table SRAM's read data, launched 20 ps after the mean in the east band, reached
# them across the die 34.5 ps late (run clean_checkout_3). The leaves carry other register file
# registers too, which move with them. A delay buffer at a leaf's input adds about 25 ps at the slow
# corner. With one ahead of each of the five leaves, read_data[17] went from -76.3 to -42.5 ps after
# the repair pass and passed after the closing pass (run clean_checkout_5).
lappend clock_moves {
  early {u_register_file.read_data*/CLK}
  early_by 15
  delays 3
}
