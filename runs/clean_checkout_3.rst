Top from a clean checkout, third run
====================================

This run repaired the top of run ``clean_checkout_2`` again, by ``make
signoff`` in that run's clone, pulled to ``7e6ad20`` with the closing pass's
files of ``adcf1e6`` (port sizing) and ``3787766`` (repeaters), which were
pulled while the moves and repair passes ran. It is the first top whose
clock moves were judged on predicted arrivals (run
``clock_moves_prediction_1``). With the views now copied over only where
their content changed, and the clock gate Liberty views kept when unchanged,
make found every stage of all three levels up to date and ran only the top's
route ECO again, from the saved detailed route, with the finish and the VT
swap ECO after it. It is not the release run.

Route ECO
---------

``make signoff`` started at 07:36 and the route ECO took its three passes,
on 14 threads::

    Route ECO: lobelia_mcs inputs changed, repairing again from 5_2_route_pre_eco.odb

The moves pass kept the collector's chain alone and routed 6 nets in
26 minutes::

    Clock moves: entry 1 kept, 270 registers predicted from 523.2 ps to 551.0 ps against a mean of 449.0 ps then 451.8 ps, clock slew from 321.1 ps to 57.3 ps at clkbuf_leaf_61_clk_regs/A, 3 buffers added
    Clock moves: entry 2 undone, 64 registers predicted from 479.3 ps to 466.2 ps against a mean of 451.8 ps then 452.8 ps, clock slew from 24.3 ps to 118.0 ps at u_variate_distributor.u_word_gate.u_cell/CLK
    Clock moves: entry 3 undone, 64 registers predicted from 479.3 ps to 479.4 ps against a mean of 451.8 ps then 451.8 ps, clock slew from 19.0 ps to 110.2 ps at u_variate_distributor.word_sampled\[15\]$_DFF_P_/CLK
    Clock moves: entry 4 undone, 3 registers predicted from 489.8 ps to 465.8 ps against a mean of 451.8 ps then 452.1 ps, clock slew from 25.5 ps to 156.6 ps at u_variate_distributor.valid_sampled$_SDFF_PN0_/CLK
    Clock moves: entry 5 stays, its 49 registers predicted at 411.4 ps, -40.4 ps after the mean of 451.8 ps (late_by 30.0)

The H-tree's taps came within 7.7 ps of each other and the trim added no
buffer. The repair pass resized 298 cells, added 6 hold buffers and routed
782 nets in 21 minutes. The closing pass took one hold buffer each off three
paths, sized 18 drivers over the slew limit, among them the output buffers
of ``host_rdata[16]`` and ``host_rdata[28]``, and put four repeaters on their
routes::

    Route ECO: repeater_0_scan_chain_out_20 legalized at 259.8 112.6 um, 0.8 um from its route
    Route ECO: repeater_1_net10359 legalized at 253.4 181.7 um, 1.8 um from its route
    Route ECO: repeater_2__04616_ legalized at 253.6 8.9 um, 0.0 um from its route
    Route ECO: repeater_3_scan_out_2_ legalized at 151.6 57.8 um, 5.9 um from its route

It routed 53 nets in 20 minutes. The route ECO's own checks, one corner a
session as sign-off times, gave after each pass:

=============  ================================  ============  ===============
Pass           Setup, slow                       Hold, fast    Slew pins, SS
=============  ================================  ============  ===============
before         -123.8 ps at 128 endpoints        -32.7 ps      49
moves          -124.1 ps at 131 endpoints        -33.7 ps      35
repair         -76.3 ps at 10 endpoints          +6.1 ps       35
closing        -72.4 ps at 8 endpoints           +7.5 ps       3
=============  ================================  ============  ===============

After the closing pass the slew pins over 320 ps at the slow corner were
the clock net ``wire6852/A`` (333.3 ps), ``host_rdata[16]`` (324.7 ps) and
``scan_out[8]`` (322.5 ps), against 8 in run ``clean_checkout_2`` with
``scan_out[20]`` at 781.4 ps. The VT swap ECO swapped 40 cells and stopped
at -40.9 ps::

    VT swap ECO: 40 cells swapped, setup WNS -40.91 ps
    VT swap ECO: setup stays below the target

The setup misses are ``u_register_file.read_data[17]`` (-72.4 ps before the
swap), from the step table SRAM in the east band through four long wire
buffers at 41, 165, 117 and 7 um in the surface's east channel and the
south channel, about 600 um of wire for 260 um between its ends, and the
step server's ``sram_address[1]`` and ``[3]`` (-61.5 and -54.0 ps). Those
chains are what the moves pass's straightening of ``00e1353`` takes on (run
``clean_checkout_4``).

Sign-off
--------

