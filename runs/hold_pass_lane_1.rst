Hold pass on the lane's route
=============================

This run tried the route ECO's new hold pass (``route_eco_hold.tcl``,
commit ``41ea8e0``) end to end on a route that has it to do. The top is
the level that runs the pass, and no top had reached it yet, so the pass ran
on the lane's detailed route (``5_2_route.odb``) of a fresh build of
``41ea8e0``, in a copy of the lane's build folder. The lane's own flow has
no route ECO, so this route is not the lane of record. The margin was
20 ps, against the top's 5 ps, so that the pass had endpoints to repair on a
route whose fast hold was already 16.4 ps. The command, from the project's
root, with ``W`` the copied folder, was::

    make -j1 -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/mcs_lane/config.mk \
      FLOW_DIR=$PWD/flow PROJECT_DIR=$PWD BUILD_DIR=$PWD/build WORK_HOME=$W \
      VERILOG_FILES="..." DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" \
      NUM_CORES=4 ECO_PASS=hold ECO_INPUT=5_2_route.odb ECO_OUTPUT=5_2_route_held.odb \
      ECO_HOLD_PASS=1 ECO_HOLD_PASS_MARGIN=20 \
      run RUN_SCRIPT=$PWD/flow/scripts/route_eco.tcl RUN_LOG_NAME_STEM=5_4_route_eco_hold

It ran at low priority on 4 threads beside the surface's and the top's
builds.

What the pass did
-----------------

The repair found 437 endpoints under 20 ps and inserted 79 hold buffers
(RSZ-0032), then repaired the shift mode with the same margin. The pass
counted 426 new or changed instances and routed 851 nets again. The first
detailed route (36 minutes) stopped on a pin without access point on
``net6273``, which it had not been asked to route (DRT-1231), and the
second, with that net's wires removed, ended with 0 violations and every
net routed (33 minutes). The pass took 78 minutes in all and wrote
``5_2_route_held.odb``.

The session that repairs loads both corners, and it read the fast hold
2.2 ps lower than the check, which loads one corner at a time (14.2 against
16.4 ps). It left 20.0 ps on its estimates, and the check after the route
read 19.0 ps.

==================================  ==================  ==================
Check, one corner a session         Before the pass     After the pass
==================================  ==================  ==================
Hold, fast, func and shift          +16.4 ps            +19.0 ps
Hold, slow                          +39.8 ps            +41.4 ps
Setup, slow                         -8.8 ps (15)        -8.9 ps (14)
Setup, fast                         +188.1 ps           +187.8 ps
Pins over 320 ps, slow / fast       0 / 0               0 / 0 (303.4 / 316.1 ps)
Clock pin slew, slow                53.6 ps             53.7 ps
==================================  ==================  ==================

The slow setup miss is the lane's route before its VT swap ECO, as in run
``clean_checkout_10``. The pass moved it by 0.1 ps.

What it shows
-------------

The pass repairs, legalizes, routes, writes its output and runs its check
after the route, and as the last pass it judges the slew and capacitance
pins. It does not show that a margin of 5 ps at the top meets sign-off's
hold there. The picture is the lane after the pass, drawn from
``5_2_route_held.odb`` by ``flow/scripts/layout_image.tcl`` and reduced to
600 pixels.

.. image:: hold_pass_lane_1.png
