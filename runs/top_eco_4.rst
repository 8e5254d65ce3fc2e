Top route ECO, fourth run
=========================

This run repaired the routed top of run ``top_route_6`` with the route ECO
in three passes: the clock moves, now found by register names, the repair,
and a new closing pass that takes hold buffers off failing setup paths and
sizes up the drivers of slow data nets. The partitions are those of runs
``top_route_4`` (lane) and ``top_route_5`` (surface). Every pass ran
through ORFS's ``run`` target on a copy of the top's build folder, on 10
threads, the top's ``TOP_CORES``. The stages after the ECO (fillers, final
report, the VT swap ECO, GDS) are the stock ones.

Setup at the variate inputs
---------------------------

Run ``top_eco_3`` failed setup by up to 27.8 ps at 36 endpoints, 35 of them
``var_data`` into the variate distributor's ``word_sampled`` registers.
Each of those paths carries ten ``BUFx2`` hold buffers, and three of the
ten carry numbers above the clock moves' buffers: the repair pass put them
there. The repair pass times both corners in one session, where the clock
latencies of the two corners mix, and its hold repair saw those paths
short at the fast corner. Timed one corner a session, as sign-off does,
the same paths had 18 to 30 ps of hold to spare at the fast corner after
the repair, while each ``BUFx2`` costs 25 to 32 ps at the slow corner and
11 to 14 ps at the fast one.

For the 35 failing variate inputs, the slow corner's setup slack and the
fast corner's hold slack add up to between 0.4 and 24.2 ps. A buffer costs
more than twice as much at the slow corner as at the fast one, so taking one
off a path gives about 28 ps of setup for 13 ps of hold, which fits at every
one of them.

Closing pass
------------

The route ECO gains a third pass (``ECO_PASS = closing``), after the repair
pass and on its routed result, with two steps that the level asks for.

- Hold buffer removal (``ECO_UNBUFFER``,
  ``flow/scripts/route_eco_unbuffer.tcl``). Two sessions of their own, one
  at each corner, time the routed database as sign-off does and write, for
  every hold buffer, the worst setup and hold slack through it and its late
  and early delay (``flow/scripts/route_eco_unbuffer_measure.tcl``). For each
  path under 5 ps of setup at the slow corner, buffers with one load come
  off, largest late delay first, while the predicted setup stays short and
  the predicted hold at the fast corner, the slack less the buffer's early
  delay, stays at ``ECO_UNBUFFER_HOLD_TARGET`` (5 ps at the top) or more.
  The buffer's loads join its input net, and the joined nets are routed
  again.
- Slew sizing (``ECO_SLEW_SIZING``, ``flow/scripts/route_eco_slew_sizing.tcl``).
  The drivers of data nets over the slew limit, the partitions' input pins
  among them, are sized up to the smallest of their next three larger twins
  of the same kind and threshold voltage that takes 4% off the net's worst
  pin or brings it under the limit, a round at a time, until the net is
  10 ps under the limit. Clock nets are left alone.

The partitions' timing views carry no slew limit on their ports, so
sign-off's electrical check of the top leaves their pins out. The flat
check now counts them (``scripts/flat_timing.tcl``): on run ``top_eco_3``
it found 121 pins over 320 ps, up to 1,285.7 ps, at the lanes' start spot
and last step inputs (``cfg_spot``, ``cfg_last_step``) and the surface's
configuration inputs (``cfg_wdata``).

Tries
-----

