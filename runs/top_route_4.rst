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
