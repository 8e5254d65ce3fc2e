Top route ECO, third run
========================

This run repaired the routed top of run ``top_route_6`` again, now with
clock moves ahead of the repair, and finished it to GDS. The partitions are
those of runs ``top_route_4`` (lane) and ``top_route_5`` (surface). The ECO
ran through ORFS's ``run`` target on a copy of the top's build folder, on 12
threads with the flow of ``b42e476`` in its first two tries and on 10 with
the flow of ``1848058`` in its third, which is the run's top. The stages after the ECO
(fillers, final report, the VT swap ECO, GDS) are the stock ones.

Late port registers
-------------------

Sign-off of run ``top_eco_2`` found the ``clk`` port registers 70.1 ps
from the mean clock arrival at the slow corner and 78.8 ps at the fast one,
against 53.3 ps. Timed alone with sign-off's Liberty, SPEF and SDC, one
corner a session, the port registers fall into a few groups. The offsets
are from the mean of all the top's registers, midway between early and
late, as sign-off takes them.

=============================================  ====  ===============  ===============
Port registers, by leaf buffer                 Regs  SS (ps)          FF (ps)
=============================================  ====  ===============  ===============
result collector, ``clkbuf_leaf_41``, ``42``   4     +68.6 to +70.2   +77.0 to +78.7
variate words, word gate tree                  64    +60.8 to +64.9   +60.2 to +63.5
result collector, ``clkbuf_leaf_40``           7     +59.1 to +59.6   +51.0 to +51.5
variate valid, ``clkbuf_leaf_19``              1     +55.1            +53.0
reset synchronizer, variate ready              2     +51.2 to +51.8   +49.9 to +50.6
result collector, other queues                 24    -1.9 to +28.4    +9.8 to +27.4
result outputs, output gate tree               64    -14.9 to -13.8   -22.0 to -20.6
=============================================  ====  ===============  ===============

Each late group sits behind a clock net that the tree builder left
unbuffered across a partition, where no buffer can stand. Their wire delay
is the same at both corners, while the gates around them are twice as fast
at the fast corner.

===========================  =======  ==============  ========  ===========
Net (driver to load)         Routed   Wire, SS / FF   Slew, SS  Crosses
===========================  =======  ==============  ========  ===========
``net6781``, east channel    322 um   133 / 137 ps    431 ps    south-east
to 7 collector leaves                                           lane
``clknet_3_5_0_clk_regs``,   264 um   102 / 100 ps    325 ps    south-east
to ``wire6781``                                                 lane
``net6784``, east channel    348 um   116 / 113 ps    365 ps    surface
to ``wire6784`` (west)
``net6786``, to              237 um   103 / 100 ps    326 ps    surface
``clkbuf_leaf_12_clk``
``clknet_3_2_0_clk_regs``,   216 um   85 / 83 ps      272 ps    surface
to ``wire6783`` (west)
===========================  =======  ==============  ========  ===========

The variate registers' lateness also set their hold buffers. An input's
minimum delay counts from the mean, so a capture clock 60 ps late needs
60 ps of hold delay at the fast corner, and those buffers are about 2.6
times as slow at the slow corner. That is the -20.9 ps setup miss of run
``top_eco_2``.

Clock moves
-----------

The new step (``flow/scripts/route_eco_clock_moves.tcl``) moves named clock
loads onto an earlier clock net of the same clock and removes the drivers
left without loads. The top lists its moves in
``flow/lobelia_mcs/clock_moves.tcl``.

- The 19 collector leaf buffers behind ``net6781`` and behind ``wire6781``
  take the ``clk`` tree's branch that runs down the east band, next to
  ``clkbuf_leaf_11_clk``, through two delay buffers and a ``BUFx12`` driver
  at (380.2, 24.0). ``load_slew6782`` and ``wire6781`` go.
- The variate word gate takes the net above its leaf buffer.
- Each of the word gate tree's eight leaf buffers hands its registers to the
  net above it.
- The variate valid register takes the net above its leaf buffer.

Tries
-----

The first try moved the loads in the session that then trimmed the taps and
repaired the route, and grew the collector chain until the registers'
estimated arrival reached the mean plus 10 ps::

    Clock moves: 19 loads onto net6787, 270 registers at 505.0 ps, target 456.8 ps
    Clock moves: clock_move10209 and 6 delay buffers ahead of the loads
    Clock moves: registers from 505.0 ps to 456.1 ps, loads from 463.6 ps to 428.7 ps, unrouted