The first try ran the closing pass alone on run ``top_eco_3``'s repaired
route, with a first form of the slew sizing that took any step gaining 2 ps
and watched the top's own pins only::

    Route ECO: u_variate_distributor.word_sampled[2]$_DFF_P_/D, 1 of 10 hold buffers off, setup -27.8 -> 2.2 ps, hold 28.2 -> 15.1 ps, predicted
    Route ECO: 40 hold buffers removed from 39 failing paths, 40 nets joined
    Route ECO: slew sizing, 15 drivers sized, 5 pins over the slew limit (worst 559.3 ps against 320.0 ps)
    Route ECO: 70 nets to route again
    Route ECO: attempt 1 took 27 minutes
    Route ECO: after, func mode, slow corner, setup WNS -15.5 ps TNS -44.4 ps (4 endpoints), hold WNS 28.4 ps ...
    Route ECO: after, slow corner, 5 pins over the slew limit (worst 558.1 ps against 320.0 ps)
    Route ECO: after, func mode, fast corner, ... hold WNS 4.3 ps TNS 0.0 ps (0 endpoints)

Every variate input passed, from +4.0 ps of setup at the slow corner, with
+4.3 ps of hold at the fast one (predicted +5.1 ps). The upsized
``wire9995`` (``BUFx16f`` to ``BUFx24``, 8.6 ps off 567.9 ps) loaded its
driver, and ``read_data[26]`` behind it dropped to -15.5 ps, which the VT
swap ECO recovered. The finished top then failed setup at one endpoint,
``u_step_server.sram_address[2]``, by 11.4 ps, as it had in run
``top_eco_3``. That path starts at the register file's access registers,
which sit 516 to 522 ps into the clock tree against a mean of 437 ps. The
4% rule, the partitions' pins and a fifth clock move that clocks the access
gate and its four leaves one level earlier came from this try.

The second try, the top of this run, ran all three passes on run
``top_route_6``'s route with the committed moves. Its moves pass resolved
the moves by name and query::

    Clock moves: 19 late leaf buffers of u_result_collector.*/CLK (270 registers) on 2 nets, donor clkbuf_leaf_11_clk/A at 2.9 um from the point
    Clock moves: 8 leaf buffers behind u_variate_distributor.u_word_gate.u_cell/GCLK, 64 registers
    Clock moves: 3 pins move up to 2 nets ahead of their buffers
    Clock moves: 4 leaf buffers behind u_register_file.u_access_gate.u_cell/GCLK, 49 registers
    Route ECO: 19 nets to route again
    Route ECO: attempt 1 took 38 minutes
    Route ECO: after, func mode, slow corner, setup WNS -67.6 ps TNS -437.2 ps (15 endpoints), hold WNS 19.6 ps ...
    Route ECO: after, func mode, fast corner, ... hold WNS -34.2 ps TNS -957.8 ps (106 endpoints)

The resolution then set ``input`` and ``output`` at the top level of the
ECO, where ``route_eco.tcl`` keeps its file names, so this pass wrote its
route to a file named after a pin. The file was renamed by hand to
``5_2_route_moved.odb`` and the repair pass started from it. The
resolution now runs in a procedure of its own (``358d8a6``), and a
resolve-only run of the moves pass on the same route gives the same donors
and loads.

Repair pass::

    [INFO RSZ-0051] Resized 28 instances: 1 up, 0 up match, 0 down, 27 VT
    [INFO RSZ-0032] Inserted 362 hold buffers.
    [INFO RSZ-0032] Inserted 46 hold buffers.
    Route ECO: 437 new or changed instances
    Route ECO: 849 nets to route again
    Route ECO: after, func mode, slow corner, setup WNS -16.0 ps TNS -98.4 ps (23 endpoints), hold WNS 28.8 ps ...
    Route ECO: after, func mode, fast corner, ... hold WNS 6.9 ps TNS 0.0 ps (0 endpoints)

Closing pass::

    Route ECO: 25 hold buffers removed from 27 failing paths, 25 nets joined
    Route ECO: slew sizing round 1, 96 pins over the limit
    Route ECO: slew sizing round 4, 57 pins over the limit
    Route ECO: slew sizing, 47 drivers sized, 6 pins over the slew limit (worst 564.6 ps against 320.0 ps)
    Route ECO: 119 nets to route again
    Route ECO: attempt 1 took 26 minutes
    Route ECO: after, func mode, slow corner, setup WNS -24.0 ps TNS -65.8 ps (5 endpoints), hold WNS 28.2 ps ...
    Route ECO: after, slow corner, 8 pins over the slew limit (worst 599.3 ps against 320.0 ps)
    Route ECO: after, func mode, fast corner, ... hold WNS 3.9 ps TNS 0.0 ps (0 endpoints)
      136.6 ps u_register_file.access_data[23]$_DFF_P_/CLK

