Top route ECO with path chains, driver copies and route-length repeaters
========================================================================

This run repaired the detailed route of run ``clean_checkout_2`` with the
flow of ``93e3b9b``: the moves pass of run ``clean_checkout_6``, and a
closing pass that chains the hold buffers of each failing endpoint's worst
path, sizes slow nets to 20 ps under the slew limit and watches every pin
within 20 ps of it, splits a largest-size driver of many loads with a
copy, and places repeaters by route length. It ran ``make top-final`` in a
fresh clone of ``7c2496d`` with the changed files of ``93e3b9b`` copied in,
the build of run ``clean_checkout_5`` copied over and the tracked files
dated before it, on 14 threads, beside run ``clean_checkout_6``. The
partitions and their sign-off reports are those of run
``clean_checkout_3``.

Route ECO
---------

The moves pass made the same moves as in run ``clean_checkout_6``, with the
clock repeater 1.1 um further west, where the route's length splits
117 and 116 um. The repair pass added 10 hold buffers, resized 359 cells
and routed 684 nets in 34 minutes. The closing pass took two hold buffers
off the variate word paths, found no hop of a failing path over 50 ps of
wire in its session of both corners, split ``net5817`` and put ten
repeaters on their routes::

    Route ECO: slew sizing, place5818_clone takes 38 of the 76 loads of net5817
    Route ECO: slew sizing, 25 drivers sized, 1 cloned, 5 pins over the slew limit (worst 688.8 ps against 320.0 ps), 0 over the capacitance limit
    Route ECO: repeaters, repeater_9_host_rdata_28_ (BUFx12f_ASAP7_75t_SL) at 33.3 101.5 um on host_rdata[28], 126 um from driver to load, route split 211 and 107 um
    Route ECO: repeaters, 10 added on 11 two-pin data nets over the slew limit

It routed 74 nets in 31 minutes, and the VT swap ECO swapped 40 cells.

=============  ================================  ============  ===============
Pass           Setup, slow                       Hold, fast    Slew pins, SS
=============  ================================  ============  ===============
moves          -126.8 ps at 128 endpoints        -14.2 ps      34
repair         -19.8 ps at 2 endpoints           +9.1 ps       34
closing        +2.9 ps                           +9.4 ps       2
=============  ================================  ============  ===============

The route ECO's own check of the finished top at each corner, one corner a
session: setup +4.5 ps at SS, hold +9.4 ps at FF, worst register clock slew
34.6 ps at TT, and slew pins 2, 1 and 1 at SS, TT and FF. The repeater on
``host_rdata[28]`` stands 211 um along the route from the output buffer,
which then drives that part alone at 425.4 ps at SS, and ``scan_out[8]``
(322.0 ps) runs along the die's south edge outside the core. The copy of
the BUFx24 took the fast corner's slew pins from 25 in run
``clean_checkout_6`` to one.

The clone's ``make top-final`` merged the partitions' GDS again, as in run
``clean_checkout_6``. The merged files matched the judged ones record by
record apart from their dates, and the judged files were copied back over
them before the sign-off.

Sign-off
--------

The top's sign-off ran in the clone with ``--record``, after the project's
check of the power feed points (all three levels match), with the pending
rows of the electrical check rewritten for this top's pins::

    SIGNOFF OPEN lobelia_mcs (not signed off): 25 passed; open: ir, electrical, levels; not applicable: lock, frozen, antenna, rebuilt, faults, record

================================  ==========================================
Item                              Figure
================================  ==========================================
Setup, SS                         +4.5 ps, step table SRAM to ``read_data[12]``
Hold, FF                          +9.4 ps, ``access_data[4]`` to ``surface_write_data[36]``
Clock slew, TT                    34.6 ps, limit 60 ps (62.1 ps in run ``clean_checkout_5``)
Port skew, ``clk``, SS / TT / FF  40.8 / 36.6 / 34.5 ps, limit 53.3 ps
Data slew pins, SS / TT / FF      2 / 1 / 1, pending
IR drop, VDD / VSS                13.18% / 14.38% at the surface's one node, pending (``tool:``)
Levels                            lane PASS, surface OPEN, pending
Power                             155.17 mW
Cell area                         3,114.2 um2
================================  ==========================================

DRC, LVS, routing, gate-level simulation, power and every function check
passed. The record check wrote the run's figures to ``runs/signoff.csv``. A
second full run in the clone at ``9f22c0b``, with that file committed, gave
the same figures and passed the record check::

    SIGNOFF OPEN lobelia_mcs (not signed off): 26 passed; open: ir, electrical, levels; not applicable: lock, frozen, antenna, rebuilt, faults

Flat timing and clock figures
-----------------------------

``make -k flat-timing clock-figures`` in the clone, beside the sign-off:

================================  ==========================================
Figure                            Run ``clean_checkout_7``
================================  ==========================================
Func setup, slow                  -46.8 ps at ``scan_out[11]`` (then ``[13]``, ``[2]``, ``[7]``), on their half period budget
Func hold, fast                   -2.1 ps at ``valid_sampled``, then ``word_sampled[46]``, ``[36]``, ``[57]`` (-21.7 ps in run ``clean_checkout_5``)
Shift hold, slow / fast           +31.5 / -2.1 ps
Pins over the slew limit, flat    27 at slow up to 697.7 ps, 9 at fast, with the partitions' own drivers
Lane input latest, func slow      688.9 to 815.5 ps against the budget of 666 ps
Tap spread, slow / fast           9.8 / 14.7 ps, limit 25 ps
Insertion delay, slow             513.5 ps, limit 595 ps
Skew across levels, slow / fast   146.6 / 105.2 ps, limit 100 ps (149.5 / 122.3 ps in run ``clean_checkout_5``)
================================  ==========================================

The variate valid register's hold now misses the flat check by 2.1 ps,
where the top's own sign-off passes it with its budget on the variate
inputs, and the closing pass took a hold buffer off ``word_sampled[46]``'s
path with 24 ps of hold predicted in the top's view.

Level checks
------------

``make scan-shift-lobelia_mcs figures-lobelia_mcs ir-spread``: all 22
chains shift at the top's ports, 28,495 of 28,495 scan flops on the chains;
utilization with macros 77.8%, SLVT share 7.62% of cells, hold buffers
6.93% of cell area; IR drop with each partition's current spread over its
via stacks 1.51% VDD and 1.47% VSS, every group within 2%.
