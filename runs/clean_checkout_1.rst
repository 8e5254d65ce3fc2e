Partitions from a clean checkout, first run
===========================================

This run built the partitions from a fresh clone of ``102c457`` with an
empty ``build/``, by ``make signoff`` as one command, to see whether the
committed flow rebuilds the signed-off layouts and how long each level
takes. It is not the release run: the top did not build, for the reason
below. The clone's ``build/`` is a folder of its own under the cache, and
the Makefile's defaults set the threads (8 for each partition, 4 for each
partition's sign-off).

First start
-----------

``make signoff`` started at 21:16:39. The lane and the surface built side
by side, with the top's synthesis beside them. The lane's stages took:

=========================  ==========
Stage                      Wall time
=========================  ==========
synthesis                  2 min
floorplan                  1 min
placement                  5 min
clock tree                 3 min
global route               9 min
detailed route             75 min
finish and final report    2 min
=========================  ==========

The detailed routes shared the machine with three route ECO runs of the
top in this session, so the lane's 75 minutes are longer than it needs on
its own share of the cores.

The surface's detailed route was killed by the kernel at 22:09, after 28
minutes, at a peak of 17.0 GB (``Command terminated by signal 9``). Five
routing runs were then sharing the 48 GiB: the lane's and the surface's
detailed routes and three of the top's route ECO runs. With the surface
failed, make scheduled nothing new, so the lane's finished layout got no
views and no sign-off. The steps after the levels then failed on their
missing inputs, as they should, and the command ended at 22:55 with exit
status 2 and every level's status missing. The levels now build with
``make -k`` (``516eb0f``), so that a failed level leaves the others going.

Second start
------------

``make -j2 signoff-mcs_lane signoff-mcs_surface`` in the same clone at
22:56 wrote the lane's views on the finished layout and ran its sign-off::

    SIGNOFF PASS mcs_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Sign-off's record check compares the figures with ``runs/signoff.csv``,
and it passed: the rebuilt lane has the figures of run ``top_route_4``
(setup +1.1 ps, hold +16.9 ps at the fast corner, IR drop 0.61%, clock
slew 40.2 ps, port skew 17.7 ps, 16.66 mW, 220,162 um of wire).

The surface rebuilt its detailed route from the first start's global
route.
It finished at 00:42 with::

    SIGNOFF OPEN mcs_surface (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The one open item is the misstated outline goal, as in run
``top_route_5``, and the record check passed against that run's figures:
setup +9.0 ps (+5.9 ps recorded), hold +15.5 ps (+15.3 ps), IR drop 0.96%,
clock slew 38.8 ps, port skew 37.1 ps, 72.85 mW, 365,992 um of wire. The
small differences come from the surface's post-route hook, which ran in
its earlier order in run ``top_route_5``. Its stages took 1 minute of
synthesis, 2 minutes of global placement, 2 minutes of clock tree,
16 minutes of global route and 77 minutes of detailed route.

What was not done
-----------------

- The top was not built from the clean checkout, so neither was the
  release. With the partitions' views in place, the top's build took about
  2.5 hours in earlier passes and its route ECO now runs three passes of
  about 30 to 40 minutes each, so one ``make signoff`` from an empty
  ``build/`` needs about 6 hours on this machine with nothing else running.
- The clock moves at ``102c457`` still named run ``top_route_6``'s buffers;
  they are found by register name from ``c202ed7`` on.