The top's sign-off ran in the clone, at a low priority beside run
``clean_checkout_4``, with the ``signoff/pending`` of ``72189d1``, whose rows
were written for run ``top_eco_4``. The partitions kept their verdicts::

    SIGNOFF OPEN mcs_surface (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mcs_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL lobelia_mcs (not signed off): 23 passed; failed: slack, clocks, record; open: ir, electrical, levels; not applicable: lock, frozen, antenna, rebuilt, faults

The misses at the top::

    fail setup/func/SS: -0.034495 ns (at least 0), u_step_server.u_step_table.u_macro/rd_out[17] to u_register_file.read_data[17]$_SDFFCE_PP0P_/D; 3 of 10532 endpoints miss, by 0.05026 ns in all
    fail slew/func/TT: 62.092 ps (at most 60), u_result_collector.gen_queue[1].read_slot[2]$_SDFFE_PN0P_/CLK; 1 of 4118 pins over
    fail port_skew/func/FF/clk: 0.057934 ns (at most 0.053334), u_variate_distributor.valid_sampled$_SDFF_PN0_/CLK at 0.3533, mean 0.2953; 3 of 166 port registers over
    fail slew/func/SS: 3 pins over; worst wire6852/A 0.3333 ns (at most 0.32), host_rdata[16] 0.3247 ns (at most 0.32)
    fail slew/func/TT: 1 pins over; worst wire6852/A 0.3266 ns (at most 0.32)
    fail slew/func/FF: 14 pins over; worst _18137_/A 0.3283 ns (at most 0.32), _18992_/A 0.3279 ns (at most 0.32)

and the IR rows, whose ``tool:`` reason still holds (13.18% VDD and 14.38%
VSS at the surface's one node, the same figures again with sign-off 1.6d).
The record check failed on the new cell area (3,114.1 um2 against 3,046.6)
and setup, since ``runs/signoff.csv`` holds run ``top_eco_5``. DRC, LVS,
routing, gate-level simulation, power and every function check passed.
Hold passed at +2.4 ps.

=====================  ====================  ====================  ====================
Figure                 ``clean_checkout_2``  ``clean_checkout_3``  ``top_eco_5``
=====================  ====================  ====================  ====================
Setup, SS              -25.9 ps              -34.5 ps              +3.2 ps
Hold, FF               +1.2 ps               +2.4 ps               +2.8 ps
Clock slew, TT         213.7 ps              62.1 ps               49.7 ps
Port skew, FF          69.2 ps               57.9 ps               50.7 ps
Data slew pins, SS     8, up to 781 ps       3, up to 333 ps       60, up to 1,231 ps
Cell area              3,121.1 um2           3,114.1 um2           3,046.6 um2
=====================  ====================  ====================  ====================

The clock moves no longer misfire, and the slew class shrank to three pins
at most 13.3 ps over the limit. The top from a clean checkout still fails
where its tree leaves the variate valid register late at the fast corner,
where one collector register's leaf sees 62.1 ps of slew at the typical
corner, and on the read data path across the die.

Flat timing and clock figures
-----------------------------

``make -k flat-timing clock-figures`` on this top, with the partitions of
run ``clean_checkout_1``:

=============================  ==============================  ==============================
Figure                         ``clean_checkout_3``            ``top_eco_5``
=============================  ==============================  ==============================
Func setup, slow               -46.1 ps at 7 endpoints         -28.1 ps
                               (``scan_out[11]``, ``[13]``,
                               ``read_data[17]``)
Func hold, fast                -21.8 ps (``valid_sampled``)    +6.1 ps
Shift hold, slow / fast        +33.0 ps / -21.8 ps             +28.3 ps / +6.1 ps
Slew pins, slow / fast         28 / 22, up to 690.8 ps         85 / 60, up to 1,231 ps
Tap spread, slow / fast        7.7 ps / 13.0 ps                7.4 ps / 32.8 ps
Insertion, slow                517.2 ps                        542.4 ps
Skew across levels, slow/fast  149.9 ps / 122.3 ps             165.1 ps / 143.5 ps
=============================  ==============================  ==============================

The flat fast hold miss is the variate valid register's input path from
``var_valid``, whose clock arrives late at the fast corner, the cause of its
port skew miss too. The flat check's partition budgets fail at the lanes'
start spot inputs in the functional mode (latest 811.9 ps against 666 ps,
on the two-cycle paths) and in the shift mode as in run ``top_eco_4``.

The project's other checks of this top passed: the scan shift simulation
brought the patterns back through all 22 chains at the top's ports, and
``make ir-spread`` gave 1.51% at the surface's worst node on VDD (every group
within 2.0% on both rails). The level figures: utilization with macros
77.8%, SLVT share 7.6% of cells, hold buffers 7.01% of cell area (3,191
buffers), 19,625 cells.
