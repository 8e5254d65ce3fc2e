Top route ECO, first run
========================

The route ECO stage (``flow/scripts/route_eco.tcl``) repairs slew, setup and
hold on a routed level from its own extraction, and routes again only the nets
that the repair changed. This record gives its first run on the top. The input
is the top's detailed route of the previous pass
(``/var/cache/lobelia/pass2/.../5_2_route.odb``, run ``top_route_2``), copied
into a trial folder under ``/var/cache/lobelia``. The stage ran through ORFS's ``run``
target with 4 threads, at commit ``6343754`` (``dd880b8`` by the end) with an uncommitted SDC
(``scan_en`` and ``scan_in`` held at 0 in the functional mode, ``SHIFT_SDC``)
and this record's scripts uncommitted.

How the stage works
-------------------

===  ==========================================================================
1    Time the input as sign-off does, one corner a session
     (``route_eco_check.tcl``, functional and shift mode). ``ECO_CHECK_BEFORE
     = 0`` skips this.
2    Read the database with both corners, extract it in a process of its own
     (``route_eco_extract.tcl``) and read the SPEF and the level's SDC.
3    Start the incremental global route and split the clock leaves that drive
     macros and slow registers (``route_eco_clock.tcl``, none on the top).
4    Set the parasitics source to placement. Nets that the repair leaves alone
     keep their extracted parasitics, and the nets it changes get Steiner
     estimates.
5    Run ``repair_design`` with the flow's margins (20%) and the signal wire
     scaled by ``ECO_WIRE_SCALE`` (2.5), then restore the platform's wire.
6    Repair setup (10 ps, ``-skip_buffer_removal``) and hold (10 ps), then
     source ``shift_hold.tcl`` with the ECO's hold margin.
7    Lock every unchanged cell, legalize the new and resized ones, unlock.
8    Destroy the wires of every net whose pins changed or moved, end the
     incremental global route and write the database.
9    Unroute the nets named in ``ECO_UNROUTE_NETS`` as well. Route in detail
     in a process of its own (``route_eco_route.tcl``). Where
     the router stops on a pin without access point (DRT-1231), the stage
     destroys that pin's net's wires too and starts the route again, up to
     ``ECO_ROUTE_ATTEMPTS`` (3) times. It fails on any violation or open net
     that the route leaves.
10   Write ``5_2_route.odb``, keeping the input as ``5_2_route_pre_eco.odb``,
     and time it as in step 1.
===  ==========================================================================

Every check in step 1 and step 10 runs in an openroad process of its own with
one corner loaded, and the stage fails if one of them fails.

What had to change
------------------

The first four runs stopped before the detailed route. Each fault and its
remedy:

==========================================  ==========================================
Fault                                       Remedy in the stage
==========================================  ==========================================
``repair_design`` on the detailed-route     Parasitics source set to placement. The
source stopped with RSZ-0074, first on a    resizer builds its trees from the
new net (``net8500``), then, with each      incremental global route on that source,
failing net held, on 20 routed nets in      and on this database those routes reach
a row (``net4768``: found route to 1 of     none of a routed net's loads.
40 pins)
Setup repair stopped with GRT-0703 (no      ``repair_timing -skip_buffer_removal``.
segment connects to the pin position)       Removing a buffer merges two nets, whose
                                            global routes do not join.
``repair_design`` left 178 of 241 pins      ``repair_design`` runs with the signal
over the slew limit (worst 649.9 ps).       wire's R and C scaled by 2.5. ``net8302``,
It judges a net on its Steiner tree, and    on a 111 um span, extracts to 62 fF and
the top's channel nets extract to more      7.9 kohm against 19 fF and 3.6 kohm
than twice the estimate                     estimated.
Shift hold repair at the flow's 20 ps       ``shift_hold.tcl`` gets the ECO's margin
margin added 509 buffers, for 9 shift       of 10 ps, and then added 2.
endpoints short by at most 3.9 ps
==========================================  ==========================================

A trial that put one buffer on each of the nine worst slew nets by hand
(halfway to the loads) lowered the worst slew to 421 ps but left more pins
over the limit, and was dropped.

Repair
------

The final run (``eco5``) read::

    Route ECO: routed, 241 pins over the slew limit (worst 672.5 ps against 320.0 ps), 0 over the capacitance limit
    [INFO RSZ-0038] Inserted 675 buffers in 199 nets.
    Route ECO: repaired design, estimated, 168 pins over the slew limit (worst 402.1 ps against 320.0 ps), 0 over the capacitance limit
    [INFO RSZ-0040] Inserted 11 buffers.
    [INFO RSZ-0051] Resized 45 instances: 2 up, 0 up match, 0 down, 43 VT
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 277 hold buffers.
    [INFO RSZ-0032] Inserted 2 hold buffers.
    Route ECO: repaired, estimated, slow corner, setup WNS 1.5 ps TNS 0.0 ps ...
    Route ECO: repaired, estimated, fast corner, ... hold WNS 4.1 ps TNS 0.0 ps
    Route ECO: 1008 new or changed instances
    Route ECO: 1516 nets to route again

