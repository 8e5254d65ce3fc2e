Lanes delayed to the surface's clock arrival
============================================

This run rebuilt the lane with its clock tree delayed at the clock pin and
its scan output buffers at the ports, and repaired run ``clean_checkout_2``'s
detailed route of the top again on the new lane's views. It used the flow of
``87af4fa``, in a clone whose ``build/`` held copies of run
``clean_checkout_8``'s top and surface, with the tracked files dated before
the build. The lane had no build in the clone, so ``make
signoff-mcs_lane`` built it from RTL on 8 threads, beside the continuous
integration run of ``ba8a92c`` from its 12th to its 28th minute. ``make
top-final`` then found the top's stages up to detailed routing up to date
and ran its route ECO, finish and VT swap ECO on 14 threads.

Lane
----

=========================  ==========
Stage                      Wall time
=========================  ==========
synthesis                  2 min
floorplan                  1 min
placement                  4 min
clock tree                 3 min
global route               5 min
detailed route             35 min
finish and final report    3 min
views, three corners       3 min
=========================  ==========

The lane took 55 minutes from the start of the command to its views. The
scan stitch put each chain's output buffer at its port, and the placement's
repair then put 15 buffers on 4 nets, the long tails from the chains' last
flops. The clock root delay measured the tree and added two stages::

    Clock root delay: mean register arrival 227.8 ps, target 275.6 ps
    Clock root delay: stage 0 adds 23.2 ps, mean 250.9 ps
    Clock root delay: stage 1 adds 25.5 ps, mean 276.5 ps

Run ``clean_checkout_8``'s placed lane had measured 216.9 ps before the
stages in a trial, so the tree of this placement came out 10.9 ps slower on
estimates. The routed lane's views give its registers, SRAM included, these
arrivals from the clock pin:

================  ========================  =========================  =====================
Corner            Lane, run                 Lane, run                  Surface
                  ``clean_checkout_8``      ``clean_checkout_9``
================  ========================  =========================  =====================
slow, mean        189.5 ps                  259.3 ps                   240.9 ps
slow, range       176.3 to 212.5 ps         232.2 to 283.1 ps          201.4 to 284.3 ps
fast, mean        107.3 ps                  143.1 ps                   135.8 ps
================  ========================  =========================  =====================

The lanes now arrive 18.4 ps after the surface at the slow corner, where
they arrived 51.4 ps before it, and the lane's own spread grew from 36.2 to
50.9 ps with the new tree.

The lane's first sign-off failed setup by 8.8 ps at 15 endpoints, from
``step_row[5]`` through ten hold buffers to ``step_row_input[5]``. The
register clocks 26 ps before the register that the port budgets count
from, which the wider tree left there. The lane now runs the VT swap ECO
that the surface and the top run (``VT_ECO_SLACK_PS = 3``). It swapped 28
hold buffers on those paths to SLVT, and the flow's own timing read
+3.94 ps. Sign-off, first with ``--record`` and then without::

    SIGNOFF PASS mcs_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mcs_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The second run passed the record check against the first one's figures.

================================  =====================  =====================
Item                              Run ``top_route_4``    Run ``clean_checkout_9``
================================  =====================  =====================
Setup, SS                         +1.1 ps                +4.1 ps
Hold, FF                          +16.9 ps               +16.4 ps
Clock slew, TT                    40.2 ps                44.3 ps
Port skew                         17.7 ps                15.6 ps
IR drop                           0.61%                  0.61%
Power                             16.66 mW               16.62 mW
Cell area                         7,392.5 um2            7,414.9 um2
Wire                              220,162 um             221,218 um
================================  =====================  =====================

