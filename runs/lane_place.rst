Lane partition placed at 937.5 MHz
===================================

The lane was taken through floorplan and placement twice with
``make -f flow/flow.mk lane-place``. Each run placed the state SRAM by script,
swapped every flop for ``SDFHx1``, built the M1/M2/M3/M5 grid with supply pins
on M5, placed the gather pins on the east edge (south half) and the others on
the south edge, and ran timing-driven global placement, detailed placement
and the stock setup and hold repair after it. The RTL changed between the two
runs (``rtl/mcs_lane.v``), and the second run synthesized it afresh.

.. image:: lane_place_2.png
   :width: 200

Floorplan
---------

``u_state`` is mirrored (MY) so that its pin edge faces east, and sits flush
with the west and north core edges of the R0 view. ``clk`` is an M5 pin at the
center (55.404, 54.540). The macro keeps 2 um free on every side.

Results at the slow corner
--------------------------

Timing is with ideal clocks, 5% derates, 10% on the SRAM, 32 ps of setup
uncertainty and the partition budgets (666 ps outside, -40 ps earliest input).

===================================  ===================  ===================
Figure                               Run 1 (NUM_CORES=4)  Run 2 (NUM_CORES=6)
===================================  ===================  ===================
cells after synthesis                45,589               45,176
cells placed (without taps)          50,622               54,652
scan flops / plain flops             4,253 / 0            4,219 / 0
clock gates                          18                   17
cell area / SRAM area                6,649 / 361 um2      6,951 / 361 um2
utilization of the core              58.3%                60.8%
SLVT share                           18.5%                17.1%
setup WNS before repair              -77.4 ps             -118.8 ps
setup WNS / TNS after repair         -6.4 ps / -0.13 ns   -76.0 ps / -28.8 ns
violating endpoints after repair     not counted          1,588
hold WNS (fast corner, ideal clock)  +0.3 ps              +0.1 ps
slew, capacitance, fanout            no violations        no violations
floorplan check                      0 failed             0 failed
run time, floorplan to report        22 min               30 min
===================================  ===================  ===================

Run 1 met the placement target (no worse than -53 ps). Its worst paths ended
in the blend's dot products (``u_blend.gen_unit[0].u_dot.product1``, -6.4 ps).

Run 2 misses it by 23 ps. Hold repair on the inputs, against the -40 ps
earliest arrival, cost 0.7% of area in both runs. The worst paths of run 2:

==================================================  ================================  =======
Startpoint                                          Endpoint                          Slack
==================================================  ================================  =======
``u_context.gen_copy[2].value[96]``                 ``u_update.average_low[14]``      -76.0 ps
``u_update.sigma_root_dt[3]``                       ``u_update.diffusion_low[37]``    -75.3 ps
``u_context.gen_copy[2].value[96]``                 ``u_update.average_high[30]``     -73.7 ps
``u_blend.u_strike_dot.product0[0]``                ``u_blend.u_strike_dot.result[5]`` -73.2 ps
==================================================  ================================  =======

The first is the averaging weight from the path context copy, buffered four
times for its fanout into the partial products, then the 16 x 16 product
``average_weight * spot_new[15:0]`` in ``mcs_lane_update``: 37 cells between
the two registers, 9 of them XOR and XNOR. The second is the 21 x 17 product
``sigma_root_dt * variate_low`` in one cycle. The third is the signed upper half
of the averaging product, and the fourth the final sum of the strike blend's
products in ``mcs_lane_dot``. Each of these needs another register stage, or a
product split in two as the diffusion already is, before the lane can close.

``signoff run signoff/mcs_lane.toml --early build/mcs_lane/placed.odb`` on the
database of run 2 passed lock, placement (taps), exceptions, constrained and
sdc in both modes (SIGNOFF PARTIAL).

Not checked: clock tree, routing, congestion, IR drop.
