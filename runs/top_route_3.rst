Third pass, all three levels rebuilt
====================================

This pass rebuilt every level from the RTL with the flow changes below and
ran ``signoff run`` on each level that finished. The RTL is unchanged. The
surface was built with the flow of commit ``040bd69`` (``make surface-views``,
8 threads after a first detailed route was killed for memory), the lane with
that of ``53db913`` plus the edge via fix of ``8bfbfa5`` (6 and 5 threads), and
the top with that of ``727e35f`` (10 threads). The scan enable repair of
``95d1da2`` and the whole edge strap removal of ``991bfe8`` came after the
layouts and are in none of them.

Changes
-------

================================================  ==========================================
Change                                            Miss it answers (run ``top_route_2``)
================================================  ==========================================
one functional SDC for the flow and sign-off,     scan inputs' functional budget met by no
``scan_en`` (and the top's scan inputs) held at   layout, -51.0 ps into ``u_lane1``
0; shift hold repaired from the shift SDC
scan ports buffered by script                     ``scan_in[21]`` unbuffered
20% slew and capacitance margin, 20 ps hold       241 top and 8 surface slew pins, surface
margin in the partitions                          hold -1.5 ps
Booth-encoded multipliers in the lane             lane setup -27.7 ps (``lane_booth_1``)
M5 straps every 2.7 um in the lane                lane IR 1.10% at the state SRAM
80 nm cut pitch in the top's M5 to M8 stacks      4,100 V6 spacing markers
4 um M9 straps every 12.5 um, bumps on shared     top IR (``top_ir_1``)
rows
host_clk leaves wider than 30 um split            clock slew 266.8 ps at the host port
================================================  ==========================================

Surface
-------

Detailed routing converged in eight iterations::

    Number of violations = 16256, 2959, 2463, 169, 19, 1, 1, 0

The first attempt was killed by the kernel's out-of-memory handler at 16.8 GB
while the lane, the top's global route and two trial runs shared the machine.

===========================  ==================  ==================
Sign-off figure              ``top_route_2``     This pass
===========================  ==================  ==================
setup, func, SS              -6.5 ps (26)        -28.7 ps (11)
hold, func, FF               -1.5 ps (1)         +6.3 ps
data slew, SS                8 pins, 334.1 ps    3,941 pins, 98.7 ns
clock slew, TT               passes              110.6 ps at 16 pins
IR, DRC, LVS, routing        pass                pass
hold-buffer share            4.66%               8.70%
verdict                      OPEN                FAIL
===========================  ==================  ==================

The hold margin closed hold, at the cost of 6,418 hold buffers after the
tree. The new slew miss is on every SE pin::

    fail slew/func/SS: 3941 pins over; worst gen_lane[1].u_fraction.reciprocal[11]$_DFF_P_/SE 98.7 ns (at most 0.32)

With ``scan_en`` held at 0 in the flow's SDC, ``repair_design`` left its net
alone, so the port buffer drove all 3,941 SE pins. Released from case
analysis on this layout's global route, the repair put 88 buffers on 4 nets
and left no slew violation. The flow now does that after placement repair
and after global routing (``flow/scripts/scan_enable_repair.tcl``), which the
next rebuild takes up. The setup and clock slew misses were not diagnosed;
the setup path runs under the configuration block's gated knot clock, and
four of the eight banks now hang on clock leaves 70 to 83 um away (3 to 6
um for the other four).

Sign-off also fails the locked goal on the outline: 94.392 x 212.760 um is
20,082.84 um2, under the goal's minimum of 20,083. The limit misstates the
outline, which stays as frozen.

Scan shift passes all four chains (967 to 968 flops). Utilization with
macros is 56.0%, SLVT share 8.0%.

.. image:: surface_route_3.png
   :width: 30%

Lane
----

The lane took the Booth multipliers, M5 straps every 2.7 um and the edge fix.
Its first detailed route stalled at 99 violations, 33 shorts and 66 end-of-line
keep-outs on M4 between the east edge pins and the via stack pads under the
last strap pair, 0.26 um inside the edge::

    srcs: net:ret_node[31] net:VDD
    bbox = (110.6900, 4.3200) - (110.7940, 4.3320) on Layer M4

The stacks within 0.4 um of the edge were taken out of the global-route
database (1,209 stacks), and detailed routing then converged::

    Number of violations = 20189, 3576, 2885, 213, 10, 7, 1, 0

The strap itself was left in place, cut off from the rails, so the flow's own
final report stopped on it (PSM-0069) and the GDS was streamed by hand
(``do-gds``). The flow now takes out the strap, its pads and its pin shapes as
well, and the lane's floorplan then checks clean; that form is in no layout
yet.

===========================  ==================  ==================
Sign-off figure              ``top_route_2``     This pass
===========================  ==================  ==================
setup, func, SS              -27.7 ps (7)        +2.4 ps
hold, func, FF               +8.4 ps             +15.5 ps
data slew, SS                passes              5,147 SE pins, 95.3 ns
grid                         passes              edge strap cut off
IR                           1.10%               not judged (grid)
DRC, LVS, routing            pass                pass
verdict                      OPEN                FAIL
===========================  ==================  ==================

The Booth multipliers closed setup. The slew miss has the surface's cause.
The register insertion from the lane's clock pin, read when its views were
written, is 174.7 to 225.2 ps (mean 200.9 ps) at the slow corner.

.. image:: lane_route_3.png
   :width: 40%

Top
---

The top was synthesized, placed and taken through the tree, global routing and
detailed routing on the partitions' clock-tree-stage views (``views_4_cts``),
since their routed views were not ready, and finished on their final views.
A later ``make`` of the finish stage saw the new views and started the whole
top again from synthesis; it was stopped in global routing, and the finish
steps ran on the saved detailed route (``do-finish``, ``do-gds``). The top's
databases of stages 1 to 4 in the build folder are therefore from that second
start, and its 5 and 6 stages from the first.

Global routing had no overflow after its extra iterations. Repair after it
inserted 787 buffers for slew and 1,054 hold buffers, and left setup -32.8
ps and hold -38.0 ps on global-route parasitics. Detailed routing stopped at
its 12th iteration with 4 violations, end-of-line rules on M4 at x = 376.7
um, y = 111.7 um, where the east column's channel meets the east band::

    Number of violations = 12293, 2438, 2460, 334, 158, 117, 104, 97, 28, 27, 18, 4

From the top's sign-off of this pass: setup -101.0 ps at 48 endpoints
(``u_register_file.access_address`` to ``settle``), ``res_valid`` -91.3 ps,
hold -44.8 ps at 214 endpoints at FF, and 4,215 SE pins over the slew limit
(up to 180.6 ns), the scan enable's cause. ``scan_in[21]`` now has its port
buffer.

Further sign-off figures of the top:

=====================================  ==========================================
Check                                  Result
=====================================  ==========================================
port buffers                           pass (``scan_in[21]`` buffered)
grid, equivalence, crossings, power    pass
clock slew, TT                         286.6 ps at 51 of 4,118 pins
port skew, clk, SS                     74.1 ps at 10 of 166 port registers
LVS                                    one short, ``net6613`` to ``net8751`` inside
                                       ``u_lane3``
routing                                4 end-of-line markers on M4 at (376.75,
                                       111.66) um
IR, sign-off                           13.1% VDD, 14.3% VSS at ``u_surface``
IR, ``make ir-spread``                 1.52% VDD, 1.50% VSS worst (surface's
                                       stacks and top cells)
=====================================  ==========================================

Sign-off's IR check puts a partition's current at the middle of each of its
M5 pins and reads the drop at one node per pin::

    Instance,Terminal,Layer,X location,Y location,Voltage
    u_surface,VDD,M1,203.9870,115.5480,0.608061

The project's check spreads each partition's sign-off power over the top's
via stacks on its pins (300 to 451 a partition and rail) with the same bumps:

=============  ===========  ===========
Group          VDD          VSS
=============  ===========  ===========
top cells      1.34%        1.50%
lanes          0.65-0.78%   0.71-0.85%
``u_surface``  1.52%        1.48%
=============  ===========  ===========

With the second pass's grid the same check gave 2.62% and 5.28%, so the new
M9 straps and bump rows meet the top's 2%. The sign-off row stays pending as
a ``tool:`` item with this check standing in. The check failed as it should
with no partition named (``IR_BLOCKS`` empty).

The top's DRC ran on 197 of its 984 windows. The 4,100 V6 spacing markers of
``top_route_2`` are gone with the stacks' 80 nm cut pitch; two M4 spacing
markers remain at (376.74, 111.66) um, where detailed routing stopped. The
top's verdict is FAIL, its levels check among the failures, since it started
before the lane's own run had finished.

IR with sign-off 1.6d
---------------------

Sign-off 1.6d draws a hardened block's current differently. Its IR check
alone (``signoff run signoff/lobelia_mcs.toml --only ir``) on this pass's top,
with the same grid and feed points, gives:

=======  ===========  =========================================
Rail     Drop         Worst node
=======  ===========  =========================================
VDD      1.70%        ``u_step_server.u_step_table.u_macro``
VSS      1.70%        the same SRAM, (399.656, 115.44) um
=======  ===========  =========================================

Both pass the top's 2%, and the check notes that nothing fails under the two
``tool:`` rows, which are therefore taken out of ``signoff/pending``. The
project's ``make ir-spread`` stays as a second view of the partitions' share.

Flat timing and clock figures
-----------------------------

``make flat-timing clock-figures`` on the three final netlists of this pass:

=====  ======  ==============  ==============
Mode   Corner  Setup WNS (ps)  Hold WNS (ps)
=====  ======  ==============  ==============
func   slow    -222.3          -65.5
func   fast    +67.1           -89.7
shift  slow    +6,241.8        -202.4
shift  fast    +6,494.7        -167.7
=====  ======  ==============  ==============

==========================================  ==========  ========
Clock figure, slow corner                   Measured    Limit
==========================================  ==========  ========
Tap arrival spread                          41.8        25
Insertion delay, latest register            622.4       595
Flop-to-flop skew across both levels        270.9       100
==========================================  ==========  ========

The registers on ``clk`` arrive from 351.5 to 622.4 ps (mean 416.3 ps) at the
slow corner and from 228.9 to 478.3 ps at the fast one. The top was trimmed on
the partitions' clock-tree-stage insertion, so the clock figures are worse
than the second pass's on every count but the tap spread.
