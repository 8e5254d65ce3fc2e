Every level from RTL, with the register port mended
===================================================

This run built all three levels from RTL on an empty ``build/``, on a
machine with no earlier build. It used the flow of ``23b5a90``, which holds
the register port's mend (the host side clears its request flag whenever
the sampled ``host_req`` is low) and leaves the top's clock trim out
(``TOP_CLOCK_TRIM = 0``). ``make lane-views`` on 8 threads and ``make
surface-views`` on 7 threads ran side by side from 10:25, beside the
continuous integration run of ``fa925fc`` at low priority from 10:37 to
10:56. ``make top-final`` on 14 threads followed at 12:03, with the
partitions' targets given as built (``make -o lane-views -o surface-views``)
so that their VT swap ECO did not merge their GDS again while their
sign-offs read it. The lane's and the surface's sign-offs ran on 4 threads
each beside the top's build.

Partitions
----------

=========================  ===========  ===========
Stage                      Lane         Surface
=========================  ===========  ===========
synthesis                  3 min        1.5 min
floorplan                  1 min        1 min
placement                  5 min        5 min
clock tree                 3 min        2.5 min
global route               6 min        12 min
detailed route             41 min       64 min
finish and final report    2 min        2.5 min
VT swap ECO and views      8 min        9 min
=========================  ===========  ===========

The lane took 71 minutes to its views and the surface 97 minutes, both
slower than alone, since the two detailed routes and the first half of the
integration run shared the 15 cores.

The lane came out as in run ``clean_checkout_9``, stage for stage. Its
clock root delay added the same two stages (227.8 to 276.5 ps on
estimates), its VT swap ECO swapped the same 28 cells to +3.94 ps, and its
views give the same register arrivals (mean 259.3 ps, 232.2 to 283.1 ps at
the slow corner, 143.1 ps at the fast one). Its sign-off passed every
check, the record among them, on the committed figures of run
``clean_checkout_9``::

    SIGNOFF PASS mcs_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The surface ran on 7 threads where run ``clean_checkout_1`` had 8. Its VT
swap ECO swapped 8 cells and left +8.98 ps, and its sign-off figures are
those of run ``clean_checkout_1``'s surface (setup +9.0 ps, hold +15.5 ps,
5,580 um2); the two routes were not compared. Its clock figures are the
same as before (mean 240.9 ps, 201.4 to 284.3 ps at the slow corner). With
the locked outline goal now at 20,082 to 20,083 um2,
the surface signs off, and its figures lie within the record's 2% of run
``top_route_5``'s::

    SIGNOFF PASS mcs_surface: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

================================  =====================  ==========================
Item                              Surface,               Surface,
                                  run ``top_route_5``    run ``clean_checkout_10``
================================  =====================  ==========================
Setup, SS                         +5.9 ps                +9.0 ps
Hold, FF                          +15.3 ps               +15.5 ps
Clock slew, TT                    38.7 ps                38.8 ps
Port skew                         36.9 ps                37.1 ps
IR drop, VDD and VSS              0.96% and 0.68%        0.96% and 0.68%
Power                             72.85 mW               72.85 mW
Cell area                         5,579.7 um2            5,580.5 um2
Wire                              366,005 um             365,992 um
SLVT share, hold-buffer share     8.26%, 9.06%           8.26%, 9.07%
================================  =====================  ==========================

The lane's figures are run ``clean_checkout_9``'s to the last digit: setup
+4.1 ps, hold +16.4 ps, clock slew 44.3 ps, port skew 15.6 ps, IR drop
0.56% VDD and 0.61% VSS, 16.62 mW, SLVT share 16.0%, hold-buffer share
9.84%. ``make scan-shift-mcs_lane`` and ``make scan-shift-mcs_surface``
shifted every chain, 5,128 and 3,869 scan flops.

Top
---

=========================  ===========  ==========================================
Stage                      Ended        Wall time
=========================  ===========  ==========================================
synthesis                  10:27        20 s, before the partitions were built
floorplan                  12:03        1 min
placement                  12:11        8 min
clock tree                 12:12        1.5 min
global route               12:58        46 min, 298 overflows left (M5 228, M7 57, M6 13)
detailed route             13:48        50 min, 0 violations
route ECO, moves pass      14:34        46 min, two routing attempts of 19 and 24 min
route ECO, repair pass     15:09        35 min, one routing attempt of 32 min
route ECO, closing pass    15:45        36 min
route ECO, slew pass       15:46        failed, 11 pins over the slew limit
=========================  ===========  ==========================================

The clock tree stage left the trim out and printed its estimates::

    Clock trim: left out, top registers at 464.9 ps, surface registers at 490.9 ps, lanes at 533.9 ps on estimates