The surface kept run ``clean_checkout_8``'s layout and was signed off again
in the clone beside the top's route ECO, on the files that the top merges::

    SIGNOFF OPEN mcs_surface (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults

First start of the top
----------------------

The lane's folder was new, so its views step wrote every view as a new
file, the LEF among them, though its content matched run
``clean_checkout_8``'s byte for byte. The top's stages depend by date on the
partitions' LEF files, and ``make top-final`` rebuilt the top from
synthesis. Its clock tree stage read the new lane's insertion, and the
top's clock trim put three delay buffers ahead of the top's tree roots and
two ahead of the surface's tap::

    Clock trim: top registers at 457.4 ps, lanes at 533.3 ps, 0 buffers ahead of branchbal_branchbal_clkbuf_regs_0_clk_1_0_2_0, clkbuf_0_clk
    Clock trim: top registers at 536.7 ps, lanes at 530.6 ps, 3 buffers ahead of branchbal_branchbal_clkbuf_regs_0_clk_1_0_2_0, clkbuf_0_clk
    Clock trim: surface registers at 487.6 ps, lanes at 530.6 ps, 0 buffers ahead of htree_surface_tap
    Clock trim: surface registers at 543.1 ps, lanes at 530.6 ps, 2 buffers ahead of htree_surface_tap

This is the case CT10-2 of the design review, seen on estimates. The start
was stopped in global routing, the top's build was copied again from run
``clean_checkout_8``, and the new lane's LEF was given the date of run
``clean_checkout_8``'s, so that make took the top's stages as built. The
top's clock tree of this run therefore is run ``clean_checkout_2``'s,
trimmed against the earlier lane's insertion (CT10-1). A second start,
before the lane's VT swap, was stopped in the route ECO's moves pass when
the lane's sign-off failed setup.

Top route ECO
-------------

The third start ran the four passes from the saved detailed route of run
``clean_checkout_2`` with the new lane's views. The moves pass made the
same moves as in run ``clean_checkout_8``, since they concern the top's own
tree. Setup after the moves was 40.1 ps better than in that run, and the
repair pass left it passing where it had left -19.8 ps. The paths behind
the difference were not compared. The closing pass sized 26 drivers,
copied one and put nine repeaters on their routes, and its route left one
pin over the limit, the repeater input on ``host_rdata[28]`` at 417.3 ps,
as in run ``clean_checkout_8``. The slew pass split that part at its middle
(116 and 115 um). The passes routed in 23 to 30 minutes each, beside the
partitions' sign-offs.

=============  ================================  ============  ===============
Pass           Setup, slow                       Hold, fast    Slew pins, SS
=============  ================================  ============  ===============
moves          -86.7 ps at 131 endpoints         -14.2 ps      34
repair         +3.7 ps                           +8.9 ps       32
closing        +1.5 ps                           +9.2 ps       1
slew           +2.2 ps                           +9.4 ps       0
=============  ================================  ============  ===============

In run ``clean_checkout_8`` the same passes gave -126.8, -19.8, +2.9 and
+1.4 ps of setup. The check after the slew pass, one corner a session,
found no pin over the slew limit, the worst at 302.7 ps at SS and 288.1 ps
at FF, so the last pass's new failure did not act. The VT swap ECO after
the finish swapped 40 cells on its own timing (-9.0 to -14.5 ps in its
view), as in run ``clean_checkout_8``. The taps were trimmed on the
extracted route as before: the lane taps at 206.0 and 206.4 ps against the
surface's 217.6 ps, each left within half a buffer.

Sign-off
--------

The top's sign-off ran in the clone with ``--record``, after the project's
check of the power feed points (all three levels match)::

    SIGNOFF OPEN lobelia_mcs (not signed off): 26 passed; open: ir, levels; not applicable: lock, frozen, antenna, rebuilt, faults, record

================================  ==========================================
Item                              Figure
================================  ==========================================
Setup, SS                         +5.1 ps, step table SRAM to ``read_data[12]`` (+5.2 ps in run ``clean_checkout_8``)
Hold, FF                          +9.4 ps, ``access_data[4]`` to ``surface_write_data[36]``
Output setup, SS                  +7.6 ps, ``u_lane0/scan_out[2]`` to ``scan_out[2]`` (+52.1 ps)
Data slew, SS / TT / FF           0 pins over, worst 302.7 / 290.4 / 288.1 ps
Clock slew, TT                    34.6 ps, limit 60 ps
Port skew, ``clk``, SS / TT / FF  40.7 / 36.6 / 34.5 ps, limit 53.3 ps
IR drop, VDD / VSS                13.18% / 14.38% at the surface's one node, pending (``tool:``)
Levels                            lane PASS, surface OPEN, pending
Power                             155.01 mW
Cell area                         3,114.6 um2
================================  ==========================================

The output setup of the lanes' scan outputs fell by 44.5 ps, less than the
lanes' clock moved (about 60 ps), and still passes. The path was not
traced. A first top sign-off had
run before the surface's record in the clone matched the surface's GDS: the
surface's first run in the clone had recorded a GDS that make had merged
again during that run, so the top counted no surface power (82.16 mW in
all, IR 1.74%) and its levels check said the surface's run was not on the
same GDS. The surface was signed off once more on the file that the top
merges, with the same verdict and figures, and the top's sign-off above is
the one after it. Its record check wrote the run's figures to
``runs/signoff.csv``. A second full run in the clone at ``65ab6c0``, with
that file committed, gave the same figures and passed the record check::

    SIGNOFF OPEN lobelia_mcs (not signed off): 27 passed; open: ir, levels; not applicable: lock, frozen, antenna, rebuilt, faults

Flat timing and clock figures
-----------------------------

``make -k flat-timing clock-figures`` in the clone, beside the top's
second sign-off:

================================  ==========================================  ==========================================
Figure                            Run ``clean_checkout_9``                    Run ``clean_checkout_8``
================================  ==========================================  ==========================================
Func setup, slow                  -9.1 ps at ``scan_out[2]``, 4 endpoints     -46.8 ps at ``scan_out[11]``
Func hold, fast                   +9.4 ps                                     -1.9 ps at ``valid_sampled``
Shift hold, slow / fast           +31.3 / +9.4 ps                             +31.7 / -1.9 ps
Pins over the slew limit, flat    17 at slow up to 407.9 ps, 2 at fast        25 up to 699.3 ps, 8
Lane input latest, func slow      626.2 to 752.5 ps against 666 ps            689.3 to 818.7 ps
Lane input latest, shift slow     3,180.7 to 3,211.9 ps against 3,000 ps      3,201.2 to 3,233.7 ps
Surface input, shift slow         latest 3,042.4 ps, earliest +32.9 ps        earliest -11.8 ps
Tap spread, slow / fast           11.7 / 16.3 ps, limit 25 ps                 9.9 / 14.8 ps
Insertion delay, slow             513.7 ps, limit 595 ps                      513.4 ps
Skew across levels, slow / fast   124.1 / 102.7 ps, limit 100 ps              146.6 / 105.3 ps
================================  ==========================================  ==========================================

Register arrivals at the slow corner, from the ``clk`` port:

===========  ============  ========  ==============  ========
Level        Registers     Earliest  Mean            Latest
===========  ============  ========  ==============  ========
top          4,031 + 1     389.6     454.5           513.7
each lane    5,129 + 1     416.9     443.4 to 444.8  468.4
surface      3,877 + 8     411.3     448.5           491.9
all          28,424 + 13   389.6     445.9           513.7
===========  ============  ========  ==============  ========

The second figure of each count is the SRAMs.

The lanes' registers had a mean of 380.1 to 382.1 ps in run
``clean_checkout_8``. The skew across the levels is now the top's own
span. The flat session's budget reference, the register nearest the mean
of all registers, moved from 400.7 to 445.9 ps against the top's 454.5 ps,
and the flat fast hold miss at the variate valid register, which that
reference alone made, is gone. The scan outputs fail the half period
budget by up to 9.1 ps flat where the top's view gives +7.6 ps; the
difference was not traced.

Level checks
------------

``make scan-shift-lobelia_mcs figures-lobelia_mcs scan-shift-mcs_lane
figures-mcs_lane``: all 22 chains shift at the top's ports, 28,495 of 28,495
scan flops on the chains, and the lane's 4 chains of 1,282 flops each;
the top's utilization with macros 77.8%, SLVT share 7.6% of cells, hold
buffers 6.93% of cell area; the lane's 65.0%, 16.0% and 9.84% (9.58% in
run ``top_route_4``). IR drop with each partition's current spread over its via stacks (``make ir-spread``) 1.51% VDD and 1.47% VSS, every group within 2%.

Layout
------

``make top-picture``, the merged GDS, M1 to M7 of every cell:

.. image:: clean_checkout_9_gds.png
