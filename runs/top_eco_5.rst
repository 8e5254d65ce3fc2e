Top route ECO, fifth run
========================

This run takes the top's one setup miss of run ``top_eco_4`` at its cause.
It runs the route ECO's three passes on run ``top_route_6``'s route, as the
committed flow does, with one more clock move: the register file's access
gate goes ahead of its branch balance buffers. The flow is that of
``9a2b419`` (the move given as ``levels 2``, the SDC before the lane
configuration exceptions and the partition pin slew limit), on 10 threads,
in a copy of run ``top_route_6``'s build folder.

Diagnosis
---------

In run ``top_eco_4`` the path from ``u_register_file.access_address[10]`` to
``u_step_server.sram_address[2]`` failed setup by 11.4 ps. The data path
crosses the die through three long wires, and every cell on it is SLVT
already. Its launch clock comes late::

    clkbuf_1_0_1_clk/Y    161.0     (east channel, x = 311 um)
    wire6787/Y            201.8     (east channel, x = 253 um)
    clkbuf_leaf_12_clk/A  310.5     (west channel, x = 154 um; 108.7 ps of wire across the surface, 326.9 ps of slew)
    clkbuf_leaf_12_clk/Y  372.8
    branchbal_branchbal_u_register_file_u_access_gate_u_cell_1_0_2_0/Y   428.0
    branchbal_u_register_file_u_access_gate_u_cell_1_0/Y                 457.3
    u_register_file.u_access_gate.u_cell/GCLK                            485.0
    u_register_file.access_address[10]$_DFF_P_/CLK                       549.4

The branch balance (``clock_branch_balance.tcl``) put the two ``branchbal``
buffers ahead of the gate on placement estimates, where the branch across
the surface was not yet slow. Once routed, the 49 access registers arrived
at 549 to 556 ps (late edge), about 80 ps after the mean. Their paths had
11.8 ps or more of hold slack at the fast corner, the least on their own
scan path and to the surface write registers, which the repair pass can
make up. Moving the capture register later instead was bounded by the
17.8 ps of slack on its own path to the step table SRAM.

Fix
---

A new form of the up move hands a clock pin to the net ahead of a number of
buffers (``levels``), later of every branch balance buffer in a row
(``past``), and the buffers left driving nothing are removed in turn
(``9a2b419``, ``72189d1``). The moves pass printed::

    Clock moves: 1 pins move up 2 buffers to 1 nets
    Clock moves: 1 loads onto clknet_leaf_12_clk, 49 registers at 515.5 ps, target 456.8 ps
    Clock moves: branchbal_u_register_file_u_access_gate_u_cell_1_0 drives nothing now and is removed
    Clock moves: branchbal_branchbal_u_register_file_u_access_gate_u_cell_1_0_2_0 drives nothing now and is removed
    Clock moves: registers from 515.5 ps to 447.3 ps, loads from 430.2 ps to 350.5 ps, unrouted

The removal that now climbs the chain also took ``clkbuf_3_5_0_clk_regs``,
which drove only the two buffers that the result collector's move empties,
and which the earlier runs had left driving nothing.

Passes
------

The same passes without the access move are run ``top_eco_3``'s moves and
repair passes and the third try of run ``top_eco_4``, which ran the
committed closing pass on that repaired route.

==================  ==================================  ====================================
Pass                without the access move             this run
==================  ==================================  ====================================
moves, after        -76.1 ps (16), hold FF -37.3 ps     -52.0 ps (12), hold FF -40.5 ps
repair, after       -27.8 ps (40), hold FF +5.6 ps      -29.0 ps (27), hold FF +8.2 ps
closing             40 hold buffers off                 32 hold buffers off, 54 drivers sized
closing, after      -34.5 ps (4), hold FF +4.1 ps       -23.2 ps (1), hold FF +2.8 ps
VT swap ECO         12 cells, -9.1 ps at sign-off's     4 cells, +3.2 ps
                    one corner a session
==================  ==================================  ====================================

