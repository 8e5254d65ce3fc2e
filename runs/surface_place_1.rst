Surface partition placed at 937.5 MHz
======================================

The surface was taken through floorplan and placement with
``make -f flow/flow.mk surface-place NUM_CORES=4`` (15 minutes, beside the lane
run on the other four cores). The run placed the eight banks by script, swapped
3,869 flops for ``SDFHx1``, built the M1/M2/M3/M5 grid with supply pins on M5,
placed the pins by side, and ran timing-driven global placement, detailed
placement and the stock setup and hold repair after it.

.. image:: surface_place_1.png
   :width: 200

Floorplan
---------

Banks 0 to 3 stand along the north edge and banks 4 to 7 along the south edge.
Banks 0 and 1, and 2 and 3, face their pin edges across a 13.8 um channel, and
the pairs stand back to back at the center line. The lane pins are on the west
and east edges, each lane's in the half that faces it, and the configuration,
reset and scan pins in the two channel mouths of the south edge. ``clk`` is an
M5 pin at the center (47.196, 106.380).

Results at the slow corner
--------------------------

Timing is with ideal clocks, 5% derates, 10% on the SRAMs, 32 ps of setup
uncertainty and the partition budgets (666 ps outside, -40 ps earliest input).

===================================  =========
Figure                               Value
===================================  =========
cells (without taps)                 38,011
scan flops / plain flops             3,869 / 0
clock gates                          71
taps and end caps                    2,917
cell area / SRAM area                4,966 / 5,618 um2
utilization of the core              52.8%
SLVT share                           7.3%
setup WNS / TNS                      +5.6 ps / 0
worst flop-to-flop setup slack       +6.9 ps
hold WNS (fast corner, ideal clock)  -2.0 ps
slew, capacitance, fanout            no violations
floorplan check                      0 of 63 checks failed
===================================  =========

Before repair the worst setup slack was -13.0 ps (25 endpoints), on the
``scan_en`` input to the crossbar's clock gates. The worst flop-to-flop path
runs from ``gen_lane[1].u_search.lower`` to ``gen_lane[1].u_fraction.distance``,
an OA/AO decode followed by a 13-stage ripple of ``MAJx2`` cells (998 ps of
1,005 ps). The remaining hold misses (2 ps) are on ``SE`` pins fed from
``scan_en`` at its -40 ps earliest arrival. They are left to hold repair after
the clock tree.

An early sign-off run on ``build/mcs_surface/placed.odb`` passed lock, placement
(taps), exceptions, constrained and sdc in both modes (SIGNOFF PARTIAL), once
the block's configuration gave ``[[timing.port]]`` entries for its budgets
(input -0.04 to 0.666 ns and output 0 to 0.666 ns in ``func``, 0 to 3 ns in
``shift``, ``BUFx4_ASAP7_75t_R`` and 5 fF). Without them the sdc check fails,
because the locked limits give no port budget for a partition.

Not checked: clock tree, routing, congestion, IR drop.