The access move failed on its own terms. With the gate and its leaves one
level earlier, the gate tree's root buffer drove all 49 access registers,
whose clock pins then saw 136.6 ps of slew at the slow corner (sign-off
holds clock pins to 60 ps at the typical corner), and the ``sram_address``
paths still failed, by 16.5 ps. The slew sizing stopped on ``place5930`` at
337.3 ps, since each corner's library holds a copy of every cell and the
next three twins of ``BUFx8`` came out as ``BUFx10``, ``BUFx10`` and
``BUFx12``; each twin is now taken once (``04a2394``). The far pins of
``net9994`` across the surface saw 599.3 ps after the pass, against
564.6 ps before it (the cause was not traced), and ``read_data[26]``
behind them failed by 24.0 ps. The VT swap ECO
swapped 17 cells and reached -6.15 ps on the final report's timing.

The second try was not signed off, since its clock slew fails. The access
move is dropped from the top's list (``024d498``).

The third try ran the committed closing pass (``04a2394``) on the same
repaired route as the first try, which is what the committed flow makes of
run ``top_route_6``, since the moves by name resolve to the first try's
moves and the repair pass is unchanged::

    Route ECO: 40 hold buffers removed from 39 failing paths, 40 nets joined
    Route ECO: slew sizing, 54 drivers sized, 5 pins over the slew limit (worst 567.9 ps against 320.0 ps)
    Route ECO: 148 nets to route again
    Route ECO: attempt 1 took 26 minutes
    Route ECO: after, func mode, slow corner, setup WNS -34.5 ps TNS -56.5 ps (4 endpoints), hold WNS 28.3 ps ...
    Route ECO: after, slow corner, 7 pins over the slew limit (worst 617.6 ps against 320.0 ps)
    Route ECO: after, func mode, fast corner, ... hold WNS 4.1 ps TNS 0.0 ps (0 endpoints)

``net9994``'s far pins again came out slower after the pass than before it
(617.6 ps against 567.9 ps), with its driver unchanged this time, and
``read_data[26]`` behind them failed by 34.5 ps. Two pins that the sizing
had not touched rose to 320.1 and 321.0 ps. The VT swap ECO swapped 12
cells, and the finished top, timed one corner a session as sign-off does,
fails setup at one endpoint, ``sram_address[2]``, by 9.1 ps. The third try
was not signed off in this session. It has two more slew pins than the
first try and 2.3 ps more setup slack, so the first try stays the top of
this run.

Sign-off
--------

The first try's top was finished with the stock stages and the VT swap ECO
(12 cells, -11.38 ps on the final report's timing, where it found no cell
left to swap), and ``signoff run signoff/lobelia_mcs.toml -j 8`` ran on it
with the partitions' sign-off reports of runs ``top_route_4`` and
``top_route_5``, in 43 minutes beside the second try::

    OPEN  electrical   7 of 13 items passed
    OPEN  slack        35 of 36 items passed
            fail setup/func/SS: -0.011376 ns (at least 0), u_register_file.access_address[10]$_DFF_P_/QN to u_step_server.sram_address[2]$_DFF_P_/D; 1 of 10532 endpoints miss
    PASS  clocks       16 of 16 items passed
    OPEN  ir           0 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF OPEN lobelia_mcs (not signed off): 26 passed; open: ir, slack, electrical, levels