The passes took 38, 32 and 31 minutes of routing at a low priority beside
the clean rebuild of run ``clean_checkout_2``. The repair pass inserted 614
and 46 hold buffers, many of them on the paths that the earlier access
registers launch. After the closing pass the one failing endpoint was
``read_data[26]`` behind ``net9994``, whose far pins rose from 564.5 to
606.8 ps when the pass routed the net again. The VT swap ECO swapped four
cells on that path.

Timed on the finished top at the slow corner, the access registers arrive at
487 to 493 ps (late edge, 62 ps earlier), and ``sram_address[2]`` has +7.2 ps
of setup slack.

Sign-off
--------

Sign-off 1.6d from the project's root, with the SDC of ``3ffcbdf``, which the
layout was not built with (see below):

=========================================  ===============  ===============
Figure                                     ``top_eco_4``    ``top_eco_5``
=========================================  ===============  ===============
setup, SS, func                            -11.4 ps (1)     +3.2 ps
hold, FF, func and shift                   +4.3 ps          +2.8 ps
hold, SS, func and shift                   +28.4 ps         +28.3 ps
data slew, SS / TT / FF, pins              5 / 5 / 4        60 / 54 / 54
clock slew, TT                             49.2 ps          49.7 ps
port skew, ``clk``, SS / TT / FF           45.1 / 48.5 /    44.1 / 47.4 /
                                           52.2 ps          50.7 ps
IR drop, VDD / VSS (``tool:`` rows)        13.18 / 14.38%   13.18 / 14.38%
DRC, LVS, routing                          pass             pass
cell area                                  3,029.4 um2      3,046.6 um2
power                                      155.2 mW         155.2 mW
wire length                                486,320 um       486,379 um
=========================================  ===============  ===============

The slew counts differ because the SDC of this sign-off holds the
partitions' pins and the output ports to 320 ps (run ``partition_slew_1``),
and this layout was built before that. Of the 60 pins at the slow corner, 51
are lane input pins, worst ``u_lane1/cfg_spot[31]`` at 1,231 ps, three the
far pins of ``net9994`` (606.8 ps), five output ports (``scan_out[20]`` at
566.2 ps) and two the clock nets across the surface. The setup row left
``signoff/pending``.

``make figures-lobelia_mcs``: utilization 77.7% with the macros, SLVT 6.8%,
hold buffers 7.43% of cell area (6.99% in run ``top_eco_4``).
``make scan-shift-lobelia_mcs`` passes all 22 chains.

Across the levels
-----------------

=========================================  ===============  ===============  =========
Figure                                     ``top_eco_4``    ``top_eco_5``    Limit
=========================================  ===============  ===============  =========
flat setup, func, slow                     -78.2 ps         -28.1 ps         0
flat hold, func, slow / fast               +28.4 / +6.2     +28.3 / +6.1     0
flat hold, shift, slow / fast              +28.4 / +6.2     +28.3 / +6.1     0
flat pins over the slew limit, slow / fast 99 / 61          85 / 60          0
tap arrival spread, slow / fast            7.1 / 32.7 ps    7.4 / 32.8 ps    25 ps
latest register arrival (insertion)        546.4 ps         542.4 ps         595 ps
flop-to-flop skew, slow / fast             170.9 / 146.0    165.1 / 143.5    100 ps
=========================================  ===============  ===============  =========

The flat setup of run ``top_eco_4`` is from its own record, before the lane
configuration exceptions, which took it to -25.4 ps on the same layout (run
``lane_configuration_1``). In this run the flat setup misses are
``scan_out[7]`` (-28.1 ps), ``scan_out[15]`` and ``scan_out[3]``, whose half
period budget the lanes' last scan flops miss, and one surface path at
-0.36 ps.

What was not done
-----------------

- The layout was built with the SDC of ``9a2b419``. Its sign-off and flat
  timing read the SDC of ``3ffcbdf``, with the lane configuration exceptions
  and the pin slew limit.
- The move was made as ``levels 2``. The committed list says ``past
  {branchbal_*}``, which finds the same two buffers on this route. On the
  rebuilt top of run ``clean_checkout_2`` the gate has no balance buffer, and
  the move leaves it.
- ``net9994`` got slower in this closing pass as in the earlier ones, and its
  cause is not traced.
