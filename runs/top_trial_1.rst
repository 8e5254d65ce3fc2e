Top level, trial runs
=====================

These runs took the top through floorplan, placement and the clock tree on
trial views of the partitions, written from their clock-tree databases
(``4_cts``) with estimated parasitics. They judged the floorplan, the pins and
the clock scheme before the partitions were routed. Commits ``81876fe`` to
``ab7b3a2`` and the work tree after them.

Placement
---------

The stock pass of global placement without pins starts every cell at the
die's center, which lies inside the surface. It stalled at an overflow of
0.99 and stopped::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

The pins are now placed ahead of global placement, which then skips that
pass. The next run converged, but left one flop of the register port inside
``u_lane2`` beyond the legalizer's reach (DPL-0036). A run to 5% overflow
diverged again with cells trapped inside the partitions, so the legalizer now
searches 100 um instead.

Clock tree with the band branches in the H-tree
-----------------------------------------------

The first scheme had the scripted H-tree drive the partition taps and two
band branches, and the tree builder work only below the band branches and the
clock gates' outputs (``-clk_nets``). The trim then matched the free registers
of both bands to the lanes within 10 to 14 ps. But the tree builder does not
balance gated branches listed that way: gated registers of the result
collector arrived at 616 ps against 410 to 460 ps for free ones, and the
functional SDC's mean arrival rose to 803 ps. The scan chain, stitched by
location, hopped between gated and free branches, and hold repair on the
shift paths ran out of buffers::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 4506 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

With the chain grouped by clock net, hold repair needed 2,158 buffers and
closed, but setup after the tree was -246.8 ps at 1,767 endpoints. The worst
path ran from ``res_ready`` through the result collector's pop logic, which
the placer had spread across the die, over 526 um of wire to an entry
register::

    480.0 1282.8 v input external delay
    ...
    526.2  174.3 1907.0 v place4294/A (BUFx6f_ASAP7_75t_SL)
    -399.4   slack (VIOLATED)

Two changes follow from this. The tree builder now balances all of the top's
own registers from the ``clk`` pin, with the partitions' clock pins detached,
and the H-tree to the partitions is built beside it after the tree; the trim
then delays whichever of the two roots is early. The units of the top are
fenced in their bands, as the floorplan plans: register port, register file,
reset and variate distributor in the west band, step server and result
collector in the east band.

Band fences, collector placement and scan ports
-----------------------------------------------

With the units fenced in their bands, global placement diverged again
(GPL-0305, overflow stalled at 0.94). The fences were taken out. In their
place the result collector's 2,419 registers are fixed on legal sites in the
east band before global placement (``flow/scripts/top_collector.tcl``). The
top's functional SDC also gives the scan ports zero delays under the flow,
since with half a period on them repair spent itself on ``scan_en`` to the
SE pins (-82 ps) and on the partitions' last chain flops to ``scan_out``
(-195 ps); sign-off reads the budgets and holds ``scan_en`` at 0. After the
tree, setup was met and hold closed::

    final |  0 |  1 |  2 |  0 |  0 | +0.0% |  0.257 |  0.0 |  0.0 |  0 | u_register_file.gen_staging[2].u_staging_gate.u_cell/SE
    [INFO RSZ-0032] Inserted 1598 hold buffers.
    Clock trim: top, the last buffer taken out again, 10.3 ps off
    Clock trim: surface is 23.4 ps off the lanes and is left so

Packed into a 12 um strip around the die's middle, the registers made global
routing stall over the east lanes' edge (3,439 congested tiles after 15 extra
iterations). Spread a few to a row over the whole band, with a 10% layer
reserve, global routing ended with no overflow::

    M6             1212602        121219           10.00%             0 /  0 /  0
    M7             2269055        166205            7.32%             0 /  0 /  0

Repair after global routing then read -188 to -222 ps of setup slack at 931
endpoints on these trial views, against +0.3 ps after the tree. The picture
shows the top after its clock tree: cells in the channels between the lanes
and beside the surface, the collector's registers against the east core
edge, and the step table SRAM.

.. image:: top_trial_1.png
   :width: 100%
