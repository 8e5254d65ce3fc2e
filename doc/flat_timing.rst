Flat timing and clock figures
=============================

Lobelia-MCS is built in two levels. The top ``lobelia_mcs`` holds four copies
of the lane partition (``u_lane0`` to ``u_lane3``, module ``mcs_lane``) and one
surface partition (``u_surface``, module ``mcs_surface``). Each level is timed
alone against its port budgets, which shows no path across a partition edge.
Flat timing reads the final netlists and parasitics of all levels as one
design, so that you see every path across both levels and can check the
budgets and the clock tree against what was built.

Running
-------

The targets are in ``scripts/flat.mk``. Run them from the repository root with
``make -f scripts/flat.mk TARGET``, or include the fragment from a makefile.
Each run is one OpenSTA session with three threads and one corner.

======================  ==================================  =============================================
Target                  Runs                                Output under ``$(BUILD_DIR)/flat``
======================  ==================================  =============================================
``flat-timing``         ``func`` and ``shift`` at ``slow``  ``func_slow``, ``func_fast``, ``shift_slow``,
                        and ``fast``                        ``shift_fast``
``clock-figures``       ``func`` at ``slow`` and ``fast``   ``clock_slow``, ``clock_fast``
``flat-selftest``       both scripts on broken inputs       ``selftest``
======================  ==================================  =============================================

A single run has a target of its own, such as ``flat-timing-func-fast`` or
``clock-figures-slow``. ``BUILD_DIR`` defaults to ``build``. A run prints its
progress and every check with its verdict, writes a text report and a JSON
file, and exits nonzero when any check fails. Use ``make -k`` to run all the
corners when one fails.

Inputs
------

The scripts read ``6_final.v`` and ``6_final.spef`` of each level from
``$(BUILD_DIR)/LEVEL/results/asap7/LEVEL/base``, the top's SDC of the mode
from ``flow/sdc``, and the corner's Liberty from ``$FLOW_HOME``. A run stops
with ``missing file:`` and the path of each absent input before it reads
anything.

==========================================  ==================================================
Setting                                     Meaning
==========================================  ==================================================
``FLAT_MODE``                               ``func`` or ``shift``, which top SDC is read
``FLAT_CORNER``                             ``slow`` (the ``SS`` files) or ``fast`` (``FF``)
``FLAT_OUT``                                the output folder
``FLAT_TOP_NETLIST``, ``FLAT_TOP_SPEF``     another top netlist or SPEF
``FLAT_LANE_*``, ``FLAT_SURFACE_*``         the same for the partitions
``FLAT_SDC``                                another SDC
``FLAT_SETUP_MARGIN_PS``                    setup slack that the checks require, 0 by default
``FLAT_HOLD_MARGIN_PS``                     hold slack that the checks require, 0 by default
``FLAT_INPUT_MAX_PS`` and the like          other port budgets
==========================================  ==================================================

The Liberty lists follow the platform's ``WC_NLDM_LIB_FILES`` and
``BC_NLDM_LIB_FILES`` for the threshold voltages in ``ASAP7_USE_VT`` of
``flow/common.mk``, with the three SRAM views at both corners. The SDC is
read with ``::clock_tree_built`` set to 1, so the clocks are propagated, and
the top's SDC constrains the whole design. The partitions' ports are then
internal pins.

Flat timing
-----------

``scripts/flat_timing.tcl`` writes ``flat_timing.rpt``, ``flat_timing.json``
and ``port_budgets.txt``, which lists every partition port.

================================  ===========================================================
Section                           Contents and check
================================  ===========================================================
annotation                        drivers with loads whose nets have no or partial
                                  parasitics, none allowed
whole design                      worst setup and hold slack, TNS and failing endpoints,
                                  the worst slacks at least 0
groups                            worst setup and hold slack of each group below, with its
                                  endpoints and full paths, at least 0
partition port budgets            latest and earliest data arrival at each partition port
                                  against the budgets
================================  ===========================================================

A group holds the paths that start at register clock pins in one level and
end at register data or check pins in another, or in the same one. The
levels are the five partition copies and the top. The groups are lane to
surface, surface to lane, lane to top and top to lane for each lane, surface
to top, top to surface, and the paths inside each level. Paths from and to
the top's ports belong to no group and count in the whole design. A group
without any path fails the run.

A port's arrivals are read at the partition's own cells on the port's net,
the loads for an input and the driver for an output, since the pin itself
has no timing node. They count from the partition's mean register clock
arrival, the late one for the latest arrival and the early one for the
earliest, as a ``-reference_pin`` delay in the partition's SDC does. Only
arrivals launched on ``clk`` count. The budgets are those of the partition
SDCs.

========  ===============================  ===============================
Mode      Inputs                           Outputs
========  ===============================  ===============================
func      latest at most 666 ps,           latest at most 1066.67 − 32 − 666
          earliest at least −40 ps         = 368.67 ps, earliest at least 0
shift     latest at most 3000 ps,          latest at most 10000 − 32 − 3000
          earliest at least 0              = 6968 ps, earliest at least 0
========  ===============================  ===============================

The measurement at the partition's cells adds the short wire from the pin to
the first cell to an input's arrivals and leaves it out of an output's. A
port that no ``clk`` path reaches, such as an unread bit, is listed as
untimed and is not checked.

Clock figures
-------------

``scripts/clock_figures.tcl`` writes ``clock_figures.rpt`` and
``clock_figures.json``. An arrival is the midpoint of the early and late
latency of the rising edge, as the port budgets of ``/opt/signoff/sdc.tcl``
count it. The registers are the flops and SRAMs that those procedures take
as sinks of the tree, so clock gates are left out.

