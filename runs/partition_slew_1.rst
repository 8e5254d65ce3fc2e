Slew limit on the partitions' pins, first run
=============================================

The flat timing of run ``top_eco_4`` found 99 pins over the 320 ps slew limit
at the slow corner, up to 1,285.7 ps, nearly all of them inside ``u_lane1``
and ``u_lane3`` on the nets from their configuration and step inputs. Sign-off
of the top counted 5 pins.

Diagnosis
---------

The partitions' timing views give their input pins a capacitance but no
``max_transition``, and OpenSTA takes a limit at a pin from its Liberty port
or from the SDC. The top's SDC set none, so the repairs of the flow, the route
ECO's slew sizing and sign-off saw no limit at any partition pin. A top net
to a lane then ran across the surface unbuffered. Timed again with a design
limit of 320 ps, sign-off of the same layout (``signoff run ... --only
electrical,slack``) finds::

    fail slew/func/SS: 79 pins over; worst u_lane1/cfg_spot[31] 1.285 ns (at most 0.32), u_lane3/cfg_spot[31] 1.285 ns (at most 0.32)
    fail slew/func/TT: 60 pins over; worst u_lane1/cfg_spot[31] 1.242 ns (at most 0.32), ...
    fail slew/func/FF: 57 pins over; worst u_lane1/cfg_spot[31] 1.22 ns (at most 0.32), ...

Fix
---

Both top SDCs set ``set_max_transition 320 [current_design]``, which holds
every pin of the top, the partitions' pins among them, to the library's limit
(``72189d1``).

The fix was judged at placement. The top's placement stage ran again from
synthesis with the new SDC in a folder of its own (4 threads),
and both placed databases were read with the new SDC and timed on placement
estimates at the slow corner:

=========================================  ================  ================
Figure                                     placed without    placed with
=========================================  ================  ================
pins over 320 ps                           80                9
of them partition pins                     73                0
worst pin                                  914.0 ps          914.0 ps
setup on placement estimates               +10.3 ps          +18.0 ps
slew repairs at placement (nets)           144 + 3           161 + 19
buffers added by those repairs             294 + 87          340 + 110
=========================================  ================  ================

The worst pin in both is the port ``scan_out[20]``, which the design limit
now covers too, and which the placement repair did not fix. The placement
without the limit is that of the clean rebuild's first start at
``ae2c8b4``, which was stopped for the rebuild below.

The routed result is run ``clean_checkout_2``, the first top built with the
limit.