These are the estimates on which the trim of the first start of run
``clean_checkout_9`` had put three buffers ahead of the top's tree roots
and two ahead of the surface tap (457.4, 487.6 and 533.3 ps there).

The route ECO's check before the moves found setup -111.6 ps at 80
endpoints, fast hold -33.7 ps at 57 endpoints, and 24 and 17 pins over the
slew limit at the slow and fast corners. The worst clock pin slew was
202.2 ps at ``u_surface/clk``. The moves pass kept two of its six entries
and added one delay buffer, left setup at -111.2 ps and fast hold at
-34.6 ps, and its first routing attempt dropped the wires of one net at a
pin with no access point (``u_host_port.host_rdata[17]$_DFF_P_/SE``), so
the pass routed again.

The repair pass's tap trim read the taps on the extracted delays::

    Tap trim: htree_lane_west drives u_lane0/clk, u_lane2/clk at 204.7 ps, extracted
    Tap trim: htree_lane_east drives u_lane1/clk, u_lane3/clk at 193.1 ps, extracted
    Tap trim: htree_surface_tap drives u_surface/clk at 243.7 ps, extracted
    Tap trim: htree_lane_west, 1 buffers add 32.4 ps of 39.1 ps
    Tap trim: htree_lane_east, 2 buffers add 57.2 ps of 50.7 ps

In run ``clean_checkout_2`` the taps had come out of routing within 7.7 ps
of each other. Here the surface tap's net was routed 228.5 um long, 77.9 um
of it on M3 and 139.7 um on M6 and M7, for a tap buffer placed about 56 um from
the surface's clock pin, and it arrived 39 and 51 ps after the lane taps with
202.2 ps of slew. The tap trim delays the lane taps to it, so the lanes'
registers move about 45 ps later against the top's own registers, which
nothing moves (review case CT11-4).

The repair pass left setup at -44.8 ps at 9 endpoints, fast hold at
+6.7 ps and 24 pins over the slew limit at the slow corner (worst
702.0 ps). The closing pass took one hold buffer off the step server's
``sram_address[2]`` path and left setup at -30.2 ps at 3 endpoints, hold
at +22.8 ps (slow) and +6.8 ps (fast), and 11 pins over the slew limit at
each corner. Every one of the 11 lies on a clock net, which the slew
sizing leaves alone (review case CT9-5): ``wire6826/A`` at 531.6 ps and
the inputs of ten leaf buffers of ``clknet_3_3_0_clk_regs`` at 402.3 to
422.3 ps. The slew pass therefore had nothing to size or split, and the
route ECO stopped as the flow asks, before its stamp::

    Error: route_eco.tcl, 347 Route ECO: the slew pass left 11 pins over the slew limit and 0 over the capacitance limit at the slow corner, 11 pins over the slew limit and 0 over the capacitance limit at the fast corner, see the check logs after_slew

The worst setup path runs from the core reset synchronizer's second stage
to the ``res_valid`` output port (-30.2 ps). The committed flow does not
close this top; its clock branch behind ``clknet_3_3_0_clk_regs`` and the
surface tap are where the next pass starts. No finish, GDS or sign-off of
this top was made.

H-tree layers
-------------

``scripts/htree_layers.tcl`` on a copy of the detailed route, before the
route ECO (``make htree-layers`` reads the final database, which this run
did not reach)::

    net                           total_um      M1      M2      M3      M4      M5      M6      M7      M8      M9 off_M6_M7
    htree_east_clk                    68.3     0.0     0.0     0.2    61.2     7.0     0.0     0.0     0.0     0.0      68.3
    htree_lane_east_clk              122.8     0.0     0.0     0.0     0.0     0.0     1.8   121.0     0.0     0.0       0.1
    htree_lane_west_clk              123.9     0.0     0.0     0.0     0.0     0.0     2.9   121.0     0.0     0.0       0.0
    htree_root_clk                   331.3     0.0     0.3     1.0    11.2     3.1    95.2   220.5     0.0     0.0      15.6
    htree_surface_clk                  5.0     0.0     0.0     0.1     0.4     4.6     0.0     0.0     0.0     0.0       5.0
    htree_surface_tap_clk            228.5     0.0     1.0    77.9     1.4     8.6    50.5    89.2     0.0     0.0      88.9
    htree_west_clk                    69.9     0.0     0.0     0.2    61.7     8.1     0.0     0.0     0.0     0.0      69.9
    H-tree layers: 7 nets run 247.9 um off M6 and M7

The west and east branches, from the root's split to the lane column
buffers, ran on M4 in the channels beside the surface. The lane taps' nets
and the root's net kept to M6 and M7 but for their stubs.

Layout
------

.. image:: clean_checkout_10_route.png

The top after detailed routing, before the route ECO, drawn from its
database (``flow/scripts/layout_image.tcl``).
