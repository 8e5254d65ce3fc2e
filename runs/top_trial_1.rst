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
