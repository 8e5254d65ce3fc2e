Clean build with the hold pass, stopped in the route ECO
=========================================================

This run built every level from an empty ``build/`` with the flow of
``41ea8e0``, which adds the route ECO's hold pass after the slew pass. It
was stopped in the route ECO's closing pass, ahead of the hold pass, so
that its figures could be recorded in time. It made no final database
and no sign-off of the top.

A clean ``make signoff`` of commit ``d576516`` had failed the top's hold at
the fast corner by 6.5 ps, in both modes, at
``u_register_file.surface_write_data[30]``. Run ``top_slew_1``, on the same
flow but resumed at the slew pass on run ``clean_checkout_10``'s build, had
met it by 4.2 ps. This run asks whether a clean build on this machine
reaches the same route as those runs.

The commands, from the project's root, were::

    make -k -j 3 lane-final surface-final top-synth
    make -k -j 2 lane-views surface-views
    make -o lane-views -o surface-views top-final TOP_CORES=14

The partitions ran on 8 threads each, the surface too, where run
``clean_checkout_10``'s surface ran on 7. A trial of the hold pass on the
lane's route (run ``hold_pass_lane_1``) and the continuous integration run
shared the machine at low priority.

Timeline
--------

=========================  ===========  ==========================================
Stage                      Ended        Wall time
=========================  ===========  ==========================================
lane, to its final GDS     18:04        77 min from 16:47
surface, to its final GDS  18:31        104 min from 16:47
partition views            18:35        4 min
top, to the clock tree     18:46        10 min
global route               19:32        46 min, 298 overflows left
detailed route             20:32        60 min, 0 violations
route ECO, moves pass      21:29        54 min, two routing attempts of 21 and 27 min
route ECO, repair pass     22:04        35 min, one routing attempt of 34 min
route ECO, closing pass    stopped      started 22:04
=========================  ===========  ==========================================

Route ECO
---------

The check before the moves found setup -111.6 ps at 80 endpoints, fast
hold -33.7 ps at 57 endpoints and the worst clock pin slew 202.2 ps at
``u_surface/clk``. The moves pass changed two instances, one of them a
clock repeater on ``clknet_3_0_0_clk_regs``, and its first
routing attempt dropped the wires of ``net6753`` at
``u_host_port.host_rdata[17]$_DFF_P_/SE``, a pin with no access point, so
the pass routed again. It left setup at -111.2 ps and fast hold at
-34.6 ps, with 24 pins over the slew limit at the slow corner (worst
702.0 ps) and 16 at the fast one. The repair pass's tap trim read the taps
at 204.7, 193.1 and 243.7 ps, extracted, and put one buffer ahead of the
west lane tap and two ahead of the east one.

The repair pass left setup at -44.8 ps at 9 endpoints, hold at +22.6 ps
(slow) and +6.7 ps (fast) in both modes, and 24 pins over the slew limit at
the slow corner (worst 702.0 ps) and 15 at the fast one. The run was
stopped in the closing pass.

Every figure above that run ``clean_checkout_10``'s record gives is the same here, the global route's
298 overflows and the net that lost its wires among them. Run
``clean_checkout_10``'s closing pass then left fast hold at +6.8 ps, and on
that closing route the slew pass of run ``top_slew_1``, which is the flow's
slew pass here, left +4.2 ps. So a clean build on this machine is expected
to reach that route again, and the clean build of ``d576516`` that missed
hold by 6.5 ps did not take it. Whether that build differed by its machine
or by the order in which ``make signoff`` runs the stages was not traced. The
cause that the hold pass answers, a clock split of the slew pass, is
inferred from run ``top_slew_1``.

Run ``top_hold_1`` carried this build on from the closing pass, through the
hold pass, to the top's sign-off, and signed off the lane and the surface.