======================================  ===================  ===========================
Figure                                  Limit                Corner
======================================  ===================  ===========================
tap arrival spread at the five          25 ps                both
partition clock pins
insertion delay, latest register        595 ps               slow (shown at fast)
arrival
register arrival around the target,     ±30 ps               slow, target 550 ps
each level                              ±20 ps               fast, target in the middle
                                                             of the arrivals
flop-to-flop skew across both levels    100 ps               both
======================================  ===================  ===========================

The skew is the conservative one, the latest minus the earliest arrival over
every register on ``clk`` in both levels, whether or not a path joins them.
The report also gives the earliest, mean and latest arrival of each level,
the latest late latency, and the same figures for ``host_clk``, which has no
limits of its own. The fast corner's target is not recorded yet. Set
``CLOCK_TARGET_PS`` once it is.

==========================  ==========================
Setting                     Default
==========================  ==========================
``CLOCK_TAP_SPREAD_PS``     25
``CLOCK_INSERTION_PS``      595
``CLOCK_TOLERANCE_PS``      30 slow, 20 fast
``CLOCK_TARGET_PS``         550 slow, middle at fast
``CLOCK_SKEW_PS``           100
==========================  ==========================

Where the flat view and the top's view differ
---------------------------------------------

The top's sign-off times the partitions through their Liberty views, and
the flat check times their cells. On the final databases of run
``clean_checkout_7`` the two agree to 0.1 ps on the top's clock tree, the
clock at each partition's pin, the top's wires and the capture clocks. Two
causes make up the rest, traced stage by stage at ``scan_out[11]`` (setup,
slow) and ``u_variate_distributor.valid_sampled`` (hold, fast) in the
functional mode.

==========================  ==============================  ==============================
Cause                       ``scan_out[11]``, setup, slow   ``valid_sampled``, hold, fast
==========================  ==============================  ==============================
Port budget reference       54.7 ps                         26.8 ps
Lane scan output wire       145.3 ps                        none
Slack, top's view / flat    +153.1 / −46.8 ps               +24.8 / −2.1 ps
==========================  ==============================  ==============================

The port budgets count from ``[at_mean_arrival clk]``, the register whose
clock arrival lies nearest the mean of the registers that the session sees.
The top's session sees its own 4,119 registers, and the flat session all
28,512. The lanes' registers arrive about 70 ps before the top's, so the
reference comes 54.6 ps earlier at the slow corner and 26.8 ps earlier at
the fast one in the flat view. Every output setup and input hold budget is
that much tighter there, and every input setup and output hold budget that
much looser. Partitions whose registers arrive with the top's, as the
skew limit across the levels asks, would bring the two references together.

The lane's four scan outputs leave through buffers that stand far from
their pins, on wires of 2.9 to 5.3 kOhm and 13 to 26 fF. The lane's Liberty
view keeps each wire's capacitance on the pin but not its resistance, so
the top's view misses the delay of the top's own load through that wire.
At ``u_lane2/scan_out[3]`` the flat arrival at the top's next buffer is
88.3 ps later, its slew 653 ps against 218 ps, and that buffer 57.1 ps
slower. Buffers at the lane's scan output pins would close it. This was
traced on one endpoint of each kind. The other scan outputs and variate
word registers that fail are the same kind of path, but they were not
traced, nor was the shift mode.

Run ``clean_checkout_9`` took both causes away in part. Its lanes' trees
are delayed at the clock pin, so their registers arrive with the top's and
the surface's (means 443.4 to 444.8, 448.5 and 454.5 ps at the slow
corner), and the flat session's reference moved to the register nearest
445.9 ps where the top's own is nearest 454.5 ps. The fast hold at the
variate valid register passes flat. The lane's scan output buffers stand at
their pins. The scan outputs still fail their half period budget flat, by
up to 9.1 ps at ``scan_out[2]``, where the top's view gives that path
+7.6 ps, since the lanes now launch about 60 ps later. That difference of
16.7 ps was not traced.

Tool hazards
------------

The scripts read a copy of each ``SEQ`` Liberty file, written to the output
folder, without the ``when`` condition on the clock gates' falling arc. With
the kit's file, a gate that case analysis holds open passes no rising edge in
OpenSTA. In shift mode, where ``scan_en`` holds every gate open, that left
2,236 of the lane's registers without a clock.

The top's SPEF is read before the partitions'. OpenSTA adds a partition's
port nets to the network of the top net that they join, and a later read of
the top replaces that network. Read the other way round, a lane inside a
wrapper had 595 partially annotated drivers and different slacks.

Self-test
---------

``flat-selftest`` runs each script twice on a broken input and passes only
when each run fails with the expected message.

==========================  ==================  ==========================================
Case                        Script              Expected
==========================  ==================  ==========================================
``timing_missing_spef``     flat timing         ``missing file:`` for an absent lane SPEF
``clock_missing_netlist``   clock figures       ``missing file:`` for an absent surface
                                                netlist
``timing_tight_budget``     flat timing         a failing ``u_lane0 input latest`` check
                                                with ``FLAT_INPUT_MAX_PS`` at −10000
``clock_tight_taps``        clock figures       a failing tap spread check with
                                                ``CLOCK_TAP_SPREAD_PS`` at −1
==========================  ==================  ==========================================

The last two cases need the final views. Without them they fail with a note
that the inputs are missing.
