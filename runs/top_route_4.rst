Fourth pass, all three levels rebuilt
=====================================

This pass rebuilt every level with the flow changes below and ran ``signoff
run`` on each. The RTL is unchanged. The lane was built from its floorplan
with the flow of commit ``6698114`` (``make lane-views``, 8 threads), the
surface from its placement with that of ``c94fe2f`` (7 threads), and the top
from its floorplan with that of ``35e2d3a`` (``make top-orfs-finish``, 10
threads), on the partitions' final views. The commits between them changed
the flow only in ways that leave the partitions' layouts as built (the SRAM
rule's buffer test, and the top's moved clock buffers and global-route
settings, which the partitions do not set). The VT swap ECO of ``af40455`` ran
on the routed surface as a stage of its own, and the surface's views were
written again after it.

Changes
-------

================================================  ==========================================
Change                                            Miss it answers (run ``top_route_3``)
================================================  ==========================================
scan enable buffered with the scan ports          SE slew on every level (3,941 to 5,147
released (``scan_enable_repair.tcl``)             pins up to 98 to 199 ns)
lane's east edge strap, pads and pin shapes       lane grid cut off at the east edge
removed (``partition_edge_vias.tcl``)
far SRAMs get a leaf buffer of their own,         surface banks 50 ps after the latest flop,
halfway to the pin                                clock slew 110.6 ps at 16 pins
surface setup repaired to 20 ps                   surface setup -28.7 ps
VT swap ECO on the routed surface                 surface setup -0.33 ps after routing
top's far clock buffers moved onto their loads    top clock slew 286.6 ps (``top_clock_1``)
top on the partitions' final views                ``lef/mcs_lane`` differs; LVS short in
                                                  ``u_lane3`` from the older LEF's M2 edge
top's detailed route to 20 iterations             4 violations left at the 12th
================================================  ==========================================

The LVS short of ``top_route_3`` (``net6613`` to ``net8751``) came from the
clock-tree-stage LEF. Its M2 obstruction stopped at 108.833 um of the lane's
109.080 um height, the final LEF's at 108.941 um, and ``net6613`` ran on M2 at
108.915 um in the lane's coordinates, inside the lane's rail.

Lane
----

Detailed routing ended clean in 58 minutes; the whole build took 78 minutes.
The scan enable repair found 5,147 slew violations after resizing and left
none. Sign-off passes (``SIGNOFF PASS mcs_lane``, 28 checks), and its figures
are recorded in ``runs/signoff.csv``.

===========================  ==================  ==================
Sign-off figure              ``top_route_3``     This pass
===========================  ==================  ==================
setup, func, SS              +2.4 ps             +1.1 ps
hold, func, FF               +15.5 ps            +16.9 ps
data slew, SS                5,147 pins          passes
clock slew, TT               passes              40.2 ps worst
port skew, SS                passes              17.7 ps
grid                         cut off             passes
IR, VDD / VSS                not judged          0.56% / 0.61% at the
                                                 state SRAM
power, TT workload           16.65 mW            16.66 mW
verdict                      FAIL                PASS
===========================  ==================  ==================

The IR check first failed on two feed points of the removed edge strap. The
feed points are generated from the top's floorplan
(``scripts/power_sources.py``), and the new floorplan gave the lane's file
without them.

The project's own checks on the lane (``make scan-shift-mcs_lane
figures-mcs_lane``):

=============================  ==========================================
Check                          Result
=============================  ==========================================
scan shift                     4 chains of 1,282 flops pass, 5,128 of 5,128
                               flops on the chains
utilization with macros        64.8%
SLVT share of cells            16.1% (at most 32%)
hold-buffer share of area      9.58% (under 10%), 9,611 buffers after the
                               tree
register insertion, slow       176.3 to 212.5 ps, mean 189.5 ps
register insertion, fast       96.1 to 122.2 ps, mean 107.3 ps
=============================  ==========================================

.. image:: lane_route_4.png

Surface
-------

Detailed routing converged in seven iterations in 101 minutes at 19.9 GB;
the whole build took 117 minutes::

    Number of violations = 16158, 2941, 2377, 78, 11, 11, 0

