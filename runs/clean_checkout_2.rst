Top from a clean checkout, second run
=====================================

This run rebuilt the top from a clean checkout of ``72189d1`` by ``make
signoff`` as one command, in the clone of run ``clean_checkout_1``, whose
``build/`` kept that run's partitions. No input of the partitions changed
between ``102c457`` and ``72189d1``, so make rebuilt only the top, and the
partitions ran their VT swap ECO, views and sign-off again. It is the first
top built with the lane configuration exceptions and the partition pin slew
limit (runs ``lane_configuration_1`` and ``partition_slew_1``), and the
first on which the clock moves by name ran on a rebuilt clock tree. The top
ran on 14 threads (``TOP_CORES``). It is not the release run, since the
partitions were not rebuilt.

A first start at ``ae2c8b4``, without the new constraints, was stopped in
the top's global route to start this one.

Partitions
----------

Both partitions kept their layouts and verdicts::

    SIGNOFF PASS mcs_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN mcs_surface (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Sign-off's lock check is not applicable in the clone, which has no locked
limits beside it.

Top stages
----------

``make signoff`` started at 02:25:42.

=========================  ===========  ==========================================
Stage                      Ended        Wall time
=========================  ===========  ==========================================
synthesis                  02:25        11 s
floorplan                  02:28        about 2 min
placement                  02:38        about 10 min
clock tree                 02:40        1.5 min
global route               03:18        38 min, 148 overflows left (M5 106, M7 31)
detailed route             04:26        68 min, 0 violations after 13 iterations
route ECO, moves pass      04:55        26 min of routing
route ECO, repair pass     05:26        28 min of routing
route ECO, closing pass    05:53        24 min of routing
finish and VT swap ECO     05:58        5 min
=========================  ===========  ==========================================

The detailed route and the first two ECO passes shared the machine with the
fifth route ECO run (run ``top_eco_5``), which ran at a low priority.

Placement and global route
--------------------------

With the slew limit on the partitions' pins, the placement repair fixed 161
and 18 nets with 329 and 109 buffers, and the repair after global routing
469 nets with 898 buffers (685 in 377 nets in run ``top_route_6``). Global
routing then ended with 148 overflows, where run ``top_route_6`` had none,
and detailed routing cleared them.

Clock moves on a rebuilt tree
-----------------------------

Every move resolved by name, with the counts that the list expects::

    Clock moves: 20 late leaf buffers of u_result_collector.*/CLK (270 registers) on 8 nets, donor clkbuf_leaf_11_clk/A at 2.9 um from the point
    Clock moves: 1 pins move up to 1 nets
    Clock moves: 8 leaf buffers behind u_variate_distributor.u_word_gate.u_cell/GCLK, 64 registers
    Clock moves: 3 pins move up to 2 nets
    Clock moves: no buffer matching branchbal_* drives u_register_file.u_access_gate.u_cell/CLK, so it stays

The moves are not conditional on the arrivals that they find, and this tree
is not run ``top_route_6``'s. On the pins' own timing, before routing, the
collector's registers went from 523.2 ps to 366.8 ps against a target of
459.0 ps, and the variate word registers from 479.3 ps to 381 to 391 ps,
since on this tree the word gate's move alone brought them to the target
and the leaves move then took them further. The access gate has no balance
buffer on this tree, and the move left it, as review case CT6-2 expects.
After routing, the valid and ready registers' clock pins, moved onto the
net above their leaf, saw 214 ps of clock slew at the slow corner. The
moves pass ended at -124.2 ps of setup at 138 endpoints, from
``lane_start`` to ``u_lane1/cfg_start``, through a net across the surface
whose far pin saw 551.9 ps of slew, and -58.4 ps of fast hold.

Repair and closing
------------------

The H-tree's taps came out of routing within 7.7 ps of each other, and the
trim added no buffer. The repair pass resized 465 cells and inserted 21 hold
buffers::

    Route ECO: after, func mode, slow corner, setup WNS -79.4 ps TNS -488.8 ps (11 endpoints), hold WNS 33.6 ps ...
    Route ECO: after, slow corner, 35 pins over the slew limit (worst 785.9 ps against 320.0 ps)
    Route ECO: after, slow corner, worst clock pin slew 214.2 ps at u_variate_distributor.valid_sampled$_SDFF_PN0_/CLK
    Route ECO: after, func mode, fast corner, ... hold WNS 4.8 ps TNS 0.0 ps (0 endpoints)

The closing pass took 3 hold buffers off 5 failing paths and sized 15
drivers::

    Route ECO: after, func mode, slow corner, setup WNS -80.7 ps TNS -451.4 ps (10 endpoints), hold WNS 33.6 ps ...
    Route ECO: after, slow corner, 8 pins over the slew limit (worst 781.4 ps against 320.0 ps)
    Route ECO: after, slow corner, worst clock pin slew 213.7 ps at u_variate_distributor.valid_sampled$_SDFF_PN0_/CLK
    Route ECO: after, func mode, fast corner, ... hold WNS 5.3 ps TNS 0.0 ps (0 endpoints)

The worst endpoints were ``sram_address[0]`` (-80.7 ps) and
``sram_address[1]`` (-68.5 ps), behind the access registers, whose gate had
no balance buffer to pass on this tree, and ``read_data[17]`` (-64.5 ps).
The worst slew pin was the port ``scan_out[20]``. The VT swap ECO swapped 40
cells and stopped at -42.0 ps on the final report's timing::

    VT swap ECO: 40 cells swapped, setup WNS -41.96 ps
    VT swap ECO: setup stays below the target

The top's build took 3 hours 33 minutes from the start of the command.

Sign-off
--------

The top's sign-off, run by ``make signoff`` in the clone (its ``signoff/pending``
is that of ``72189d1``, whose rows were written for run ``top_eco_4``)::

    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 8 pins over; worst scan_out[20] 0.7814 ns (at most 0.32), wire8293/A 0.5447 ns (at most 0.32)
            fail slew/func/FF: 18 pins over; worst scan_out[20] 0.6946 ns (at most 0.32), wire8293/A 0.5469 ns (at most 0.32)
    OPEN  slack        35 of 36 items passed
            fail setup/func/SS: -0.025895 ns (at least 0), u_step_server.u_step_table.u_macro/rd_out[17] to u_register_file.read_data[17]$_SDFFCE_PP0P_/D; 5 of 10532 endpoints miss
    FAIL  clocks       12 of 16 items passed
            fail slew/func/TT: 213.67 ps (at most 60), u_variate_distributor.valid_sampled$_SDFF_PN0_/CLK; 65 of 4118 pins over
            fail port_skew/func/TT/clk: 0.055834 ns (at most 0.053334), u_variate_distributor.valid_sampled$_SDFF_PN0_/CLK at 0.4063, mean 0.3505; 2 of 166 port registers over
            fail port_skew/func/FF/clk: 0.069228 ns (at most 0.053334), u_variate_distributor.valid_sampled$_SDFF_PN0_/CLK at 0.3642, mean 0.295; 3 of 166 port registers over
    FAIL  record       13 of 17 items passed
    SIGNOFF FAIL lobelia_mcs (not signed off): 23 passed; failed: clocks, record; open: ir, slack, electrical, levels; not applicable: lock, frozen, antenna, rebuilt, faults

