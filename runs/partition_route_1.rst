Partition routing, first runs
=============================

These runs took both partitions from the trial netlist through scan
stitching, the clock tree and routing for the first time, at commits
``81876fe`` to ``ab7b3a2``. Each failure below stopped a run, and each fix
went into the next one.

Lane, global routing
--------------------

The first run packed the 313 gather pins into the south half of the east edge,
as the plan had them. Global routing then overflowed along that edge::

    M2              289033        116094           40.17%             2 /  0 / 68
    M3              398969        178269           44.68%             1 /  2 / 14
    M4              311672         31996           10.27%             3 /  0 / 57
    M5              301749         25912            8.59%             0 /  1 /  7
    Total          1301423        352271           27.07%             6 /  3 / 146
    [ERROR GRT-0116] Global routing finished with congestion.

Every congested tile lay between x = 105 and 109 um and y = 19 and 40 um. The
pins were spread over the whole edge for the second run, which still
overflowed by 336 in the same corner, now from the hold buffers that the
gather inputs take after the clock tree (2,369 endpoints failed hold there,
with a minimum input delay of -40 ps). The router's reserve on each layer was
then cut from the platform's 25% to 15%, which left 3::

    Total          1452756        365523           25.16%             2 /  0 /  3

and to 10%, which routed with no overflow::

    Total          1497331        360106           24.05%             0 /  0 /  0

The repair after global routing left the lane at -30.8 ps of setup slack
(9 endpoints, all in the path step's diffusion products) and hold clean
at the 10 ps margin.

Surface, detailed routing
-------------------------

The surface passed global routing, but detailed routing stopped in its first
iteration::

    [WARNING DRT-0419] No routing tracks pass through the center of Term u_bank0.u_macro/rd_out[0]
    [ERROR DRT-0255] Maze Route cannot find path of net clknet_leaf_54_clk_regs in worker of routeBox ( 15960 0 ) ( 19950 3990 ).

The banks stood flush with the core's edges at y = 0.27 and 170.49 um, which
put their M4 pins 6 nm off the M4 tracks (0.012 + 0.048 *n* um). The floorplan
script now rounds an upright bank's origin down to a multiple of 0.048 um and
a flipped bank's to 0.024 um off one, and the lane's state SRAM likewise. The
banks then stand up to 0.042 um off the core edge, which the floorplan check
allows.

Scan enable
-----------

With the functional SDC's partition budget on ``scan_en`` (-40 ps minimum,
666 ps maximum), the lane's hold repair stopped at -40.9 ps on the SE pins
(RSZ-0064) and the surface's setup repair at -23 ps on the clock gates'
test enables. Sign-off holds ``scan_en`` at 0 in this mode, so neither path is
timed there. The SDC now gives ``scan_en`` zero delays in the functional mode.

Route ECO
---------

The surface routed with its banks on the tracks, at +71.6 ps of setup slack
and -32.0 ps of hold slack (43 endpoints) on extracted parasitics, as the
route ECO stage reported before its repair::

    Route ECO: routed, setup WNS 71.6 ps, hold WNS -32.0 ps, 0 setup and 43 hold endpoints failing
    Route ECO: 487 nets to route again

Its incremental global route first stopped on congestion (GRT-0116), and with
congestion allowed, its detailed route of the 487 nets reported 1,154,003
violations at 60%. The stage was stopped and is left out of the flow, so the
surface goes to filler placement with the hold misses above. A rerun of the
surface's flow also overwrote the log of its first detailed route, whose
final violation count is therefore not kept here; the routing check of
sign-off reports the database as it stands.

Lane, fourth run
----------------

The third run routed globally with no overflow, but its detailed route kept
4,718 violations after five iterations, 4,641 of them between x = 100 and
110 um and y = 20 and 45 um, where the gather inputs met their queue entries
and hold buffers. In the fourth run the gather pins keep at least five tracks
apart along the whole east edge, and a partial blockage holds global
placement to 45% density in the edge's south half (released before
legalization, which takes it as hard: DPL-0033 in the first try). The tree's
repair closed hold at the 10 ps margin with 6,029 buffers and left setup at
-27.7 ps (4 endpoints, the path step's diffusion products). Global routing
had no overflow::

    Total          1497548        331549           22.14%             0 /  0 /  0

and its repair ended at -52.5 ps (12 endpoints). Detailed routing then
converged in seven iterations and 28 minutes on 6 threads::

    Number of violations = 11976, 1179, 610, 17, 1, 1, 0

The slow corner's register insertion is 192 to 235 ps (mean 204 ps), read
from the routed database when its views were written.

.. image:: lane_route_1.png
   :width: 60%
