Top route ECO, second run
=========================

This run repaired the routed top of run ``top_route_6`` with the route ECO
(``flow/scripts/route_eco.tcl``) and finished it to GDS. The partitions are
those of runs ``top_route_4`` (lane) and ``top_route_5`` (surface). The ECO
ran through ORFS's ``run`` target on 12 threads, with the flow of
``77f2768``, on a copy of the top's build folder. Its stages after the ECO
(fillers, final report, the VT swap ECO, GDS) are the stock ones.

What the ECO does
-----------------

===  ==========================================================================
1    Time the input as sign-off does, one corner a session, in the functional
     and the shift mode (``route_eco_check.tcl``).
2    Read the route with both corners, extract it in a process of its own and
     read the SPEF and the SDC.
3    Buffer clock nets whose sinks are slower than 256 ps
     (``route_eco_clock_wire.tcl``).
4    Delay the early H-tree taps to the latest one on the extracted delays
     (``route_eco_tap_trim.tcl``).
5    Repair slew and capacitance on a wire model scaled by 2.5, then setup
     (10 ps), hold (10 ps) and the shift mode's hold.
6    Legalize the new and changed cells only, unroute every net whose pins
     changed, route them globally and then in detail.
7    Carry the route over to the partitions' current LEF views through DEF
     (``route_eco_reload.tcl``), and time it as in step 1.
===  ==========================================================================

Step 7 runs only where the level sets ``ECO_RELOAD_ABSTRACTS``, step 4 where
it sets ``ECO_TAP_TRIM`` and step 3 where it sets ``ECO_CLOCK_WIRE``. The
top sets the first two.

Sign-off's shift hold was not seen by the flow
----------------------------------------------

The first check of the input read the shift mode's hold at +11.7 ps where
sign-off had found -102.3 ps (``scan_in[20]`` to
``u_register_file.access_data[0]``). Run alone with sign-off's Liberty and
SPEF, the same SDC gave -102.31 ps, and with the kit's Liberty it found no
path to that pin at all. The register's clock passes the access gate, an
``ICGx1``, whose clock arc carries the condition ``(ENA) + (!ENA * SE)``.
OpenSTA passes no rising edge through it when ``SE`` is held at 1, so in
the shift mode every gated register went untimed in the flow, and its hold
went unrepaired after the tree and after global routing.

The corners now read run-time copies of the kit's sequential views without
that condition on the clock gates' clock-to-output arcs
(``scripts/liberty_icg.py``, ``make liberty-views``). With them the ECO's
check gives sign-off's figures exactly::

    Route ECO: before, shift mode, slow corner, ... hold WNS -102.3 ps TNS -102.3 ps (1 endpoints)
    Route ECO: before, shift mode, fast corner, ... hold WNS -95.7 ps TNS -2049.5 ps (107 endpoints)

Tries
-----

The first try read the route through DEF over the current LEF views before
the repair. DEF carries no routing guides (223,539 guides on 20,556 nets
before, none after), so the detailed router could not move the unchanged
nets, and it held 301 violations on M1 to M3 from its fourth iteration on.
It was stopped at the seventh. The reload now runs on the repaired route.

The second try repaired slew with ``repair_design`` and buffered six slow
clock nets. On estimates it ended at setup -13.8 ps and hold +10.0 ps at
the fast corner, with no slew pin over the limit, and it routed clean in
seven iterations (39 minutes). Routed and extracted, it was far worse than
its input::

    Route ECO: after, func mode, slow corner, setup WNS -246.5 ps TNS -6675.6 ps (115 endpoints), hold WNS -64.2 ps ...
    Route ECO: after, slow corner, 45 pins over the slew limit (worst 1046.0 ps against 320.0 ps)
    Route ECO: after, func mode, fast corner, ... hold WNS -162.4 ps TNS -21459.9 ps (278 endpoints)