The scan enable repair found 3,941 slew violations after resizing and left
none. The far banks now hang on leaf buffers of their own::

    Clock tree: u_bank0.u_macro clocked by clkbuf_sram_u_bank0_u_macro from clknet_3_5_0_clk_regs, the nearest leaf being 82.718 um away

The first sign-off run left one setup endpoint short::

    fail setup/func/SS: -0.00033 ns (at least 0), u_config.access_valid$_SDFF_PP0_/QN to u_config.knot_data[17]$_DFF_P_/D; 1 of 8401 endpoints miss

The VT swap ECO (``flow/scripts/vt_swap_eco.tcl``, run as its own stage on
the routed database, then ``do-6_report do-gds`` and the three views) swapped
four cells of that path to their SLVT twins, which keep footprint and pins, so
the routing stood::

    VT swap ECO: round 1, _55877_ to AND2x2_ASAP7_75t_SL (70.3 ps)
    VT swap ECO: round 1, _64792_ to AO21x2_ASAP7_75t_SL (68.2 ps)
    VT swap ECO: round 1, _55879_ to OA211x2_ASAP7_75t_SL (60.7 ps)
    VT swap ECO: round 1, _55881_ to AND3x1_ASAP7_75t_SL (60.3 ps)
    VT swap ECO: 4 cells swapped, setup WNS 11.50 ps

The views written after the ECO have the same LEF as before it, byte for
byte, so the top's placement on the earlier views stands.

===========================  ==================  ==================
Sign-off figure              ``top_route_3``     This pass, after ECO
===========================  ==================  ==================
setup, func, SS              -28.7 ps (11)       +11.5 ps
hold, func, FF               +6.3 ps             +14.5 ps
data slew, SS                3,941 pins          passes
clock slew, TT               110.6 ps, 16 pins   102.1 ps, 16 pins
IR, DRC, LVS, routing        pass                pass
power, TT workload           72.8 mW             72.8 mW
===========================  ==================  ==================

The clock slew miss is at the configuration write registers
(``u_config.write_data[62]`` worst). The tree builder left the last buffers
of that gate's tree 35 to 65 um from their registers, the cause found at the
top in ``top_clock_1``; the partitions do not move such buffers yet. The
locked goal on the outline stays pending as a misstated limit.

=============================  ==========================================
Check                          Result
=============================  ==========================================
scan shift                     4 chains of 967 or 968 flops pass, 3,869 of
                               3,869 flops on the chains
utilization with macros        56.2%
SLVT share of cells            8.3%
hold-buffer share of area      8.56%
register insertion, slow       201.6 to 281.3 ps, mean 234.4 ps (205.6 to
                               310.1 ps in ``top_route_3``)
register insertion, fast       112.1 to 174.2 ps, mean 130.4 ps
=============================  ==========================================

.. image:: surface_route_4.png

Top
---

The top was placed and its tree built on the partitions' final views of this
pass. The clock tree stage moved eleven of the builder's buffers onto their
registers, 21 to 142 um::

    Clock tree: clkbuf_3_7__f_u_register_file.surface_clk moved 141.826 um onto its 12 loads
    Clock trim: top registers at 504.0 ps, lanes at 507.8 ps, 1 buffers ahead of htree_root
    Clock trim: surface is 15.1 ps off the lanes and is left so

Its first global route ended with 225 overflows, 156 of them vertical on M5,
and the incremental routes after repair ended congested as well, which the
flow now allows. The stock antenna repair then left no routes behind it, and
the stage stopped::

    [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

The global route was started again from the clock tree stage with that
repair skipped (``SKIP_ANTENNA_REPAIR = 1``; the kit has no antenna rules and
no diode cell). It ran the repairs again, 885 buffers for slew and setup
repair from -74.4 ps, and stopped the same way after the last incremental
route, which followed power recovery and ended congested. An incremental
route that ends congested leaves no routes for the estimate that closes the
stage, so the antenna repair was not the cause. The top needs a first route
without overflow, which this pass did not reach. The top has no routed
layout, sign-off, flat timing or clock figures in this pass, and the third
pass's top figures stand in the README.
