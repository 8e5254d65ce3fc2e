Lane partition placed after pipelining the deep products
========================================================

The lane was taken through synthesis, floorplan and placement once more after
the averaging, diffusion, correction and strike-weight products were split
into partial products and the dot product's sum took two stages (commit
``edb6c00``). The run is the flow step of ``make ci`` on a clean checkout of
that commit (``make -j1 NUM_CORES=6 early``, which runs ``lane-place``), with
the same floorplan, pins and settings as ``lane_place`` run 2.

.. image:: lane_place_3.png
   :width: 200

The picture was drawn at 1000 pixels and scaled to 400, because the GUI leaves
standard cells out of narrower pictures (the picture of run 2 shows none).

Results at the slow corner
--------------------------

Timing is with ideal clocks, 5% derates, 10% on the SRAM, 32 ps of setup
uncertainty and the partition budgets (666 ps outside, -40 ps earliest input).

===================================  ===================  ==================
Figure                               Run 2                Run 3
===================================  ===================  ==================
cells placed (without taps)          54,652               49,376
flops                                4,219                5,128
buffers                              not counted          3,663
cell area / SRAM area                6,951 / 361 um2      6,714 / 361 um2
utilization of the core              60.8%                58.8%
SLVT share                           17.1%                12.7%
setup WNS / TNS after repair         -76.0 ps / -28.8 ns  -3.5 ps / -0.02 ns
hold WNS (fast corner, ideal clock)  +0.1 ps              +1.7 ps
floorplan check                      0 failed             0 failed
===================================  ===================  ==================

The run meets the placement target of no worse than about -53 ps. The worst
path is now a strike-weight partial product, from
``u_blend.strike_value1[8]`` to ``u_blend.u_strike_dot.part1_high[23]``,
through 26 cells, most of them ``MAJx2`` carry cells::

    1010.3   data arrival time
    1006.7   data required time
      -3.5   slack (VIOLATED)

The extra pipeline registers added 909 flops and removed 5,276 cells of
repair buffering, so the placed lane is smaller than in run 2. The workload
run of the testbench sustains 98% of peak with the longer pipeline (99%
before).

``signoff run signoff/mcs_lane.toml --early`` on this database passed lock,
placement (taps), exceptions, constrained and sdc in both modes (SIGNOFF
PARTIAL).

Not checked: clock tree, routing, congestion, IR drop.