The STA timed the moved nets on their pins alone. ``net6787`` had carried
54 ps of wire to the tap point, and the first chain buffer saw 177 ps of
slew there, so once routed the chain put the collector's registers 108 ps
after the mean at the slow corner. The repairs had run on the same early
clocks. The try ended at setup -66.1 ps (``busy`` from the collector's
counters), hold -46.4 ps at 65 endpoints at the fast corner, and port skew
134.4 ps at the slow corner.

The second try splits the ECO into two passes (``ECO_PASS``). The moves pass
only moves, with the chain held to two delay buffers from the first try's
routed measurement (25 ps each at the slow corner, 15 ps at the fast one),
and routes its 15 changed nets. The repair pass then trims the taps and
repairs setup and hold on that route's extraction, as the ECO did before.

Moves pass, timed alone after routing (30 minutes of detailed routing)::

    Route ECO: after, func mode, slow corner, setup WNS -76.1 ps TNS -558.2 ps (16 endpoints), hold WNS 13.4 ps ...
    Route ECO: after, slow corner, 19 pins over the slew limit (worst 566.1 ps against 320.0 ps)
    Route ECO: after, func mode, fast corner, ... hold WNS -37.3 ps TNS -1438.9 ps (131 endpoints)

======================================  ================  ================
Port skew, ``clk``                      ``top_eco_2``     moves pass
======================================  ================  ================
slow corner                             70.1 ps, 76 over  62.3 ps, 2 over
fast corner                             78.7 ps, 68 over  60.6 ps, 2 over
collector queue 0 and 1, SS / FF        up to +70 / +79   -2 to +34 / -5
                                                          to +33
variate words, SS / FF                  +61 to +65 /      +33 to +39 /
                                        +60 to +64        +46 to +52
======================================  ================  ================

The collector's 270 registers came to the mean, which moved the mean 10 ps
earlier, and the two registers left over are the variate ready register and
the core reset synchronizer's second stage, 62 ps after it. Their leaf
hangs on the west channel's branch across the surface.

Repair pass (35 minutes)::

    [INFO RSZ-0051] Resized 34 instances: 6 up, 1 up match, 0 down, 27 VT
    [INFO RSZ-0032] Inserted 158 hold buffers.
    [INFO RSZ-0032] Inserted 59 hold buffers.
    Route ECO: 504 new or changed instances
    Route ECO: 966 nets to route again
    Route ECO: after, func mode, slow corner, setup WNS -27.9 ps TNS -569.6 ps (40 endpoints), hold WNS 29.1 ps ...
    Route ECO: after, slow corner, 19 pins over the slew limit (worst 567.8 ps against 320.0 ps)
    Route ECO: after, func mode, fast corner, ... hold WNS 6.0 ps TNS 0.0 ps (0 endpoints)
    Route ECO: after, shift mode, fast corner, ... hold WNS 6.0 ps TNS 0.0 ps (0 endpoints)

The worst setup paths are again the variate inputs (``var_data[2]`` to
``word_sampled[2]``), whose hold buffers the repair keeps while their
capture clock now comes earlier (review case CT5-6). The VT swap ECO after
the finish swapped 12 cells and took the final report from -40.6 ps to
-9.03 ps, where it found no cell left to swap.

Third try
---------

The second try's moves pass left the variate ready register and the core
reset synchronizer's second stage 62 ps after the mean, so the third try
adds a fourth move, which clocks both from the net above their leaf buffer.
It ran both passes on 10 threads, the top's ``TOP_CORES``, beside the second
try's sign-off, with the flow of ``b42e476`` and the fourth move, which
``1848058`` commits. Its moves pass routed 17 nets::

    Clock moves: 19 loads onto net6787, 270 registers at 505.0 ps, target 456.8 ps
    Clock moves: clock_move10209 and 2 delay buffers ahead of the loads
    Clock moves: 1 loads onto net6783, 64 registers at 510.0 ps, target 456.8 ps
    Clock moves: 2 loads onto branchbal_clkbuf_leaf_20_clk_regs_4_0_clk, 2 registers at 498.4 ps, target 456.8 ps
    Clock moves: registers from 498.4 ps to 474.6 ps, loads from 498.4 ps to 474.6 ps, unrouted
    Route ECO: after, func mode, slow corner, setup WNS -76.1 ps TNS -535.8 ps (16 endpoints), hold WNS 13.4 ps ...

Timed alone after routing, no port register was left over the limit at
either corner: 46.2 ps at the slow corner (``valid_sampled``) and 52.0 ps at
the fast one (``word_sampled[13]``). The repair pass then ended as the second
try's did::

    Route ECO: after, func mode, slow corner, setup WNS -27.8 ps TNS -575.6 ps (40 endpoints), hold WNS 29.1 ps ...
    Route ECO: after, slow corner, 19 pins over the slew limit (worst 567.9 ps against 320.0 ps)
    Route ECO: after, func mode, fast corner, ... hold WNS 5.6 ps TNS 0.0 ps (0 endpoints)
    Route ECO: after, shift mode, fast corner, ... hold WNS 5.6 ps TNS 0.0 ps (0 endpoints)

