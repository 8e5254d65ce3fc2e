Hold pass on the top, resumed on run clean_checkout_11's build
==============================================================

Run ``clean_checkout_11`` built every level from an empty ``build/`` with
the flow of ``41ea8e0`` and was stopped in the route ECO's closing pass.
This run carried its top on from the closing pass, through the slew pass,
the hold pass, the finish and the VT swap ECO, and signed off every level.
The flow is the same as run ``clean_checkout_11``'s, since the commits after
``41ea8e0`` change only documents and records, so the moves and repair
passes taken as they were come from this flow too.

The build folder was run ``clean_checkout_11``'s, on the same machine. The
checkout's files were dated back before that build, so that make took its
stages as built. The commands were::

    make -o lane-views -o surface-views top-final TOP_CORES=14 ECO_RESUME=closing
    signoff run signoff/mcs_lane.toml -j 4
    signoff run signoff/mcs_surface.toml -j 4
    make -o top-final check-power-sources
    signoff run signoff/lobelia_mcs.toml -j 14
    signoff run signoff/lobelia_mcs.toml -j 10 --record --out build/signoff-record/lobelia_mcs
    signoff run signoff/lobelia_mcs.toml -j 14 --out build/signoff-confirm/lobelia_mcs

The partitions' sign-offs ran at low priority beside the closing pass, and
the continuous integration run beside the hold pass.

Timeline
--------

=========================  ===========  ==========================================
Stage                      Ended        Wall time
=========================  ===========  ==========================================
route ECO, closing pass    23:09        35 min, one routing attempt of 32 min
route ECO, slew pass       23:37        28 min, one routing attempt of 26 min
route ECO, hold pass       00:00        23 min, one routing attempt of 21 min
finish, VT swap ECO, GDS   00:05        5 min
top sign-off               00:39        25 min on 14 threads
=========================  ===========  ==========================================

Route ECO
---------

The closing and slew passes gave run ``top_slew_1``'s figures again. The
closing pass left setup at -30.2 ps at 3 endpoints, hold at +22.8 ps (slow)
and +6.8 ps (fast) and 11 pins over the slew limit. The slew pass split
``clknet_3_3_0_clk_regs``, ``net6826`` and ``net8108`` at the same points as
that run, and its check read setup -23.8 ps, hold +14.7 / +4.2 ps and no
pin over the slew limit.

The hold pass, with both corners loaded, read the fast hold at -0.7 ps at
``u_register_file.perf_conflicts[0]``'s scan input, where the one-corner
check had read +4.2 ps. It repaired the functional mode to its 5 ps margin
with 4 hold buffers, found no shift path under the margin, and routed 8
nets in one attempt with no violation.

==========================  ==================  ==================
Check, func mode            After the slew      After the hold
                            pass                pass
==========================  ==================  ==================
Setup, slow                 -23.8 ps (4)        -25.8 ps (4)
Hold, slow / fast           +14.7 / +4.2 ps     +22.8 / +8.4 ps
Pins over 320 ps            0 (307.7 ps)        0 (307.7 ps)
Worst clock pin slew        202.2 ps            202.2 ps
==========================  ==================  ==================

The setup figure is the output ``scan_out[7]``, whose arrival stayed at
1,002.8 ps. Its budget counts from the register nearest the mean clock
arrival of the top's registers, and that register changed from
``u_result_collector.gen_queue[0].gen_entry[0].entry[57]`` to
``u_register_file.surface_write_data[48]``, 2.0 ps earlier. The VT swap ECO
then swapped four cells on failing setup paths, the hold buffer
``hold10170`` among them, and stopped at -24.13 ps with no cell left to
swap. Nothing times hold after that swap (design review CT13-1).

Sign-off
--------

The lane and the surface each said SIGNOFF PASS with 29 checks, the record
among them, with the slack, power and area figures of run
``clean_checkout_10``. The top said::

    SIGNOFF OPEN lobelia_mcs (not signed off): 28 passed; open: ir, slack; not applicable: frozen, antenna, rebuilt, faults

Its record check passed against run ``top_slew_1``'s record. A run with
``--record`` then wrote this run's figures to ``runs/signoff.csv``, and a
third full run said the same as the first, its record check passing against
the new record. The figures below are the same in all three runs.

=================================  ============================================
Item                               Result
=================================  ============================================
Setup, SS, inside the design       +3.7 ps
Output setup, SS                   -25.8 ps at ``scan_out[7]`` from
                                   ``u_lane1/scan_out[3]``, and -3.5 ps at
                                   ``scan_out[15]``, 2 of 121 endpoints
Output setup, TT and FF            +99.2 ps and +152.0 ps
Hold, SS / TT / FF                 +22.8 / +12.6 / +8.2 ps, in both modes
Worst hold path, FF                ``u_register_file.access_write`` to
                                   ``read_data[25]``
Data slew, worst                   307.7 / 288.2 / 285.8 ps at SS / TT / FF
Clock slew, TT                     55.5 ps at
                                   ``u_register_file.surface_write_data[5]``
Port skew, ``clk``                 28.2 / 25.8 / 26.4 ps at SS / TT / FF
Routing, DRC, LVS                  0 violations, 0 deck violations, match
Power                              155.24 mW
IR drop                            13.18% VDD, 14.38% VSS, the ``tool:`` rows
=================================  ============================================

Project figures
---------------

================================  ==========================================
Figure                            Result
================================  ==========================================
Utilization with macros           77.7% (``make figures-lobelia_mcs``)
SLVT share, hold-buffer share     10.1%, 5.35%
Scan shift                        all 22 chains at the top's ports, the
                                  lane's 4 and the surface's 4
IR drop, partitions spread        1.51% VDD, 1.47% VSS (``make ir-spread``)
H-tree off M6 and M7              249.5 of 951.3 um (``make htree-layers``)
Flat timing, func, slow           setup -15.41 ps at 18 endpoints, hold
                                  +30.46 ps, 14 pins over the slew limit
                                  (worst 409.2 ps)
Flat timing, func, fast           setup +166.56 ps, hold +7.75 ps, 1 pin
                                  over the slew limit (335.5 ps)
Flat timing, shift                hold +30.46 / +7.75 ps
Partition ports, slow             3,749 of 3,757 timed ports pass, the 8
                                  start spot inputs miss (670.3 to 702.9 ps
                                  against 666 ps)
Tap spread, slow / fast           14.5 / 25.3 ps (limit 25 ps)
Insertion, slow                   521.7 ps
Skew across levels, slow / fast   163.0 / 146.9 ps (limit 100 ps)
================================  ==========================================

The flat check's worst setup paths end at the variate distributor's input
registers, 1.15 ps worse than in run ``top_slew_1``, since their budgets
count from the register nearest the mean arrival. The clock figures equal
run ``top_slew_1``'s.

The reported path
-----------------

A clean ``make signoff`` of commit ``d576516`` on two other machines missed
hold at the fast corner by 6.5 ps from
``u_register_file.gen_staging[0].word[30]`` to ``surface_write_data[30]``.
A probe with one thread timed that path at the fast corner on this run's
slew pass route, which is that commit's final route on this machine. It
reads +15.0 ps. The launch clock arrives at 257.0 ps through the staging
register's clock gate, the capture clock at 346.6 ps through
``u_register_file.u_surface_gate``, and three hold buffers sit on the data
path. The 21.5 ps between the two machines' figures was not traced (design
review CT13-2).

.. image:: top_hold_1_final.png
   :width: 100%
