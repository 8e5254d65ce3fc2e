Top route ECO with straightened buffer chains
=============================================

This run tried the route ECO's buffer chain straightening
(``flow/scripts/route_eco_straighten.tcl``, flow of ``00e1353``) on the
detailed route of run ``clean_checkout_2``. It ran ``make top-final`` in a
fresh clone whose ``build/`` held copies of that run's partitions and of the
top up to its detailed route, with the tracked files dated before the copies
so that make took every stage up to the route as built. It failed, and the
top keeps the straightening off (``ECO_STRAIGHTEN = 0``, ``7ac5170``).

What it did
-----------

The moves pass kept the collector's chain, as in run ``clean_checkout_3``,
and then straightened::

    Route ECO: straighten, 3 buffers from wire8521, 442 um of chain for 195 um between its ends
    Route ECO: straighten, 282 chains, 1079 buffers moved, 109827 um of chain for 63719 um between the ends
    Route ECO: 1367 nets to route again

Legalization moved no buffer more than 14.6 um. The detailed route started
from 14,000 violations and cleared them in 41 minutes on 14 threads. The
pass's own check of the result at each corner::

    Route ECO: after, func mode, slow corner, setup WNS -373.3 ps TNS -8949.2 ps (172 endpoints), hold WNS 6.2 ps TNS 0.0 ps (0 endpoints)
    Route ECO: after, slow corner, 206 pins over the slew limit (worst 1382.4 ps against 320.0 ps), 0 over the capacitance limit
    Route ECO: after, func mode, fast corner, setup WNS -61.0 ps TNS -61.0 ps (1 endpoints), hold WNS -57.0 ps TNS -295.9 ps (32 endpoints)

before the moves pass of run ``clean_checkout_3`` had -124.1 ps at 131
endpoints and 35 slew pins. The worst setup endpoints were the result
collector's ``data_sampled`` registers (-373.3, -280.0 and -265.4 ps), and
the worst slew pins ``wire8719/A`` (1,382.4 ps) and ``wire8802/A``
(1,332.1 ps).

Diagnosis
---------

``wire8719`` stood at 309.4, 111.8 um in the center band before the pass
and at 389.1, 28.6 um in the east band after it. Its chain ran between the
center band and the collector at the south end of the east band, so the
straight line between the chain's ends crossed the south-east lane. The
step moves a point that lands on a partition to the partition's nearer edge
along the chain's main direction, which put the buffers on the lane's east
edge, and the nets between them and their neighbors crossed the lane
unbuffered. A chain can only be straightened inside the channels it already
runs through, which the step does not know.

The pass also wrote its route under a database object's name, since the
step set ``input`` and ``output`` at the level of ``route_eco.tcl`` and so
replaced the names of its databases. The repair pass then stopped on the
missing ``5_2_route_moved.odb``::

    [ERROR ORD-0007] .../5_2_route_moved.odb does not exist.

The step's and the repeaters' variables now have names of their own
(``7ac5170``).