DRC, LVS and routing pass, hold passes at +1.2 ps at the fast corner, and
the IR rows are the same ``tool:`` rows. The record check fails since the
figures are this top's: cell area 3,121.1 um2 (3,046.6 um2 in run
``top_eco_5``), 490,348 um of wire, 20 exceptions.

No partition pin is among the 8 slew pins at the slow corner, against 51 of
60 on run ``top_eco_5``, which was built without the limit. The worst pins
are the port ``scan_out[20]``, at the end of a long net from the top's last
scan flop that the repairs did not buffer, and ``wire8293/A``, on the
``lane_start`` net across the surface.

=========================================  ===============  ===============
Figure                                     ``top_eco_5``    this run
=========================================  ===============  ===============
setup, SS                                  +3.2 ps          -25.9 ps (5)
hold, FF                                   +2.8 ps          +1.2 ps
data slew, SS / FF, pins                   60 / 54          8 / 18
clock slew, TT                             49.7 ps          213.7 ps
port skew, ``clk``, FF                     50.7 ps          69.2 ps
cell area                                  3,046.6 um2      3,121.1 um2
=========================================  ===============  ===============

The steps after the levels passed the scan shift of all three levels (22
chains at the top, 28,495 of 28,495 scan flops) and ``make ir-spread``
(1.51% VDD, 1.47% VSS at the surface, 1.32% for the top's cells), and gave
the top's figures: utilization 77.8% with the macros, SLVT 8.0% of cells,
hold buffers 7.27% of cell area. The flat step stopped at its first failing
run, so the clock figures did not run, and the command ended with exit
status 2. The Makefile now runs that step with ``-k``. The remaining flat
runs and the clock figures were then run by hand in the clone with ``make
-k -j3 flat-timing-func-fast flat-timing-shift-slow flat-timing-shift-fast
clock-figures FLAT_THREADS=3``:

=========================================  ===============  ===============  =========
Figure                                     ``top_eco_5``    this run         Limit
=========================================  ===============  ===============  =========
flat setup, func, slow                     -28.1 ps         -49.1 ps (10)    0
flat hold, func, slow / fast               +28.3 / +6.1     +33.5 / -24.1    0
flat pins over the slew limit, slow / fast 85 / 60          33 / 25          0
tap arrival spread, slow / fast            7.4 / 32.8 ps    7.8 / 13.0 ps    25 ps
latest register arrival (insertion)        542.4 ps         551.0 ps         595 ps
flop-to-flop skew, slow / fast             165.1 / 143.5    183.9 / 154.0    100 ps
=========================================  ===============  ===============  =========

The flat hold miss is ``u_variate_distributor.valid_sampled`` at the fast
corner, the register whose clock pin the up move put on the slow net. On
this tree the lanes' registers arrive 367 to 402 ps and the surface's 410 to
490 ps at the slow corner, so the partitions' own insertion gap stays, and
the fast corner's taps come out within 13.0 ps without a trim.

What this run shows
-------------------

- The committed flow rebuilds the top from a clean checkout without a
  stop, and the clock moves by name resolve on a rebuilt tree (review case
  CT5-1).
- The moves were tuned on run ``top_route_6``'s tree and make no
  measurement of their own before they act, so on another tree they move
  registers that are not late and put clock pins on slow nets. They should
  act only on registers that arrive late by a margin, as the late move
  does, and check the routed clock slew (review cases CT5-3 and CT6-1).
- The slew limit on the partitions' pins took the lane input pins out of
  the slew count before routing, but the extra buffers came with 148 global
  routing overflows, and the nets across the surface still route slowly.
- The top of run ``top_eco_5`` stays the top of this pass.