The slow nets run from the center band across the east lane column to the
result collector, about 122 um with no row between. The buffers that the
repair and the clock wire step put along them were legalized back to the
ends of their nets. ``net6781_wire``, meant for x = 317.7 um, stood at
260.2 um beside its driver, and the seven leaf buffers behind it saw 993 ps
of slew against 435 ps before, which moved the clock of the east band. The
top now skips ``repair_design`` in the ECO, repairs setup by sizing alone
and leaves the clock wire step off. The second try also showed that the
clock wire step overwrote the stage's own ``output`` variable, so the
repaired route went to a file named after a net and the input was left in
its place. Both were fixed before the third try.

Third try
---------

The third try left ``repair_design`` and the clock wire step out and
repaired setup by sizing alone (``ECO_REPAIR_DESIGN = 0``,
``ECO_SETUP_SIZING_ONLY = 1``). The trim put one buffer ahead of the west
lanes' tap and two ahead of the east lanes'::

    Tap trim: htree_lane_west drives u_lane0/clk, u_lane2/clk at 233.4 ps, extracted
    Tap trim: htree_lane_east drives u_lane1/clk, u_lane3/clk at 201.1 ps, extracted
    Tap trim: htree_surface_tap drives u_surface/clk at 264.1 ps, extracted
    Tap trim: htree_lane_west ends near 266.9 ps, -2.7 ps from the target
    Tap trim: htree_lane_east ends near 258.8 ps, 5.3 ps from the target
    [INFO RSZ-0051] Resized 29 instances: 4 up, 1 up match, 0 down, 24 VT
    [INFO RSZ-0032] Inserted 382 hold buffers.
    [INFO RSZ-0032] Inserted 27 hold buffers.
    Route ECO: repaired, estimated, slow corner, setup WNS -3.1 ps TNS -4.4 ps (2 endpoints), hold WNS 28.4 ps ...
    Route ECO: repaired, estimated, fast corner, ... hold WNS 10.0 ps TNS 0.0 ps (0 endpoints)
    Route ECO: 434 new or changed instances
    Route ECO: 859 nets to route again

The 27 hold buffers are the shift mode's. The detailed route of the 859
nets ended clean in its seventh iteration (1,441, 357, 367, 14, 6, 6, 0
violations) after 30 minutes, and the whole stage took 32. Its own check
after the route read::

    Route ECO: after, func mode, slow corner, setup WNS -22.1 ps TNS -204.0 ps (22 endpoints), hold WNS 29.5 ps ...
    Route ECO: after, slow corner, 27 pins over the slew limit (worst 564.5 ps against 320.0 ps)
    Route ECO: after, shift mode, slow corner, ... hold WNS 29.5 ps TNS 0.0 ps (0 endpoints)
    Route ECO: after, func mode, fast corner, ... hold WNS 8.6 ps TNS 0.0 ps (0 endpoints)
    Route ECO: after, shift mode, fast corner, ... hold WNS 8.6 ps TNS 0.0 ps (0 endpoints)

The stock stages then placed the fillers and wrote the final report, and the
VT swap ECO, now set for the top (``VT_ECO_SLACK_PS = 3``), swapped 13 cells
to SLVT on the final report's timing, from -67.5 ps to -8.1 ps, where it
found no cell left to swap. The GDS was merged last.

Sign-off
--------

``signoff run signoff/lobelia_mcs.toml -j 10`` on the finished top, with the
partitions' sign-off reports of runs ``top_route_4`` and ``top_route_5``,
ended in 34 minutes, 2,031 s of it the DRC deck::

    SIGNOFF FAIL lobelia_mcs (not signed off): 23 passed; failed: macros, slack;
      open: ir, clocks, electrical, levels, record