The VT swap ECO swapped 12 cells, from -37.1 ps to -11.3 ps on the final
report's timing. The third try is the top of this run.

Sign-off
--------

``signoff run signoff/lobelia_mcs.toml -j 13`` on the finished top of the
third try, with the partitions' sign-off reports of runs ``top_route_4``
and ``top_route_5``, ended in 28 minutes::

    SIGNOFF FAIL lobelia_mcs (not signed off): 25 passed; failed: clocks; open: ir, slack, electrical, levels

The clocks group failed only on the three port skew rows of
``signoff/pending``, which the run made stale: port skew passes at every
corner. The rows were removed, the top's figures in ``runs/signoff.csv``
brought up to the run, and a second full run of the same layout said::

    SIGNOFF OPEN lobelia_mcs (not signed off): 26 passed; open: ir, slack, electrical, levels

The second try's top, signed off the same way before the fourth move, said
SIGNOFF OPEN with 25 checks passed and port skew over the limit at two
registers (61.6 ps).

=========================================  ===============  ===============
Figure                                     ``top_eco_2``    ``top_eco_3``
=========================================  ===============  ===============
setup, SS, func                            -20.9 ps (17)    -27.8 ps (36)
hold, FF, func and shift                   +8.6 ps          +5.6 ps
hold, SS, shift                            +29.5 ps         +29.1 ps
data slew, SS / TT / FF                    27 / 12 / 12     19 / 6 / 5
                                           pins, 564.5 ps   pins, 567.9 ps
clock slew, TT                             49.2 ps          49.2 ps
port skew, ``clk``, SS / TT / FF           70.1 / 75.2 /    45.1 / 48.5 /
                                           78.8 ps          51.8 ps
IR drop, VDD / VSS (``tool:`` rows)        13.18 / 14.38%   13.18 / 14.38%
DRC, LVS, routing                          pass             pass
cell area                                  3,028.5 um2      3,031.5 um2
power                                      155.5 mW         155.2 mW
wire length                                486,904 um       486,403 um
=========================================  ===============  ===============

``make figures-lobelia_mcs`` gives utilization 77.7% with the macros, SLVT
6.95% and hold buffers 7.08% of cell area. ``make scan-shift-lobelia_mcs``
passes all 22 chains, 28,495 of 28,495 scan flops.

Across the levels
-----------------

``make flat-timing`` and ``make clock-figures`` on the finished top:

=========================================  ===============  ===============  =========
Figure                                     ``top_eco_2``    ``top_eco_3``    Limit
=========================================  ===============  ===============  =========
flat setup, func, slow                     -79.9 ps         -78.0 ps         0
flat hold, func, slow / fast               +29.5 / +5.7     +29.1 / +5.6     0
flat hold, shift, slow / fast              +29.5 / +5.7     +29.1 / +5.6     0
tap arrival spread, slow / fast            6.7 / 32.6 ps    7.1 / 32.6 ps    25 ps
latest register arrival (insertion)        545.3 ps         546.4 ps         595 ps
top's registers, earliest to latest, slow  375.6-545.3 ps   375.4-546.4 ps
flop-to-flop skew, slow / fast             169.7 / 145.0    170.9 / 146.1    100 ps
=========================================  ===============  ===============  =========

The moves changed the top's latest and earliest registers very little, so
the skew across the levels stays where the top's own spread puts it. The
flat check's shift-mode partition budgets fail as they did in run
``top_eco_2``: the lanes' inputs arrive up to 3,193.5 ps against 3,000 ps,
and the surface's earliest input at -33.6 ps against 0 at the fast corner.

The picture ``runs/top_eco_3_gds.png`` is the merged GDS of the finished
top.

What was not done
-----------------

- The variate inputs' hold buffers were not removed after their clock moved
  earlier, so their setup got worse (review case CT5-6).
- The slew pins across the surface and the start spot path into the east
  lanes were not repaired.
- The moves name instances of run ``top_route_6`` (review case CT5-1). A
  rebuild of the top from a clean checkout would stop in the moves pass.
- The fast corner's taps were not trimmed (review case CT4-1).
- The partitions were not rebuilt, and ``make signoff`` was not run from a
  clean checkout. The ECO ran on a copy of run ``top_route_6``'s build
  folder, which also holds run ``top_eco_2``'s ECO log.