The slew counts of the session cover both corners at once. Reading,
extraction, repair, legalization and the global route took 2 to 4.5 minutes.

Detailed route
--------------

The first attempt stopped 10 minutes in, in its first iteration, on two scan
enable pins of the result collector, and the stage went on::

    [ERROR DRT-1231] Pin u_result_collector.gen_queue\[2\].gen_entry\[7\].entry\[50\]$_DFF_P_/SE does not have access point
    Route ECO: ... net net6693 loses its wires
    Route ECO: ... net net6692 loses its wires
    Route ECO: detailed route, attempt 2, ...

The second attempt passed that point. Each of its iterations swept the whole
die in 30 minutes on 4 threads:

=========  ==========  ======================================================
Iteration  Violations  Note
=========  ==========  ======================================================
0          8,152       11,357 in the full route of ``top_route_2``
1          877         2,298 there
2          822 at 60%  stopped on ``u_register_file.access_address[4]/SE``
=========  ==========  ======================================================

The stage then destroyed that net's wires (``net6634``) and began a third
attempt from the global route. That attempt was stopped after 5 minutes,
since it would have needed more than an hour. No repaired database exists,
so the figures after the ECO are not known.

Every pin that stopped the router is the SE pin of a scan flop. None of the
three nets is one that the ECO changed: with them added, the stage unroutes
1,519 nets, three more than its own 1,516. Each such pin costs a whole new
route, which does not fit in the stage's budget. ``ECO_UNROUTE_NETS`` now
names nets to unroute with the changed ones, so that they get new global
routes. A run to the global route with the three nets gave 1,519 nets to route
again, and a name not in the design stopped the stage. Give the next run::

    ECO_UNROUTE_NETS="net6692 net6693 net6634"

The repair is deterministic (1,008 changed cells in both runs), so the names
hold for this input. The router may still stop on a fourth pin.

The figures before, from the stage's own checks (one corner a session,
functional mode unless the line says shift), with the lead's new SDC:

====================================  ==============================  ========================
Figure                                Before                          After
====================================  ==============================  ========================
slew, slow corner                     241 pins, worst 672.5 ps        not routed
slew, fast corner                     81 pins, worst 633.8 ps         not routed
setup, slow corner                    -28.3 ps (4 endpoints)          not routed
setup, fast corner                    +185.0 ps                       not routed
hold, slow corner                     +24.9 ps                        not routed
hold, fast corner                     -18.9 ps (79 endpoints)         not routed
hold, fast corner, shift              -3.9 ps (9 endpoints)           not routed
router violations                     0                               822 when stopped
====================================  ==============================  ========================

The slew figures equal sign-off's (241 pins, worst 672.5 ps at
``wire8273/A``). Setup and hold differ from sign-off's -51.0 ps and -25.5 ps
because the new SDC holds the scan inputs at 0, which removes the
``scan_in`` paths from the functional mode. The stage's own estimate after
repair, before routing, was setup +1.5 ps, hold +4.1 ps and 168 pins over the
slew limit (worst 402.1 ps, both corners together).

Cost
----

On 4 threads, with other builds on the machine:

=====================================  ============  ============
Step                                   Time          Peak memory
=====================================  ============  ============
Checks before, both corners            4 min         1.8 GB
Read, extract, repair, global route    2 to 4.5 min  1.8 GB
Detailed route, each iteration         30 min        9.2 GB
=====================================  ============  ============

The first attempt stopped after 10 minutes and the second after 69.

The stopped run took 1 h 27 min and 9.4 GB at its peak (the router). The
router checks the whole die in every iteration, however few nets changed, so
an ECO route costs about as much per iteration as a full route on the same
threads. The full route of ``top_route_2`` took 1 h 16 min on 10 threads and
12.1 GB. A clean ECO route at 4 threads needs at least 2 hours if the later
iterations, which only revisit violations, are much faster than these.

Running it in the flow
----------------------

Run the stage on ``5_2_route.odb``, ahead of the fillers. The stock
``route`` and ``finish`` targets then place the fillers, extract and report
from the repaired route. On ``6_final.odb`` the stage would have to remove the
fillers, place them again and write the GDS and final report anew. The
``flow.mk`` and ``common.mk`` text was not committed with this record.

What was not run
----------------

* The stage was not run on a partition. The lane's RSZ-0074 came from the
  same source as the top's, and the placement source should remove it, but
  no lane run confirms that.
* Sign-off was not run, since no repaired database exists.
* The router's failure check was seen to fail on a bad input: the placed
  database (``4_cts.odb``, no guides) gave ``DRT-0626`` and a nonzero exit in
  2 minutes. Its violation count check has not yet met a route that ends with
  violations.