=========================================  ===============  ===============
Figure                                     ``top_eco_3``    ``top_eco_4``
=========================================  ===============  ===============
setup, SS, func                            -27.8 ps (36)    -11.4 ps (1)
variate inputs, setup SS / hold FF         -27.8 / +11.2    +4.0 / +4.3
hold, FF, func and shift                   +5.6 ps          +4.3 ps
hold, SS, shift                            +29.1 ps         +28.4 ps
data slew, SS / TT / FF                    19 / 6 / 5       5 / 5 / 4
                                           pins, 567.9 ps   pins, 558.1 ps
clock slew, TT                             49.2 ps          49.2 ps
port skew, ``clk``, SS / TT / FF           45.1 / 48.5 /    45.1 / 48.5 /
                                           51.8 ps          52.2 ps
IR drop, VDD / VSS (``tool:`` rows)        13.18 / 14.38%   13.18 / 14.38%
DRC, LVS, routing                          pass             pass
cell area                                  3,031.5 um2      3,029.4 um2
power                                      155.2 mW         155.2 mW
wire length                                486,403 um       486,320 um
=========================================  ===============  ===============

The five slew pins left are the three far pins of ``net9994`` from
``wire9995`` in the east channel across the surface (430 um of route on M6
and M7 for a span of 126 um, zigzagging around the grid's via stacks),
and the clock nets ``net6784`` and ``net6786`` across the surface, which
the sizing leaves alone. The one setup miss starts at the register file's
access registers, 70 ps after the mean clock arrival. Sign-off's IR rows
are ``tool:`` rows again, with the same figures; ``make ir-spread`` gives
1.51% VDD and 1.48% VSS.

``make figures-lobelia_mcs`` gives utilization 77.7% with the macros, SLVT
6.97% and hold buffers 6.99% of cell area. ``make scan-shift-lobelia_mcs``
passes all 22 chains, 28,495 of 28,495 scan flops.

Across the levels
-----------------

``make flat-timing`` and ``make clock-figures`` on the finished top:

=========================================  ===============  ===============  =========
Figure                                     ``top_eco_3``    ``top_eco_4``    Limit
=========================================  ===============  ===============  =========
flat setup, func, slow                     -78.0 ps         -78.2 ps         0
flat hold, func, slow / fast               +29.1 / +5.6     +28.4 / +6.2     0
flat pins over the slew limit, slow        121, 1,285.7 ps  99, 1,285.7 ps   0
flat pins over the slew limit, fast                         61, 1,220.5 ps   0
tap arrival spread, slow / fast            7.1 / 32.6 ps    7.1 / 32.7 ps    25 ps
latest register arrival (insertion)        546.4 ps         546.4 ps         595 ps
flop-to-flop skew, slow / fast             170.9 / 146.1    170.9 / 146.0    100 ps
=========================================  ===============  ===============  =========

The flat slew count of run ``top_eco_3`` comes from the new check run on
its layout before this run. The shift mode's partition budgets fail as
before: the lanes' inputs arrive up to 3,193.5 ps against 3,000 ps, and
the surface's earliest input at -34.3 ps against 0 at the fast corner.

The skew across the levels cannot reach 100 ps with the partitions as they
are. The lanes' registers arrive from 412 to 453 ps and the surface's from
459 to 540 ps at the slow corner, which is 128 ps between them before the
top's own registers (375.5 to 546.4 ps) count, and the taps are matched
within 7.1 ps. The surface's tree is about 70 ps longer than the lane's
from its clock pin.

The picture ``runs/top_eco_4_gds.png`` is the merged GDS of the finished
top of the first try.

What was not done
-----------------

- The top of this run was made with the first form of the slew sizing.
  The committed form ran in the third try, which was not signed off.
- The route of ``net9994`` across the surface changed in each closing pass,
  and why its far pins got slower was not traced.
- The moves resolved by name were checked on run ``top_route_6``'s route
  only, not on a rebuilt top.
- ``sram_address[2]`` still fails by 11.4 ps, and the access registers
  still sit 70 ps after the mean.
- ``net9994`` and the start spot nets into the lanes need repeaters or a
  register stage, which a sizing step cannot give.
- The ECO ran on copies of run ``top_route_6``'s build folder, not from a
  clean checkout.
