# Top clock moves

# The route ECO (route_eco_clock_moves.tcl) reads this list. Each move gives a donor pin, whose net
# takes the loads, the loads as pins or as every load of the nets that some pins are on, and where a
# driver and delay buffers may stand. The names are the tree builder's and the resizer's in run
# top_route_6, and the ECO fails if one is missing.
set clock_moves {}

# Feed the south of the east band from the east band
# The tree builder clocked the result collector's queue 0 and 1 registers from the east channel,
# across the south-east lane, on two unbuffered nets of about 320 um. Their leaf buffers saw 433 ps
# of slew, and the collector's port registers arrived up to 70 ps after the mean (limit 53.3 ps).
# The clk tree's net down the east band at x = 380 um reaches them within 30 um.
# With six delay buffers grown to the target, the registers arrived 108 ps after the mean at the
# slow corner once routed (run top_eco_3, first try). A delay buffer there adds 25 ps at the slow
# corner and 15 ps at the fast one, so two are kept.
lappend clock_moves {
  donor clkbuf_leaf_11_clk/A
  nets_of {clkbuf_leaf_41_clk_regs/A clkbuf_leaf_44_clk_regs/A}
  at {380.2 24.0}
  delays 2
}

# Clock the variate word gate one level earlier
# The variate input registers sit 63 ps after the mean on a branch that crosses the surface, and
# their hold buffers take the slow corner's setup.
lappend clock_moves {
  donor clkbuf_leaf_1_clk/A
  pins {u_variate_distributor.u_word_gate.u_cell/CLK}
}

# Clock the variate input registers from the word gate tree's second level
# With the gate moved, the registers sat 43 ps after the mean at the slow corner and 55 ps at the
# fast one, where the branch's surface crossing keeps its wire delay (run top_eco_3, first try).
# Each of the gate tree's eight leaf buffers hands its registers to its own driver.
foreach leaf {0 1 2 3 4 5 6 7} {
  lappend clock_moves [list \
    donor clkbuf_3_${leaf}__f_u_variate_distributor.u_word_gate.gated_clk/A \
    nets_of [list clkbuf_3_${leaf}__f_u_variate_distributor.u_word_gate.gated_clk/Y]]
}

# Clock the variate valid and ready registers and the core reset synchronizer one level earlier
# Their leaf buffers hang on the west channel's branch, which crosses the surface. With the result
# collector's registers moved, the mean came 10 ps earlier, and the ready register and the
# synchronizer's second stage stood 62 ps after it (run top_eco_3, moves pass of the second try).
lappend clock_moves {
  donor clkbuf_leaf_19_clk_regs/A
  pins {u_variate_distributor.valid_sampled$_SDFF_PN0_/CLK}
}
lappend clock_moves {
  donor clkbuf_leaf_20_clk_regs/A
  pins {u_variate_distributor.ready$_SDFF_PN0_/CLK u_reset.u_core_sync.stage2$_DFF_P_/CLK}
}