Both failed groups fail on the project's own pending rows, which this run
made stale (``res_valid``, every hold row, the surface's LEF) and on one new
miss::

    setup/func/SS fail -0.020914 ns (at least 0), var_data[37] to u_variate_distributor.word_sampled[37]$_DFF_P_/D; 17 of 10532 endpoints miss, by 0.1582 ns in all

The route ECO's hold buffers on the variate inputs, sized for the fast
corner, cost the slow corner this setup. The variate registers' clock
arrives after the port registers' mean that the input budget counts from,
so their hold needs the delay, and the same buffers are about twice as slow
at the slow corner. The remaining rows are in ``signoff/pending``.

=========================================  ===============  ===============
Figure                                     ``top_route_6``  ``top_eco_2``
=========================================  ===============  ===============
setup, SS, func                            -75.7 ps (15)    -20.9 ps (17)
``res_valid``, SS                          -65.7 ps         pass
hold, FF, func                             -39.4 ps (106)   +8.6 ps
hold, SS / FF, shift                       -102.3 / -95.7   +29.5 / +8.6 ps
data slew, SS                              27 pins, 566.1   27 pins, 564.5
clock slew, TT                             49.2 ps          49.2 ps
port skew, SS                              70.0 ps          70.1 ps
LEF of ``mcs_surface``                     fail             pass
DRC, LVS, routing                          pass             pass
cell area                                  2,998.1 um2      3,028.5 um2
power                                      155.4 mW         155.5 mW
=========================================  ===============  ===============

The record check compared the run with the top's figures of run
``top_route_2``. ``runs/signoff.csv`` now holds this run's figures, and
``signoff/pending`` drops the rows that the run made stale and states the
setup miss. A second full run of the same layout (``-j 8``, beside CI) then
said::

    SIGNOFF OPEN lobelia_mcs (not signed off): 25 passed; open: ir, slack, clocks, electrical, levels

Across the levels
-----------------

``make flat-timing`` and ``make clock-figures`` on the finished top::

    Check          Worst (ps)       TNS (ps)    Failing
    setup              -79.89        -486.20         26      func, slow
    hold                29.49           0.00          0      func, slow
    hold                 5.72           0.00          0      func, fast
    hold                29.49 / 5.72                  0      shift, slow / fast

    Pin             Cells      Early       Late    Arrival   (slow)
    u_lane0/clk         2     232.05     264.26     248.15
    u_lane1/clk         2     227.42     257.40     242.41
    u_lane2/clk         2     231.84     264.00     247.92
    u_lane3/clk         2     227.05     256.97     242.01
    u_surface/clk       2     232.73     264.67     248.70

=========================================  ===============  ===============  =========
Figure                                     ``top_route_6``  ``top_eco_2``    Limit
=========================================  ===============  ===============  =========
flat setup, func, slow                     -126.8 ps        -79.9 ps         0
flat hold, func, slow / fast               -29.0 / -57.2    +29.5 / +5.7     0
flat hold, shift, slow / fast              -139.3 / -113.5  +29.5 / +5.7     0
tap arrival spread, slow / fast            59.6 / 62.4 ps   6.7 / 32.6 ps    25 ps
latest register arrival (insertion)        545.1 ps         545.3 ps         595 ps
top's own registers, earliest to latest    375.3-545.1 ps   375.6-545.3 ps
flop-to-flop skew, slow / fast             185.4 / 156.0    169.7 / 145.0    100 ps
=========================================  ===============  ===============  =========

The trim closed the tap spread at the slow corner and took 47 ps off the
worst flat setup, from the top into the east lanes. The fast corner's taps
still spread 32.6 ps, since a trim buffer is slower at the slow corner than
the wire it makes up for at the fast one (review case CT4-1). The skew
across the levels is now the top's own registers' spread. The worst flat
path's stage from ``place5446`` (a ``BUFx5`` in the center band) to the
lane's first input buffer takes 629 ps.

The picture ``runs/top_eco_2_gds.png`` is the merged GDS of the finished top.

What was not done
-----------------

- The slew pins and the port skew were not repaired. The ECO cannot place a
  repeater over the lanes, and the port registers are not balanced apart
  from the rest of the top's tree.
- The fast corner's taps were not trimmed, and the trim buffers were timed
  with both corners loaded (review cases CT4-1 and CT4-5).
- The partitions were not rebuilt, and ``make signoff`` was not run from a
  clean checkout. The ECO ran on a copy of run ``top_route_6``'s build
  folder, with ``ECO_CHECK_BEFORE = 0`` in its third try, since the first try
  had made those checks.
