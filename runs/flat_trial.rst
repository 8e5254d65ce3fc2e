Flat timing on stand-in views
=============================

The flat timing and clock figure scripts (``scripts/flat_timing.tcl``,
``scripts/clock_figures.tcl``, see `Flat timing and clock figures
<../doc/flat_timing.rst>`_) were run before any level had final views. No
figure in this record judges the design. The runs show that the scripts link,
annotate, constrain and report the whole hierarchy, and that their checks
fail when they should.

Inputs
------

The final views of the three levels did not exist. These stood in for them,
named through the scripts' ``FLAT_*`` settings:

===========  ===========================================  ==============================================
Level        Netlist                                      Parasitics
===========  ===========================================  ==============================================
top          ``1_2_yosys.v``, synthesized, with the       a SPEF with a single net, so the top's nets
             partitions as black boxes and no clock tree  are unannotated
lane         written from ``4_cts.odb``                   ``estimate_parasitics -placement`` on
                                                          ``4_cts.odb``, clock wires on M5
surface      written from ``4_cts.odb``                   as for the lane
===========  ===========================================  ==============================================

The top has no clock tree, so its ``clk`` net reaches 4,031 top registers
and the five partition clock pins unbuffered. Every arrival, slack and
budget figure below follows from that and means nothing for the design.

Runs
----

Each run was one OpenSTA 3.1.0 session with three threads, started by
``make -f scripts/flat.mk flat-timing clock-figures`` with the stand-ins
named. The machine was running two flow jobs of seven threads at the same
time. The largest session held 3.6 GB.

===============  ========  ======  ======  ==========================================================
Run              Time      Checks  Failed  Seen to work
===============  ========  ======  ======  ==========================================================
``func_slow``    292 s     119     39      286,776 instances linked, all 24 groups found, 490 of 500
                                           lane inputs and 176 surface inputs timed
``func_fast``    248 s     119     24      as ``func_slow``
``shift_slow``   249 s     119     36      every group has paths in shift mode, no register unclocked
``shift_fast``   262 s     119     24      as ``shift_slow``
``clock_slow``   91 s      21      10      five taps, 28,424 registers on ``clk`` and 88 on
                                           ``host_clk``
``clock_fast``   92 s      20      10      as ``clock_slow``, target in the middle of the arrivals
===============  ========  ======  ======  ==========================================================

The failures are the unannotated top (12,087 drivers without parasitics and
2,398 with partial ones), and the slack, port budget and clock checks that
the unbuffered top clock breaks. The ten untimed lane inputs are
``step_row[6]`` to ``step_row[15]``, which the lane does not read. Groups of
the four lane copies give the same figures, since the top's nets carry no
parasitics.

Checks of the method
--------------------

Two hazards of OpenSTA were tested on the lane alone, at the fast corner.

=============================================  ===========================================================
Session                                        Result
=============================================  ===========================================================
lane alone, its own SDC                        setup +155.46 ps, hold −28.89 ps
lane as ``u_lane0`` in a wrapper, wrapper      setup +155.46 ps, hold −28.89 ps, 0 partially annotated
SPEF with zero-valued port nets read first,    drivers, the same as alone
lane SPEF with ``-path``
the same, lane SPEF read first                 setup +208.98 ps, hold −30.42 ps, 595 partially annotated
                                               drivers
lane alone, shift SDC, the kit's ``SEQ``       2,236 register clock pins without a clock
Liberty
lane alone, shift SDC, the scripts' copy       none without a clock, hold unchanged, setup within 1 ps
=============================================  ===========================================================

The scripts therefore read the top's SPEF first and the ``SEQ`` copies
always.

Self-test
---------

``make -f scripts/flat.mk flat-selftest`` was run twice. With no views at
all, the two missing-file cases failed as they should, and the first
tightened-limit case stopped the target with ``can't run, since input files
are missing``. With the stand-ins named, all four cases failed as they
should and the target passed.

=========================  ======================================================================
Case                       Failure seen
=========================  ======================================================================
``timing_missing_spef``    ``missing file:`` for the absent SPEF, before any file was read
``clock_missing_netlist``  ``missing file:`` for the absent netlist, before any file was read
``timing_tight_budget``    ``check u_lane0 input latest  597.38 <= -10000.00 ps  FAIL``, which
                           passes at the default of 666 ps
``clock_tight_taps``       ``check tap arrival spread  0.00 <= -1.00 ps  FAIL``, which passes at
                           the default of 25 ps
=========================  ======================================================================

Not run
-------

Nothing was run on final views, so flat timing, the port budgets and the
clock figures of the design are still open. ``make -f scripts/flat.mk
flat-timing`` now stops with ``missing file:`` for the six final views.
