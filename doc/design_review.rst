Lobelia-MCS design review
=========================

The plan of Lobelia-MCS was reviewed against its requirements before design
work began. Each case below is a fault shown with a concrete failing case,
with the fix now in the specification and the test or run that covers it.
Cases DR-1 to DR-11 come from the first review. Cases R2-1 to R2-3 were found
by reading the plan again after those fixes. The fix of R2-1 replaces the fix
of DR-5.

Each test, run and check named under "Covered by" has been run, except
where a case says otherwise. The runs that give figures are named in the
case.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A step row with eight 16-bit fields and a 6-bit time index needs 134
       bits, and the step table row has 128.
     - medium
     - The row holds three time weights. The lane forms the second value
       weight as one minus the first, which is exact for cubic Hermite
       weights, so a row is 118 bits.
     - the model's self-checks, ``workload``, ``edges`` (a time weight at
       full scale)
   * - DR-2
     - In the first step of a run a lane reads state words that nothing has
       written. Four-state simulation gives unknown requests and grants, and
       a second run carries on from the first.
     - high
     - In step 0 the lane takes the start state from ``START_SPOT`` and zero
       in place of the SRAM word.
     - ``tworuns``, the four-state reset simulation
   * - DR-3
     - Two 32-bit register writes to one 64-bit node or 128-bit row overwrite
       each other, because the macros have one write enable and no mask. The
       platform's macro models also OR a write into the old word.
     - high
     - The register file stages the lower words and writes the whole word
       with the last one. The project supplies whole-word models of the three
       macros.
     - ``registers``, also on the synthesized and final netlists
   * - DR-4
     - A core reset leaves two entries in a lane's variate FIFO, whose clock
       gate is closed, while the top's credit count is reset. An entry is then
       overwritten after the reset.
     - high
     - The clock-gate wrapper opens while its local reset is asserted.
     - ``core_reset``, ``host_reset``, ``min_resets``
   * - DR-5
     - ``var_ready`` has a synchronous reset, so a reset asserted between two
       edges lets the generator count a transfer on the next edge that the
       block then discards. ``res_valid`` and ``host_ack`` behave the same.
     - medium
     - Replaced by the fix of R2-1. A transfer on an edge before the reset
       takes effect is now an ordinary transfer.
     - ``reset_phase``
   * - DR-6
     - A host-written time index of 63 wraps *j* + 1 to column 0, and knots
       written out of order give a negative *u*.
     - low
     - The lane saturates *j* at 62. The interval is the count of knots at or
       below *x*, minus one, limited to 0 to 30, and *u* is clamped to 0 to 1.
     - ``edges``
   * - DR-7
     - The top had no horizontal layer to cross the 176 um tall surface, while
       at least 424 top wires (variates, step rows, results, configuration)
       must cross it.
     - high
     - Top signals route on M6 and M7 over the partitions, about 600 M6
       tracks over the surface are kept clear of via stacks, and repeaters
       and pipeline registers sit in the channels.
     - the floorplan check in CI (routing layers, keep-outs), the top's
       routing in runs ``top_route_2`` and ``top_route_3``
   * - DR-8
     - Interval encoding, bank residues, pairwise compares, grant and address
       multiplexer after one register take 1,537 ps in RVT at the slow
       corner, against a period of 1066.67 ps.
     - medium
     - The interval, residues and addresses are registered at edge 3 and the
       grant and multiplexed address at edge 4. The separate bank data
       register is dropped, so the loop stays at 7 cycles. The grant cone is
       mapped in LVT and SLVT.
     - placed timing of the surface, ``tests/surface`` (gather latency)
   * - DR-9
     - Over a bank row, a partition's M5 strap between two of the top's via
       stacks 20 um apart drops 1.8%, above the partition's 1%, and neither the
       top's IR run nor the partition's counts it.
     - medium
     - A partition's IR run is fed only at the landing points of the top's
       via stacks, and the stack pitch is chosen to keep the partition within
       1%.
     - the partitions' IR runs in sign-off, runs ``top_route_2`` (lane
       1.10% at its state SRAM) and ``top_route_3`` (surface)
   * - DR-10
     - The surface's 3,172 flop bits alone take 1,156 um2 as scan flops, half
       of the area that 0.12 um2 a cell gave its 20,000 cells.
     - low
     - Sizes take 0.3645 um2 for each flop and 0.09 um2 for each other cell,
       and are reworked from the first synthesis.
     - the floorplan check in CI (utilization of each level)
   * - DR-11
     - With a 78.000 um lane outline, the MX and MY copies put their M4 and M5
       pins 0.024 um off every track of the top.
     - low
     - Lane dimensions are 0.024 + 0.096 *n* um, which keeps mirrored pins
       and the center clock pin on tracks.
     - the floorplan check in CI (pin positions)
   * - R2-1
     - The plan forced ``var_ready``, ``res_valid`` and ``host_ack`` low
       straight from the asynchronously asserted reset. A reset that falls
       just before an edge moves ``var_ready`` inside the generator's setup
       window, so the generator and the block can disagree on whether a
       variate was transferred. The same holds for a result and a register
       acknowledge.
     - high
     - Reset assertion is synchronized as well as release. The three outputs
       are gated by their clock's reset synchronizer output, so they change
       only at a rising edge. The core reset is registered twice more before
       the logic, so the logic behind a port resets no earlier than the port
       closes.
     - ``reset_phase``, ``reset_transfer``
   * - R2-2
     - After the core has performed a register write, a core reset alone
       clears its completion before the host side has seen it. ``host_ack``
       falls, or never rises, while ``host_req`` is still high, and the core
       performs the write again after the reset.
     - high
     - The host side holds the request in a host-domain flag and clears it in
       the edge where it raises ``host_ack``. ``host_ack`` stays high until
       ``host_req`` falls. The minimum core reset of 24 cycles covers the
       19.3 ns in which the flag clears.
     - ``reset_transfer``, ``core_reset``
   * - R2-3
     - The taps were matched within 25 ps, but each partition's own tree and
       the top's branches were free to insert different delays. A lane
       register and a surface or top register on one crossing could differ
       by more than the partition budgets allowed, and the minimum input
       delay left out the launching register's deviation, so hold fixed by
       budget could still fail in flat timing.
     - high
     - Every register's clock pin, in the partitions and the top, arrives
       within 30 ps of a common target at the slow corner (550 ps planned)
       and within 20 ps of its own target at the fast corner. The input min
       delay includes that deviation and is −40 ps.
     - flat timing and the clock scripts (``scripts/flat_timing.tcl``,
       ``scripts/clock_figures.tcl``), run on the routed tops of
       ``top_route_2`` and ``top_route_3``; the skew (270.9 ps in
       ``top_route_3``) and flat hold are not yet met

Clock tree changes of the fourth pass
-------------------------------------

The changes to the Clock tree section for the fourth pass (the SRAMs' leaf
buffers and the top's moved clock buffers) were reviewed twice against the
requirements, each time by a reviewer given only the requirements and the
changed section. Cases CT1-1 to CT1-4 come from the first review, CT2-1 to
CT2-7 from the second, which read the section as revised after the first.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CT1-1
     - An SRAM buffer placed beside the pin leaves the whole 70 to 83 um wire
       on the net above the leaf, so the far banks keep their late arrival and
       the parent net's other leaves slow down.
     - high
     - The buffer stands halfway between the leaf's buffer and the pin, so
       that neither net carries more than half of the wire.
     - the surface's views of run ``top_route_4`` (SRAMs among the registers
       whose arrival they record)
   * - CT1-2
     - An SRAM joined to the nearest leaf by distance alone could land on a
       leaf behind another clock gate and lose edges.
     - high
     - The leaf must trace back to the SRAM's own clock net, gated or free,
       which the script already required; the section now says so.
     - sign-off's equivalence check of each level
   * - CT1-3
     - A wire-heavy SRAM branch scales less than the cells between corners
       and can leave the fast corner's window.
     - medium
     - The halfway buffer makes the branch mostly cell delay. Each level's
       views record its arrivals at the fast corner too.
     - the views of run ``top_route_4``; the fast window is not checked by any
       script
   * - CT1-4
     - A buffer every 40 um at the top makes arrival follow distance.
     - medium
     - The spacing is not used (it changed the arrivals by under 1 ps,
       ``runs/top_clock_1.rst``).
     - ``top_clock_1``
   * - CT2-1
     - Moving every far clock buffer could move the H-tree's root and taps.
     - high
     - Only the builder's buffers that drive register clock pins move. The
       H-tree's buffers, dont-touch cells and the SRAM leaf buffers stay.
     - the moved-buffer lines of the top's clock-tree log, run ``top_route_4``
   * - CT2-2
     - A moved buffer leaves the long wire on the clock gate's output, which
       drives it weakly, and nothing rebalances the registers after the
       repairs.
     - medium
     - Open. The gate stays in place. Its registers' arrivals are read in
       flat timing and the clock figures.
     - not covered; open in ``signoff/pending`` under the clock figures
   * - CT2-3
     - If a far SRAM's nearest leaf is driven by its clock gate, the net
       above is ungated and the SRAM would be clocked every cycle.
     - high
     - The parent net is taken only through a buffer. Where the leaf's driver
       is no buffer, the SRAM joins the leaf itself.
     - sign-off's equivalence check; no level has this case today
   * - CT2-4
     - The far banks' arrival is not balanced after they join.
     - medium
     - Their arrivals are recorded at both corners in the views. No step
       fails a level on them.
     - the surface's views of run ``top_route_4``
   * - CT2-5
     - The top's move could pull an SRAM's halfway buffer back onto the SRAM.
     - medium
     - The move runs after the SRAMs join and leaves their buffers alone.
     - the top's clock-tree log, run ``top_route_4``
   * - CT2-6
     - The fast corner's ±20 ps window does not follow from the slow one for
       wire-heavy branches, and no step balances at the fast corner.
     - medium
     - Open. The fast target is not yet set.
     - not covered
   * - CT2-7
     - With 5% OCV the latest register at 580 ps reads 609 ps, above the
       595 ps limit.
     - low
     - Open. The clock figures measure insertion without derates.
     - not covered

Clock branch balance of the fifth pass
--------------------------------------

The branch balance added to the Clock tree section for the fifth pass
(``flow/scripts/clock_branch_balance.tcl``) was reviewed once, by a reviewer
given only the requirements, the changed section and the script. Its cases
are CT3-1 to CT3-8. The reviewer ran no tool. None of the fixes below is
made yet, and run ``top_route_6`` was built with the script as reviewed.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CT3-1
     - The SRAMs' clock pins are in neither the target nor a branch's latest
       arrival, so an SRAM whose leaf buffer hangs above a delayed leaf misses
       the delay and arrives early.
     - high
     - Open. Count the SRAM clock pins with the registers.
     - the step table SRAM's arrival in the clock figures of run
       ``top_route_6``, where that run has them
   * - CT3-2
     - Registers are found by master name (``DFF*``, ``SDFH*``), and the walk
       stops at any clock cell that is neither a buffer nor a clock gate.
     - medium
     - Open. Take the registers from the timer and stop on an unknown clock
       cell. The top has only these two register kinds today.
     - not covered
   * - CT3-3
     - The target is the level's own quantile, not the plan's 550 ps, a one
       buffer step may overshoot a branch that is only 16 ps early, and the
       script never fails on its result.
     - high
     - Open. The clock figures across levels (``make clock-figures``) judge
       the result against the limits.
     - ``make clock-figures`` on run ``top_route_6``, where that run has them
   * - CT3-4
     - Every ``delaybuf_*`` instance is removed, but only one clock is
       balanced again, so ``host_clk``'s delay buffers would be lost.
     - medium
     - Open. Remove only the delay buffers in the balanced clock's fan-out.
     - not covered
   * - CT3-5
     - Joining a removed buffer's loads to the net above adds load without
       new buffering, and the added chains are stacked on the node's corner
       and timed without wire until legalization moves them.
     - medium
     - Open. The stage's repair and legalization follow the hook, and
       sign-off's clock slew check reads the routed result.
     - the clock slew of run ``top_route_6``'s sign-off, where it has one
   * - CT3-6
     - The balance reads the slow corner only, and a buffer chain does not
       scale across corners as the gate and wire delay it matches.
     - medium
     - Open. The fast corner's target is not set (see CT2-6).
     - not covered
   * - CT3-7
     - A delay ahead of a clock gate switches every cycle, and the script
       sets no limit on the number of buffers.
     - low
     - Open. The top's count was 101 in run ``top_route_6``.
     - sign-off's power check of the top, where it has one
   * - CT3-8
     - A node is delayed only when its input net is marked as a clock net but
       blocks its children whatever its net, and the quantile is not checked.
     - low
     - Open. Use one test for both roles and check the quantile.
     - not covered

Route ECO clock changes of the sixth pass
-----------------------------------------

The tap trim and the clock wire buffers that the top's route ECO adds
(``flow/scripts/route_eco_tap_trim.tcl``,
``flow/scripts/route_eco_clock_wire.tcl``, described in the Clock tree
section of the specification) were reviewed once, by a reviewer given only
the requirements, the changed section and the scripts. Its cases are CT4-1 to
CT4-8. The reviewer ran no tool. Run ``top_eco_2`` was made with the scripts
as reviewed.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CT4-1
     - The trim sizes its chains at the slow corner, where a ``BUFx4`` adds
       about 25 ps, but the taps differ by routed wire at both corners, so the
       fast corner's taps may stay apart by more than 25 ps.
     - high
     - Open. Choose each chain against the worse of the two corners, each
       timed in a session of its own. The case holds: after the trim the taps
       spread 6.7 ps at the slow corner and 32.6 ps at the fast one.
     - the fast corner's tap spread in ``make clock-figures`` of run
       ``top_eco_2``
   * - CT4-2
     - Inserting a buffer drops the extracted parasitics of the H-tree arm
       above it, so the ECO's repairs time the lanes' clocks on Steiner
       estimates of those arms.
     - high
     - Open. Route and extract the clock changes in a pass of their own before
       the setup and hold repairs. In run ``top_eco_2`` the check after the
       route read setup -22.1 ps against -3.1 ps on the estimates, and hold
       +8.6 ps against +10.0 ps.
     - the checks after the ECO's route, one corner a session, and sign-off
       of run ``top_eco_2``
   * - CT4-3
     - The target is the latest tap, not the register arrival target less each
       partition's mean insertion, so the lanes move later while the top's own
       registers stay, which can cost setup on lane-to-top paths and hold on
       top-to-lane paths.
     - high
     - Open. Set each tap's target from the register arrival target and align
       the top's registers in the same ECO. In run ``top_eco_2`` no lane-to-top
       or top-to-lane group lost its sign: the worst lane-to-top setup went
       from +174.8 to +144.6 ps and top-to-lane hold from +270.1 to
       +214.8 ps, while top-to-lane setup rose from -126.8 to -79.9 ps.
     - ``make flat-timing`` of run ``top_eco_2``
   * - CT4-4
     - Nothing in the change fails: the trim stops quietly at eight buffers,
       its end figure comes from pin loads before routing, and the clock wire
       repair never measures again.
     - medium
     - Open. Measure tap spread and clock slew after the ECO's route and fail
       over the limits. ``make clock-figures`` judges the spread today.
     - not covered
   * - CT4-5
     - The trim reads ``arrival_max_rise`` with both corners loaded, where
       several corners in one session can mix their clock latencies.
     - medium
     - Open. Time the taps with one corner loaded.
     - not covered
   * - CT4-6
     - A clock wire buffer takes only the slow sinks and leaves their siblings
       on the old net, so the registers under them move against the rest with
       no balance after.
     - medium
     - Open. Buffer the whole net in series and balance below it. The top no
       longer uses the step (``ECO_CLOCK_WIRE``), after its second try in run
       ``top_eco_2`` raised the slew behind it from 435 to 993 ps.
     - the second try of run ``top_eco_2``
   * - CT4-7
     - The 256 ps threshold is far above the 60 ps register clock pin limit,
       and one buffer halfway is never checked again.
     - medium
     - Open. Sign-off's clock slew check holds the register clock pins, and
       its data slew check the clock buffers' inputs. The top does not use
       the step.
     - sign-off of run ``top_eco_2``
   * - CT4-8
     - The halfway point can fall over a partition or an SRAM, and the trim
       buffers are stacked on the tap buffer's site, so legalization can move
       them several um.
     - low
     - Open. Place each new buffer on a free site along the routed path and
       fail when legalization moves it far. The case holds: the second try of
       run ``top_eco_2`` legalized ``net6781_wire`` 57 um back beside its
       driver.
     - the second try of run ``top_eco_2``

Route ECO clock moves of the seventh pass
-----------------------------------------

The clock moves that the top's route ECO makes
(``flow/scripts/route_eco_clock_moves.tcl``, ``flow/lobelia_mcs/clock_moves.tcl``,
described in the Clock tree section of the specification) were reviewed
once, by a reviewer given only the requirements, the changed section and the
scripts. Its cases are CT5-1 to CT5-9. The reviewer ran no tool. The review
saw the first form of the step, which moved the loads in the same session as
the trim and the repairs. Case CT5-2 led to the moves pass of its own before
the second try of run ``top_eco_3``.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CT5-1
     - The moves name instances that the tree builder and the resizer made in
       run ``top_route_6``. A rebuild renumbers them, so the ECO stops on a
       missing pin or, worse, moves whatever now carries the name.
     - high
     - Done in part. The moves find their loads by register and clock gate
       names and their donors in the tree around them (up, leaves and late
       moves), check the pin and register counts that the list gives, and the
       late move fails if its loads clock a register that it does not name.
       On run ``top_route_6``'s route they resolve to the same 12 donors and
       loads as the names did. The late move's donor is the nearest ungated
       ``clk`` buffer to a fixed point, and its chain length was measured on
       that run only. No rebuilt top has run the moves.
     - resolve-only moves pass on run ``top_route_6``'s route
   * - CT5-2
     - The STA times a moved net on its pins alone, and the trim and every
       repair ran on those optimistic clocks in the same session.
     - high
     - Done. The ECO runs a moves pass of its own (``ECO_PASS = moves``),
       which routes its changes, and the repair pass trims and repairs on
       that route's extraction.
     - second try of run ``top_eco_3``
   * - CT5-3
     - The step targets the slow corner and a group's mean arrival only, and
       not at all where a move gives its count of delay buffers.
     - high
     - Open. The run record gives every moved group's earliest and latest
       register at both corners against the mean, measured after routing,
       but the ECO does not fail on them.
     - run ``top_eco_3``, port register tables
   * - CT5-4
     - The moves aim at the mean before the trim, and the trim then shifts
       the partitions' registers against the moved ones.
     - medium
     - Partly done. The repair pass reads the SDC again after extraction, so
       its port budgets count from the mean of the moved and trimmed route.
       The moves still aim at the mean before the trim.
     - second try of run ``top_eco_3``
   * - CT5-5
     - Moved registers share less clock path with their neighbors, so hold
       with OCV at the fast corner gets worse, also into the lanes.
     - medium
     - Open. The repair pass repairs hold on the moved route, and sign-off and
       the flat check judge it. No group was moved together with all the
       registers that launch into it.
     - sign-off and ``make flat-timing`` of run ``top_eco_3``
   * - CT5-6
     - The setup repair keeps the hold buffers on the variate inputs while
       their capture clock moves earlier, and the word gate's enable check
       is not reported.
     - medium
     - Done in part. The route ECO's closing pass removes hold buffers from
       paths that fail setup at the slow corner while the fast corner's hold,
       timed one corner a session, stays above a target
       (``flow/scripts/route_eco_unbuffer.tcl``). Sign-off judges the gating
       checks, which are not reported on their own.
     - run ``top_eco_4``
   * - CT5-7
     - A second-level gate tree buffer now drives the registers of its two
       leaves directly, and no step checks the slew of the merged nets.
     - medium
     - Open. Sign-off's clock slew check holds the register clock pins.
     - sign-off of run ``top_eco_3``
   * - CT5-8
     - The chain stands at one fixed point, its displacement after
       legalization is not checked, and its nets get no clock rule.
     - low
     - Open.
     - not covered
   * - CT5-9
     - Loads are not checked for partition pins or H-tree cells, and driver
       removal goes one level up only. Two files quoted different figures for
       one measurement.
     - low
     - Open, apart from the quotes, which now give the aimed and the routed
       arrival.
     - not covered

Access gate move of the ninth pass
----------------------------------

The up move past the branch balance buffers, the removal of buffers left
driving nothing up the chain, and the top's access gate move
(``flow/scripts/route_eco_clock_moves.tcl``, ``flow/lobelia_mcs/clock_moves.tcl``,
described in the Clock tree section of the specification) were reviewed once,
by a reviewer given only the requirements, the changed section and the
scripts. Its cases are CT6-1 to CT6-8. The reviewer ran no tool. The rebuilt
top of run ``clean_checkout_2`` was made with the scripts as reviewed.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CT6-1
     - The move takes away every balance buffer ahead of the gate, however
       many a rebuild puts there, and never compares the registers' arrival
       with the mean before or after, so they can end far early.
     - high
     - Done in part. Since the tenth pass the entry acts only when its
       registers are predicted more than 30 ps after the mean, and is undone
       when they would land more than that ahead of it. The number of
       buffers passed is not expected.
     - run ``clock_moves_prediction_1``, where the access registers of run
       ``clean_checkout_2``'s tree arrive 40 ps early and the gate stays
   * - CT6-2
     - A pin that no matching buffer drives stays where it is but still
       counts toward the expected pins, so the move can do nothing quietly.
     - medium
     - Open. Count only the pins that move, and fail on a pin that stays
       unless the move allows it.
     - the moves log of run ``clean_checkout_2``
   * - CT6-3
     - The earlier gate takes hold slack from the access registers' paths,
       among them the paths to the surface write registers and the scan
       shift paths, and the repair pass adds hold buffers for them.
     - high
     - Open. Measure the fast corner's hold after the move, one corner a
       session, in both modes, and record the hold buffers that it takes.
     - sign-off and ``make flat-timing`` of run ``clean_checkout_2``
   * - CT6-4
     - The removal now climbs the chain and stops only at a port, the donor
       net or a net with other loads, so it could reach an H-tree buffer.
       The resolve-only run does not remove anything.
     - medium
     - Open. Stop at ``htree_*`` cells, clock gates and any cell that is no
       buffer, and expect a count of removed cells. The moves pass of the
       trial on run ``top_route_6``'s route removed five buffers, none of
       them an H-tree buffer.
     - the moves logs of runs ``top_eco_5`` and ``clean_checkout_2``
   * - CT6-5
     - The gate's enable check and the paths into the access registers lose
       the time that the move takes out, and neither is reported.
     - medium
     - Open. Sign-off's gating and setup checks judge them.
     - sign-off of run ``clean_checkout_2``
   * - CT6-6
     - The donor net takes the gate's pin with its other loads, and no step
       checks its slew after the route.
     - medium
     - Open. Sign-off's clock slew check holds the register clock pins, and
       its data slew check the clock buffers' inputs.
     - sign-off of run ``clean_checkout_2``
   * - CT6-7
     - ``levels`` and ``past`` together, a level count that is not a
       positive whole number, or a walk past shared buffers are not
       rejected.
     - low
     - Open.
     - not covered
   * - CT6-8
     - The removal follows only nets typed as clock nets, so a buffer on a
       net that the flow made as a signal net would stay, driving nothing.
     - low
     - Open. In the moves pass of the trial on run ``top_route_6``'s route
       both balance buffers were removed.
     - the moves log of run ``top_eco_5``

Predicted clock moves of the tenth pass
---------------------------------------

The clock moves judged on predicted arrivals and slew, the route ECO
stage's checksum stamp, and the partition and clock gate views copied on
content (``flow/scripts/route_eco_clock_moves.tcl``,
``flow/lobelia_mcs/clock_moves.tcl``, ``flow/lobelia_mcs/config.mk``,
``flow/flow.mk``, ``flow/scripts/write_views.tcl`` and
``scripts/liberty_icg.py``, described in the Clock tree section of the
specification) were reviewed once, against the requirements, that section
and run ``clock_moves_prediction_1``. Its cases are CT7-1 to CT7-9. The
reviewer read the scripts and the run records and ran no tool. The top of
run ``clean_checkout_3`` was made with the moves as reviewed, before the
fixes to CT7-2, CT7-7 and CT7-8.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CT7-1
     - A prediction adds the estimated change to the extracted arrival, so it
       keeps the estimate error of the net that a move takes its registers
       off. On run ``clean_checkout_2``'s tree the collector's registers
       estimate 80.8 ps ahead of their extraction, so behind their chain they
       are predicted about 80 ps late, and the access registers, which
       estimate 17.5 ps behind, are predicted 17.5 ps early.
     - high
     - Open. Anchor each prediction at the donor. Take the donor pin's
       extracted arrival, add its estimated change since the start, and add
       the estimated delay from the donor pin to the registers, so that the
       net the registers leave drops out.
     - the estimates of run ``clock_moves_prediction_1``, with no routed
       comparison
   * - CT7-2
     - The views are now copied only when they change, but of the views only
       the partitions' LEF is a prerequisite of the top's stages. A partition
       rebuild that changes its Liberty views or its recorded clock
       insertion and keeps its LEF, as a VT swap does, leaves the top's
       clock trim, route ECO and finish as they were, since the stamp hashes
       no view either. The same holds for the clock gate Liberty copies.
     - high
     - Done in part. The route ECO stamp hashes both partitions' views and
       the clock gate copies, so the ECO runs again when they change. The
       top's clock tree stage, which reads the partitions' clock insertion,
       is not restarted.
     - not covered
   * - CT7-3
     - The slew guard reads the Steiner estimate at the wire scale that was
       chosen for arrivals and holds it to an absolute 60 ps. On run
       ``top_route_6``'s tree it undid the word gate move on 103.1 ps, which
       routed within limits in run ``top_eco_5``. On run
       ``clean_checkout_2``'s tree the valid and ready move estimated 156.6 ps
       against 214 ps routed, so a move that routes to about 80 ps passes.
     - medium
     - Open. Predict the slew as the arrival is predicted, from the extracted
       slew at the donor net's own loads plus the change that the estimates
       show there, at the slow corner only. Then check every kept entry's
       clock pins on the extraction that the repair pass reads, and fail
       above 60 ps with the entry named.
     - entries 2 and 4 of run ``clock_moves_prediction_1``, against runs
       ``top_eco_5`` and ``clean_checkout_2``
   * - CT7-4
     - A chain with its own count of delay buffers always counts as earlier,
       so it stays while it makes its registers later, from 505.0 to
       534.3 ps on run ``top_route_6``'s tree and from 523.2 to 551.0 ps on
       run ``clean_checkout_2``'s. The code still undoes such a chain when it
       lands more than ``late_by`` ahead of the mean, where the
       specification says that the chain is judged on slew only.
     - medium
     - Done in part. The specification now gives the test that the code
       makes, slew and landing ahead of the mean. Judging the chain on its
       arrival waits for CT7-1.
     - entry 1 of run ``clock_moves_prediction_1`` on both trees
   * - CT7-5
     - The guard times only the entry's own registers and moved pins. The
       registers behind the donor net's other loads take the added pins and
       wire, and a move that makes them later, or takes one of their port
       registers out of the 53.3 ps window, stays whenever the entry's own
       registers gain 2 ps within the slew limit.
     - medium
     - Open. Add the registers behind every donor net to the arrival and
       slew check, and undo an entry that takes any of them later by more
       than a set margin or out of the port window. Case CT6-6 covers the
       donor net's routed slew, not this decision.
     - not covered
   * - CT7-6
     - The wire scale of 0.75 was chosen so that the estimated mean comes
       nearest the extracted one. A prediction uses only the change in the
       estimates, in which that offset cancels, and no prediction has been
       compared with a routed move, so the scale that sets every chain
       length and every decision is unchecked.
     - medium
     - Open. Choose the scale on the moved registers. Compare the
       predictions on run ``top_route_6``'s tree, entry by entry, with the
       routed moves pass of run ``top_eco_5``, which made the same entries
       on that tree.
     - not covered
   * - CT7-7
     - The stamp leaves out ``flow/flow.mk``, which gives the ECO its
       don't-use list, settings given on the make command line (for example
       ``ECO_UNROUTE_NETS`` or a trial ``ECO_CLOCK_MOVE_WIRE_SCALE``), the
       platform's ``setRC.tcl`` that the moves now parse, the stock flow's
       load and Liberty scripts, and the sign-off SDC procedures that give
       the mean. After a change to any of them the stage reports that the
       top is already repaired from these inputs.
     - medium
     - Done in part. The stamp hashes ``flow/flow.mk``. Settings on the
       command line, the platform's files, the stock scripts and the sign-off
       procedures are not hashed, and the specification says so.
     - not covered
   * - CT7-8
     - The recipe truncates the stamp before it hashes the two databases. A
       run stopped in those seconds leaves an empty stamp, and the next run
       takes the repaired route for a new one, repairs it again and moves it
       over ``5_2_route_pre_eco.odb``, so the detailed route is lost. A stop
       while the saved route is copied back, before the stamp is removed,
       leaves a partial route that every later run takes as new.
     - medium
     - Done. The stamp is removed before the saved route is copied back and
       is written to a temporary file that is renamed when complete. A run
       stopped in between leaves no stamp, and the next run takes the saved
       route as its input.
     - a stand-in flow whose passes copy their input, stopped once in the
       first pass
   * - CT7-9
     - A kept entry removes its dead drivers after the last estimate, so the
       next entry's arrival, mean and slew before its moves are timed on a
       donor net whose estimate still carries the removed buffers' wire.
       Entry 3 follows entry 2 on the same 64 registers, so it starts from a
       later arrival than the kept netlist gives, which eases its 2 ps test
       and its slew test.
     - low
     - Open. Estimate again after the removal, and print the kept entry's
       prediction from that estimate, so that the log and the next entry see
       the netlist that stays.
     - not covered

Clock strays, clock repeaters and hold buffer guard of the eleventh pass
------------------------------------------------------------------------

The moves pass's stray register and clock repeater steps and the closing
pass's hold buffer guard and sizing (``flow/scripts/route_eco_clock_strays.tcl``,
``flow/scripts/route_eco_repeaters.tcl``, ``flow/scripts/route_eco.tcl``,
``flow/scripts/route_eco_unbuffer.tcl``,
``flow/scripts/route_eco_unbuffer_measure.tcl`` and the top's settings,
described in the Clock tree section of the specification) were reviewed
once, against the requirements, the Clock tree and Slew limit sections of
the specification and the changed scripts with their diff. The reviewer
read the scripts, the clock buffer list and the OpenSTA source of the
drive resistance, and ran no tool. Its cases are CT8-1 to CT8-10. Run
``clean_checkout_6`` was made with the steps as reviewed.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CT8-1
     - The stray step notes arrivals on the routed tree before the clock
       moves and acts on them after. A leaf that a move entry delayed or
       moved can then be later than the register it takes, and the collector
       register that the step was written for sits on the queue 1 leaves that
       the late entry hangs on the east band's chain. Nothing judges the
       result.
     - high
     - Open. Take the arrivals after the moves from the estimates that judge
       them, pass over the registers and nets that an entry touched, and put
       a pin back where its predicted arrival leaves the entry's window.
     - the ``Clock strays`` lines of run ``clean_checkout_6``'s moves pass,
       with no arrival check of the moved register
   * - CT8-2
     - The window bounds the new leaf's arrival against the register's own,
       never against the mean, and the stub to the new leaf is not
       predicted. A register ahead of the mean can end 50 ps ahead of it, a
       port register outside the port window, and the paths it launches lose
       hold.
     - high
     - Open. Predict the pin's arrival and slew at both corners from the new
       leaf, and hand the register over only within 20 ps of the mean at the
       slow corner and 12 ps at the fast one.
     - sign-off's port skew and hold on run ``clean_checkout_6``, for its one
       handover only
   * - CT8-3
     - The 55 ps trigger lies under the moves' own slew guard and takes every
       register of an overloaded leaf, not only those at the end of a stub.
       The receiving leaves take loads without limit but 24 pins, and an
       emptied leaf buffer stays.
     - medium
     - Open. Take as strays only registers well beyond their leaf's median
       distance, allow two handovers a receiving leaf, and remove a leaf
       buffer left without loads.
     - not covered
   * - CT8-4
     - The root walk passes inverters without counting them, so a leaf behind
       an odd number of inverters matches, and two nets without a root
       match each other. A clock gate's clock pin could be handed on with its
       gated tree where its view models it as a register.
     - medium
     - Open. Return the inverter parity with the root, count an empty root
       as no match, leave out clock gates, and compare the clocks that the
       STA gives both pins in both modes.
     - not covered
   * - CT8-5
     - For an ungated register any leaf of the ``clk`` tree within 30 um
       qualifies, one on another H-tree branch too, so the register shares
       less clock path with its neighbors and loses hold under the 5% OCV.
     - medium
     - Open. Accept only a leaf under the same parent net as the register's
       own leaf, or one level up, and log the change of common clock path.
     - not covered
   * - CT8-6
     - The repeater point is chosen by the straight distances to the driver
       and the load, not by the route's length on either side, so on a
       detoured route it can leave two thirds of the wire behind the
       repeater. The bound of half the straight span also accepts uneven
       splits on a straight route.
     - medium
     - Done. The repeaters measure the route's length from the driver's and
       the load's pins along the decoded wire, take the free point nearest
       the middle, and stay off a net where either side would carry more
       than 80% of the route. Both lengths are printed.
     - the route splits in the closing pass log of run ``clean_checkout_7``
   * - CT8-7
     - The free point test checks only the point that becomes the cell's
       corner against the partition and macro boxes, so a repeater just
       outside a partition overlaps it, and halos, straps and full channels
       are not seen. Legalization then moves it, and the distance is printed
       but not acted on.
     - medium
     - Open. Test the whole cell box with the halo against the blocked
       boxes, and remove a clock repeater that legalization took more than
       5 um from its route.
     - the legalized distances in the route ECO logs (0.1 um for the clock
       repeater of run ``clean_checkout_6``)
   * - CT8-8
     - Partition clock pins are clock inputs too, so a tap net of the H-tree
       could take a repeater that the trim then times as the tap. Each
       repeater moves the registers behind it by its delay less the wire
       delay it saves, after the moves were judged, and nothing predicts or
       undoes that.
     - medium
     - Open. Leave out nets driven by an H-tree buffer or loading a partition
       or SRAM clock pin, and predict the registers behind each repeater
       with the moves' estimator.
     - tap spread and skew figures of run ``clean_checkout_7``, whose moves
       pass is that of run ``clean_checkout_6`` (taps within 9.8 ps)
   * - CT8-9
     - Hold losses add up per chain, and a chain follows setup paths, not
       hold paths. Two buffers on one hold path that lie on different setup
       chains each pass with their own loss while the path together ends
       under zero, and no hold repair follows the closing pass.
     - high
     - Open. List the hold buffers on each buffer's worst hold path in the
       fast session and charge a loss to every change that shares one, then
       time the chosen set again and undo a change whose hold falls under
       the target.
     - sign-off's fast hold on runs ``clean_checkout_6`` and
       ``clean_checkout_7``, which passes. The flat check of run
       ``clean_checkout_7`` finds ``word_sampled[46]``, whose hold buffer the
       closing pass took off with 24 ps of hold predicted, 1.4 ps short.
   * - CT8-10
     - The drive resistance is the Liberty slew at the largest load over that
       load, which overstates the delay change about three times and leaves
       out the slower slew handed on. Each change is timed alone and the
       figures are summed, and sizing up adds hold buffer area that nothing
       checks against the 10% share.
     - medium
     - Open. Time each removal in place in the slow session with the load
       moved to the input net, time the chosen set once more at both
       corners, and report the hold buffer area.
     - the hold buffer share of the level figures

Slew pass of the twelfth pass
-----------------------------

The route ECO's reading of a port's slew on its worse edge and its new slew
pass after the closing pass (commit ``fbeb75f``:
``flow/scripts/route_eco_slew_sizing.tcl``,
``flow/scripts/route_eco.tcl``, ``flow/scripts/route_eco_repeaters.tcl``,
``flow/flow.mk`` and the top's settings, described in the Slew limit
section of the specification) were reviewed once, against the
requirements, the Slew limit and Hold buffers sections of the
specification and the parts of its Clock tree section that the route ECO
touches, with run ``clean_checkout_8``'s route ECO logs as the evidence.
The reviewer read the scripts, the makefile, the settings and the logs, and
ran no flow or timing tool. Its cases are CT9-1 to CT9-7. Run
``clean_checkout_8`` was made with the change before the review, and none
of the cases is fixed yet.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CT9-1
     - The slew pass routes the halves of its own repeaters with the same
       layer settings that gave the closing pass's half on
       ``host_rdata[28]`` 99 um of M3, and no pass follows it. The check
       after the pass only reports, so a half that comes back over the limit
       leaves the stage passing with its stamp written, and the next make
       takes the route as already repaired. The review read the worst pin
       of run ``clean_checkout_8``, 314.9 ps at SS, as one of the halves of
       116 and 115 um. It is ``place6020/A``, and a probe of the final
       database at the slow corner gave the halves 49.1 and 36.2 ps at their
       loads, so the case is rated medium here, where the review gave high.
     - medium
     - Done in part in ``ba8a92c``. The check after each pass returns its
       counts of pins over the slew and capacitance limits and fails on a
       log without them, and the last pass fails before the stamp is
       written when any corner has such a pin. Still open: keep the
       repeater nets of both passes off M2 and M3 with a layer range for
       those nets ahead of the incremental global route, or place the slew
       pass's repeater so that each half passes at M3's resistance.
     - A stand-in run on run ``clean_checkout_8``'s settled route, whose
       check reported three slew pins a corner, failed the stage with exit
       status 2. Sign-off's data slew check on run ``clean_checkout_8``
       passes at 314.9, 290.4 and 288.1 ps at SS, TT and FF.
   * - CT9-2
     - The slew pass routes again nets that passed, with no watched margin.
       Every net of a resized or copied driver is unrouted, its input net and
       every load of its output net among them, while the pass watches only
       the pins over 320 ps (its watch margin is 0). A pin at 300 ps on the
       input net of a driver that the pass sizes can come back over the limit
       after the route, and no pass follows. The comment above the pass says
       that nets that passed are not routed again, which holds only for a
       repeater on a two-pin net.
     - medium
     - Open. In the slew pass, watch at the 20 ps margin every pin of the
       nets that the pass will unroute, the input and output nets of each
       twin it takes and of each copy, and keep the margin at 0 only for the
       nets that stay routed.
     - Not covered. The slew pass sized and copied no driver in run
       ``clean_checkout_8``, so this branch has not run on a route.
   * - CT9-3
     - The slew pass also splits the long hops of failing setup paths.
       ``route_eco_repeaters.tcl`` adds each hop whose wire takes more than
       ``ECO_REPEATER_WIRE_DELAY`` (50 ps) whenever it runs for data nets,
       though its comment names the closing pass, and the slew pass inherits
       the setting. Where the closing route fails setup, the slew pass puts
       repeaters on nets within the slew limit, halves of the closing pass's
       repeaters among them, found in a session that times both corners
       together. The plan says that the pass splits only the pins over the
       limit.
     - medium
     - Open. Run the hop step in the closing pass only (``$eco_pass eq
       "closing"``), or state in the plan that the slew pass splits hops as
       well and give it a setting of its own.
     - Not covered. The slew pass found 0 long hops in run
       ``clean_checkout_8``, since its input met setup at +2.3 ps.
   * - CT9-4
     - Nothing holds the slew pass's changes to the setup and hold margins.
       Its sizing chooses a twin by slew alone, so a faster driver can take
       fast hold under the 5 ps that the closing pass's hold buffer removal
       leaves, and its repeaters are placed without a look at setup slack.
       The check after the pass reports setup and hold and fails on neither.
       In run ``clean_checkout_8`` slow setup fell from +2.9 ps after the
       closing pass to +1.4 ps after the slew pass, worst from ``res_ready``
       to ``u_result_collector.res_data[28]``, a path that the pass's one
       repeater is not on.
     - medium
     - Open. Time each twin and repeater of the slew pass as the unbuffer
       step does, slow for setup and fast for hold in sessions of their own,
       and take it only where setup stays at 0 ps or more and fast hold at
       5 ps or more. Make the check after the last pass fail on negative
       setup or hold.
     - Sign-off's setup at SS (+5.2 ps) and fast hold (+9.6 ps) on run
       ``clean_checkout_8``, which pass. Flat fast hold fails at -1.9 ps, as
       it did at -2.1 ps before the change.
   * - CT9-5
     - The slew pass leaves every clock pin over the limit. Its sizing passes
       clock nets over with a line, and the repeater step drops them without
       one, while the plan says that the pass sizes and splits each pin over
       the limit. The moves pass's clock repeaters are placed on the moves
       pass's route and no later pass judges their halves, so a clock half
       that comes back over the limit stays until sign-off.
     - low
     - Open. Give the slew pass the clock repeater step for two-pin clock
       nets over 256 ps on the closing route, with the clock net's type and
       rule as in the moves pass, or state in the plan that clock pins are
       left to the moves pass and print each one that the slew pass leaves.
     - Sign-off's data slew and clock slew checks on run
       ``clean_checkout_8``, which pass (clock slew 34.6 ps at TT against
       60 ps). No clock pin was over the limit on the closing route, so the
       case did not arise.
   * - CT9-6
     - The VT swap ECO changes cells after the route ECO's last slew and hold
       check. In run ``clean_checkout_8`` it swapped 40 cells to SLVT, 18 of
       them hold buffers, chosen on slow-corner setup alone, and neither the
       fast hold of those paths nor the slew of the nets that the swapped
       cells load is timed again before sign-off. The slew pass now leaves
       the worst data pin 5.1 ps under the limit, which leaves the swap
       little room. The swap read -18.27 ps of setup on the final database
       where the route ECO's check read +1.4 ps, so it chooses its cells on
       figures unlike the route ECO's.
     - low
     - Open. Give the swap a fast hold guard and a slew guard on the nets
       around each swapped cell, and leave a hold buffer as it is where fast
       hold would fall under 5 ps, or run the route ECO's check at both
       corners on the swapped database before sign-off.
     - Sign-off's fast hold (+9.6 ps) and data slew (314.9 ps at SS) on run
       ``clean_checkout_8``, which pass.
   * - CT9-7
     - The slew pass writes over the closing pass's evidence. Both passes
       write ``5_4_route_eco_check_after_slow.log``,
       ``5_4_route_eco_check_after_fast.log``,
       ``5_4_route_eco_route_1.log``, the route's DRC report and the
       congestion report under the same names. In run ``clean_checkout_8``
       only the slew pass's copies remain, dated 19:37 and 19:38 against the
       closing log's 19:16. The closing pass's list of pins over the limit
       and its worst setup path are lost, the run record's closing row rests
       on summary lines, and the 1.5 ps setup loss of CT9-4 cannot be traced
       to a path.
     - low
     - Done in ``ba8a92c``. The check, route, DRC, congestion and reload
       files carry the pass's name
       (``5_4_route_eco_check_after_closing_slow.log``,
       ``5_4_route_eco_closing_route_1.log`` and so on).
     - The logs of run ``clean_checkout_9``, where each pass's route log
       and check logs stand under their own names.

Lane clock root delay of the thirteenth pass
--------------------------------------------

This review covered one change, commits ``4f0d332`` and ``ba8a92c``. The lane
now delays its clock tree at the clock pin (``flow/scripts/clock_root_delay.tcl``,
sourced from ``flow/scripts/post_cts.tcl``), places its scan output buffers
at the ports (``flow/scripts/scan_stitch.tcl``), and the route ECO's last
pass now fails on a pin left over the slew or capacitance limit
(``flow/scripts/route_eco.tcl``, ``flow/scripts/route_eco_timing.tcl``). The
reviewer read the two commits, the Clock tree, Scan, Timing budgets, Slew
limit and Hold buffers sections of ``doc/specification.rst``, cases CT9-1
and CT9-7 of ``doc/design_review.rst``, ``flow/flow.mk``, the stage rules of
the stock flow's Makefile, ``post_cts.tcl``, ``top_trim.tcl``,
``top_htree.tcl``, ``route_eco_tap_trim.tcl``, ``write_views.tcl``,
``lane_pins.tcl``, ``port_buffers.tcl``, the lane and top SDCs and the
levels' settings. The evidence is the lane's logs of run
``clean_checkout_9`` up to its clock tree stage, its top's logs, the trial
of the root delay on run ``clean_checkout_8``'s placed lane, and run
``clean_checkout_8``'s build (the partitions' clock figure files in
``views``, the lane's clock tree and placement logs, the top's clock tree
and route ECO logs). No flow stage, sign-off or timing tool was run, so every figure below
is read from a log or computed from logged figures. The reviewer did not read
the stock flow's ``cts.tcl``, the sign-off sources beyond the procedure
names ``at_mean_arrival`` and ``mean_clock_arrival``, ``doc/flat_timing.rst``,
``doc/integration.rst``, the surface's flow, any database, or the lane's
logs after clock tree synthesis, since routing was still running. The load
list of the lane's clock port net was therefore not seen. The SRAM clock
pin's hookup and the shift mode's hold repair in the lane run before or
after the stages as before and gave no case. The moves and repair passes do
not fail on the new check, since only the last pass acts on the counts.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CT10-1
     - The top's clock trim is not run again when the lanes' insertion
       changes. ``top_trim.tcl`` (lines 13 to 22 and 99) reads
       ``views/mcs_lane_clock_slow.txt`` at the top's clock tree stage, but
       the top's stages depend by date on the partitions' LEF files, and the
       lane's abstract (``write_abstract_lef -bloat_occupied_layers``) does
       not change with two clock buffers. ``flow.mk`` copies only changed
       views (line 124), so ``make top-final`` runs only the route ECO again,
       whose inputs hold the views (line 73). Run ``clean_checkout_9`` was built so. The top's registers stay trimmed to the lanes' old mean (470.4
       against 468.3 ps in the top's ``4_1_cts.log``), and the lanes'
       registers now arrive about 49 ps later. Paths from the top's
       registers into the lanes (step rows, variates, configuration,
       ``res_credit``, scan inputs) lose that much hold at the slow corner
       and about 27 ps at the fast one, beyond the lanes' −40 ps input
       budget. Paths out of the lanes lose the same setup. The top's output
       setup of +52.1 ps from ``u_lane3/scan_out[1]`` to ``scan_out[13]``
       would fall to about +3 ps.
     - high
     - Make the top's clock tree stage depend on the partitions' clock
       figure files. Have ``top_trim.tcl`` write the insertions that it used
       into the top's results, and have ``top-final`` clean the top's
       clock tree stage and the stages after it when the current files
       differ. Make the route ECO fail when they differ by more than the
       trim's 8 ps tolerance.
     - Not covered. Sign-off's port skew measures the top's port registers
       only. The flat clock figures would show it, run by hand.
   * - CT10-2
     - On a fresh top build the lanes' delay comes back as tap delay. With
       the lanes about 49 ps later inside, ``top_trim.tcl`` (lines 130 to
       160) finds the surface early on estimates and puts one or two
       ``BUFx4_ASAP7_75t_L`` ahead of ``htree_surface_tap``. Until now this
       branch never acted, since the surface was late. On estimates the
       surface tap came 30 ps before the lane taps (248.7 against 278.8 ps,
       from the trim's lines in run ``clean_checkout_8``), but routed it came
       7.6 ps after them (217.6 against 209.9 and 210.1 ps in the tap trim's
       lines). ``route_eco_tap_trim.tcl`` then delays every other tap to the
       latest one (lines 50 and 67), so both lane taps take the same 25 to
       50 ps. The lanes carry the root delay and the tap delay, the top's own
       registers, trimmed to the lanes on estimates, end that much early,
       and every partition register's insertion grows by that much against
       the 595 ps limit (513.4 ps in run ``clean_checkout_8``).
     - high
     - Give the alignment one owner. Now that the lanes meet the surface
       inside, leave out the surface branch of the top's trim when the two
       partitions' clock figure files agree within half a stage. Or make
       the tap trim align register arrivals (tap arrival plus the view's
       mean insertion) instead of taps, and state in the specification
       which one the taps' 25 ps spread limit is measured on.
     - Seen in the first start of run ``clean_checkout_9``, which rebuilt
       the top from synthesis by mistake (the lane's views were new files).
       Its trim put three delay buffers ahead of the top's tree roots (top
       registers from 457.4 to 536.7 ps on estimates, lanes at 530.6 ps)
       and two ahead of ``htree_surface_tap`` (487.6 to 543.1 ps). The start
       was stopped in global routing, so nothing after the tree was seen.
   * - CT10-3
     - The target is a constant from one run and is never checked after
       routing. 275.6 ps is that run's lane estimate (216.9 ps) plus
       58.7 ps measured flat from the taps. That difference holds the 7.6 ps
       by which the tap trim left the surface tap after the lane taps, while
       the views that the top's trim reads give 189.5 against 240.9 ps, a
       difference of 51.4 ps. The lanes are therefore set about 7 ps past
       the surface, and the next route's tap residual can lie anywhere
       within the trim's 12.5 ps. The rebuilt lane of run ``clean_checkout_9`` came out of
       its tree at 227.8 ps on estimates, 10.9 ps above the run the target
       was taken from, and took two stages to 276.5 ps. Whether its routed
       mean followed is known only when its views are written, and nothing
       compares the two partitions' figure files. A rebuilt surface leaves
       the constant wrong without a message.
     - medium
     - Take the target from the surface's ``views/mcs_surface_clock_slow.txt``
       plus the lane's own offset between estimate and routed mean from its
       last views, and print both. Make ``lane-views`` fail when the two
       partitions' slow means differ by more than half a stage (12 ps) or
       their fast means by more than 10 ps. State the 51.4 ps of the views
       in the specification, not the flat 58.7 ps.
     - Not covered. ``make clock-figures`` by hand (skew across levels
       146.6 and 105.3 ps in run ``clean_checkout_8``).
   * - CT10-4
     - The fast corner is not looked at. ``root_mean_arrival`` reads
       ``arrival_max_rise`` (line 27), which with both corners loaded is the
       slow corner, and the stage count is chosen there alone. The views of
       run ``clean_checkout_8`` give the lanes 107.3 ps and the surface
       135.8 ps at the fast corner, 28.5 ps apart, against 51.4 ps at the
       slow one. At the lane's own ratio of fast to slow insertion (0.57),
       two stages give about 27 ps at the fast corner and match by chance.
       Run ``clean_checkout_8``'s tree at 216.9 ps would have taken three
       stages, about 40 ps at the fast corner and 11 ps past the surface.
       The fast skew across levels already failed at 105.3 ps.
     - medium
     - Measure the mean at both corners in ``root_mean_arrival`` and print
       both. Choose the count that keeps the worse of the slow error over
       30 ps and the fast error over 20 ps smallest, against both
       partitions' figure files.
     - Not covered. The flat clock figures at the fast corner, by hand.
   * - CT10-5
     - The scan output buffer at the port moves the long wire onto a
       functional net. The buffer takes the last flop's ``QN`` net
       (``scan_stitch.tcl`` lines 183 and 198), which also drives that
       flop's functional loads, since ``SDFHx1`` has only ``QN``. The
       serpentine starts at the south row (line 59), where ``lane_pins.tcl``
       puts the scan ports, so every chain ends at its strip's north end,
       about 100 um from its port. In run ``clean_checkout_9`` the placement repair found
       4 slew violations and put 15 buffers on 4 nets, where run
       ``clean_checkout_8`` needed 2 resizes and no buffer, which matches
       the four chain tails (the log does not name them). The last flops'
       functional paths now carry that tree, and the surface's chains keep
       the tail that the lanes were rid of.
     - medium
     - End each chain at the flop nearest its ``scan_out`` port by walking
       the strip from the north, or keep a buffer at the last flop and add
       the one at the port, so that the functional net stays short. Decide
       whether the surface sets ``SCAN_OUT_BUFFER_AT_PORT`` as well, and
       say so in the Scan section.
     - Not covered. Flat setup at the scan outputs (``make flat-timing``),
       by hand.
   * - CT10-6
     - The stages are measured where they cannot stay. Every stage is put on
       the same point, the clock pin at the die's center (lines 42, 43 and
       70), and the mean is measured with the stages stacked on each other
       before legalization. The repair that follows in ``post_cts.tcl``
       inserted 9,974 hold buffers, and ``detailed_placement`` then moved
       cells up to 12.5 um. The stage chain's wires after legalization and
       routing are never measured against the target.
     - low
     - Place the stages in a row beside the pin on legal sites when they
       are made, mark them ``dont_touch``, measure again after
       ``detailed_placement`` and print their positions and final mean.
     - Not covered
   * - CT10-7
     - The script moves every input pin of the port net (lines 62 to 67),
       whatever it is, and prints none of them. A level whose clock port
       also feeds a data pin, a clock output or a pin that the tree
       builder left outside the tree would delay it without a message. The
       stages are not ``dont_touch``. When the twelfth stage reaches the
       target the loop ends without its stop test, and line 81 reports a
       failure.
     - low
     - Move only clock buffers, clock gates and register and SRAM clock
       pins, fail on any other load, and print the moved pins. Test the
       stop condition once more after the loop.
     - Not covered
   * - CT10-8
     - The lane's clock tree stage is not rebuilt when the target or the
       script changes. The stock flow's clock tree rule depends only on
       ``3_place.odb`` and ``3_place.sdc``, and ``lane-final`` runs
       ``cts route finish`` by date, so a changed ``CLOCK_ROOT_TARGET`` in
       ``flow/mcs_lane/config.mk`` leaves an existing lane build as it was.
     - low
     - Write the target and the stage count into the lane's results, and
       make ``lane-final`` clean the clock tree stage when the setting
       differs, or say in the settings that the change needs
       ``lane-orfs-clean_cts``.
     - Not covered. A clean checkout rebuilds it, as run ``clean_checkout_9`` did.
   * - CT10-9
     - The route ECO's failure message counts pin and corner pairs of both
       kinds (``route_eco.tcl`` line 337), so three pins over the limit at
       both corners read as 6 pins, as in the commit's stand-in run, and the
       message names no pin. A failed last pass leaves no stamp, so every
       later ``make top-final`` runs all four passes again, about 80
       minutes, and fails the same way on a route that repeats at a fixed
       thread count. A build that kept run ``clean_checkout_8``'s logs, as run
       ``clean_checkout_9`` did, keeps ``5_4_route_eco_check_after_slow.log`` and
       ``5_4_route_eco_route_1.log`` beside the new names, where they can be
       read for the new run.
     - low
     - Count distinct pins over both corners, and print each pin with its
       corner and slew before the error. Remove the old names of the
       pass logs when the route ECO starts. Keep the closing pass's route,
       so that a failed slew pass can be taken up again from it.
     - The commit's stand-in run, which failed with exit status 2
   * - CT10-10
     - Found in run ``clean_checkout_9``, not by the review. A partition
       rebuilt in a new folder (``make lane-clean``, or a clone without the
       partition's build) writes every view as a new file, so the views
       step's copy of changed files only keeps no date, and the top's
       stages, which depend by date on the partitions' LEF files, are built
       again from synthesis though the LEF is the same byte for byte. The
       first start of run ``clean_checkout_9`` did so and was stopped in
       global routing. The run gave the rebuilt lane's LEF the date of run
       ``clean_checkout_8``'s, equal in content, before make was started
       again.
     - medium
     - Keep a checksum of each view beside the top's floorplan, and give a
       written view whose content matches it the recorded date, or make the
       top's stages depend on a stamp of the LEF files' content instead of
       the files.
     - Not covered

Two notes on the cases above. On CT10-1, the routed top of run
``clean_checkout_8`` did not have its registers with the lanes' either. Its
clock figures put the top's own registers at a mean of 454.1 ps, the lanes'
at 380.1 to 382.1 ps and the surface's at 448.3 ps at the slow corner, so
the rebuilt lanes move toward both. The hold that the paths into the lanes
lose is real, and the route ECO's repair pass and sign-off's hold check are
what cover it in run ``clean_checkout_9``. On CT10-9, the message now gives
each corner's counts, and a second stand-in run ended with "the slew pass
left 3 pins over the slew limit and 0 over the capacitance limit at the slow
corner, 3 pins over the slew limit and 0 over the capacitance limit at the
fast corner" and exit status 2. The rest of CT10-9 and every other case are
open.

Register port mend and top clock trim of the fourteenth pass
------------------------------------------------------------

This review covered three commits after ``f75e91a``. Commit ``fa925fc``
clears the host side's request flag whenever the sampled ``host_req`` is low
(``rtl/mcs_top_host_port.v``) and adds a third reset order to
``tests/xprop`` and a power-up case to ``tests/top``. Commit ``60607e0``
leaves the top's clock trim out (``TOP_CLOCK_TRIM = 0`` in
``flow/lobelia_mcs/config.mk``) and keeps the trim's report of its
estimates (``flow/scripts/top_trim.tcl``). Commit ``23b5a90`` adds the
H-tree layer report (``scripts/htree_layers.tcl`` and the ``htree-layers``
targets in ``scripts/figures.mk`` and the ``Makefile``). The reviewer read
the three commits, ``rtl/mcs_top_host_port.v``,
``rtl/mcs_top_register_file.v``, ``rtl/mcs_sync.v``,
``rtl/mcs_top_reset.v``, ``rtl/mcs_clock_gate.v``, the interface
specification (Clocks and resets, Register port, Resets during a register
access), the Clock tree and Top logic sections of the specification, the
integration notes (Clocks, Resets), the new tests, the ``[[crossing]]``
entries of ``signoff/lobelia_mcs.toml``, ``top_htree.tcl``,
``top_trim.tcl``, ``post_cts.tcl``, ``clock_root_delay.tcl``,
``route_eco_tap_trim.tcl``, ``route_eco_repeaters.tcl``, the donor search
of ``route_eco_clock_moves.tcl``, ``write_views.tcl``,
``scripts/clock_figures.tcl``, the lane's and the top's settings, cases
CT10-1 to CT10-4 above, the notes of run ``clean_checkout_9``, the running
top's clock tree log (``4_1_cts.log``) and the source of the OpenDB wire
decoder that the report relies on. The reviewer ran ``tests/top`` (smoke
sequence and power-up case, 12 of 12 checks passed in the power-up case)
and ``tests/xprop`` (3 of 3 orders passed) with their build folders outside
the repository. The reviewer also ran short Icarus Verilog simulations of
the top's RTL with its partitions, on the host port as committed and on the
port before ``fa925fc``, with the power-up state deposited as the cases
below say. No flow stage, sign-off, ``make htree-layers`` or timing tool
was run. The running top was read up to its clock tree stage, since it was
in global routing, so no routed top built without the trim was seen, and the
layer report had no routed database of this checkout to read. The reviewer
did not read the sign-off tool's crossing check, the stock flow's clock tree
script or the rest of the route ECO.

The change to the host port keeps the crossings that the sign-off
configuration declares. The request flag is still a ``host_clk`` register
into the core's two-flop synchronizer, and its new input comes from another
``host_clk`` register. The holding registers still change only when an
access starts, which needs the flag low, so a flag cleared through
``host_req`` stays low for at least one ``host_clk`` cycle (5 ns) before
new fields are loaded. The core's last capture of the old flag comes at
most three ``clk`` edges (3.2 ns) after it falls. The review found no legal
controller sequence that the change breaks. Back-to-back accesses, a
request held through a host reset, a request that waits through a core
reset and an access across a stopped ``host_clk`` all keep ``host_req``
high until ``host_ack`` rises, and the new term then never acts. The
report's length accounting follows the decoder, in which a via changes the
layer and a junction restarts at its own point, and the review found no
miscount in it.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CT11-1
     - The power-up request that ``fa925fc`` removes is still served
       whenever ``host_clk`` starts after the core's reset has ended,
       since the flag clears only on ``host_clk`` edges. The interface
       specification lets ``host_clk`` stop at any time outside a host
       reset and gives no order of the resets at power-up. In the review's
       simulation the flag and a write of 1 to ``CONTROL`` were set at
       power-up, ``host_rst_n`` was low from power-up and ``host_clk`` was
       stopped. ``rst_n`` rose at 31.8 ns, the core took the request at
       36.8 ns and performed ``START`` at 37.9 ns. ``host_clk`` started at
       95.5 ns, the host reset was held for five cycles, and ``STATUS``
       then read ``BUSY`` = 1 where it should read 0. A clear flag does not
       help either. With ``host_rst_n`` again low from power-up but
       ``request_sampled`` and the host reset synchronizer at 1, the first
       ``host_clk`` edge starts an access from whatever the idle bus holds,
       and the second edge clears it. With the bus holding a write of 0x77 to ``LAST_STEP``,
       the core took it at 99.7 ns, and ``LAST_STEP`` read 0x77 after both
       resets instead of the 0x10 it held. The port before ``fa925fc``
       gave the same two results.
     - medium
     - State the power-up order in the interface specification, Clocks and
       resets, as the integration notes (Resets) already do. Both clocks
       run, and both resets are held for their minimum before ``rst_n``
       first rises. The case that ``fa925fc`` mends lies outside that rule
       too, so say which rule the port relies on. A
       host side that tolerates a late ``host_clk`` would need a reset that
       acts without its clock, which no ASAP7 scan flop has (specification,
       Clocks, modes and resets). Add a late ``host_clk`` run to
       ``tests/top`` that shows the limit of the rule.
     - Not covered. The power-up case of ``tests/top`` and the third order
       of ``tests/xprop`` run both clocks from time 0. The first deposits
       ``request_sampled`` at 0 and the synchronizers at their input
       level, and in the second Icarus takes ``if (start)`` with an X
       ``request_sampled`` as false, so neither can show the start at the
       first edge.
   * - CT11-2
     - The acknowledge path acts on power-up state in the same way, under
       the order that the commit allows, with ``host_rst_n`` high from
       power-up. With the flag, ``core_ack``, the core's request
       synchronizer and the host's acknowledge synchronizer at 1 and
       ``ack`` at 0, the first ``host_clk`` edge finishes an access that no
       controller made and raises ``host_ack`` for one cycle, from 2.5 to
       7.5 ns in the review's simulation. A controller that saw
       ``host_ack`` low and raised ``host_req`` on that edge for a write of
       0x5A to ``LAST_STEP`` read ``host_ack`` high at the next edge and
       ended its access. The core never took the write, and ``LAST_STEP``
       read 0x10 after ``rst_n`` rose, where it should read 0x5A. The port
       before ``fa925fc`` behaves the same.
     - low
     - The power-up rule of CT11-1 removes it, since a host reset then
       comes before the first access. Say in the interface specification,
       Register port, that the first access follows a host reset.
     - Not covered. ``tests/xprop`` skips the ``host_ack`` check until the
       host reset has been held, and the power-up case of ``tests/top``
       deposits the acknowledge path at 0.
   * - CT11-3
     - A controller that lowers ``host_req`` before ``host_ack`` now
       withdraws its request, and no document says what follows. The
       interface specification, Register port, says only that the fields
       hold until ``host_ack`` rises, and the opening of Resets during a
       register access and the specification's Top logic still say that
       the flag is held until the core's completion has crossed back. In
       the review's simulation the core took a knot read at 130.7 ns,
       ``host_req`` fell at 135 ns and rose at 140 ns for a write of 0x33
       to ``LAST_STEP``. The committed port performed the read without
       acknowledging it, then performed the write and acknowledged it with
       0. The port before ``fa925fc`` acknowledged the write with the
       knot's value (0xBEEF1234) and never performed it. The new outcome
       is the right one, but it rests on one ``clk`` cycle. The knot read
       takes 8 ``clk`` edges from capture to ``core_ack``, and the table
       and local accesses are shorter. With ``host_req`` high for one
       sampled edge, low for one and high again for the write, the
       committed port performed both accesses and acknowledged the write
       with 0 at 11 phases of ``clk`` from 0 to 1,000 ps. At the four
       phases traced, the knot read completed one ``clk`` edge before the
       new request reached the core's synchronizer output. An access one
       cycle longer would let the old completion acknowledge the new
       request, as in the old port.
     - low
     - After a flag cleared without an acknowledge, start the next access
       no earlier than three ``host_clk`` cycles later, which covers the
       longest access and both synchronizers. State in the interface
       specification, Register port and Resets during a register access,
       that a request withdrawn before ``host_ack`` may or may not be
       performed and is not acknowledged, and correct the specification's
       Top logic. Add the short-gap sequence to ``tests/top``.
     - Not covered. The review's simulations only.
   * - CT11-4
     - Nothing now aligns the top's own registers with the partitions',
       and nothing compares them. The trim was the only step that moved
       the builder's tree against the H-tree. The lanes' root delay targets
       the surface (``CLOCK_ROOT_TARGET`` of 275.6 ps), and the route ECO's
       tap trim delays early taps to the latest one, so it only moves
       partitions later. When a partition's insertion changes, its
       registers move against the top's by the whole change. A rebuilt
       lane whose tree comes out as run ``clean_checkout_8``'s did
       (216.9 ps on estimates) takes three root stages instead of two,
       about 25 ps more (CT10-4). A surface tap that routes more than
       12.5 ps after the lane taps makes the tap trim put a buffer of about
       25 ps ahead of each lane tap. It came 7.6 ps after them in run
       ``clean_checkout_8`` and 11.2 to 11.6 ps after them in run
       ``clean_checkout_9``. The top's registers stay where the builder put
       them. The commit's evidence, the top's mean of 454.5 ps against
       443.4 to 444.8 ps for the lanes and 448.5 ps for the surface, comes
       from a top whose clock tree is run
       ``clean_checkout_2``'s, built with the trim on (run
       ``clean_checkout_9``, First start of the top). The running top
       reports its registers at 464.9 ps, the surface's at 490.9 ps and the
       lanes' at 533.9 ps on estimates, and the flow compares these with
       nothing after routing.
     - medium
     - Measure the routed means in the route ECO after the tap trim. Print
       the mean of the top's own registers and of each partition's
       registers (tap arrival plus the mean in its views), delay the
       builder's roots or the H-tree's root by whole buffers when they
       differ by more than half a buffer, and fail the route ECO when they
       still differ by more than 15 ps. Until then, say in the
       specification, Clock tree, that the flow does not align the top's
       own registers with the partitions'.
     - Not covered. ``make clock-figures``, which ``make signoff`` runs,
       holds every level to 550 ± 30 ps at the slow corner and the skew
       to 100 ps. In run ``clean_checkout_9`` every level already missed
       the target (earliest 389.6 to 416.9 ps) and the skew failed at
       124.1 ps, so a partition's shift changes no verdict. No check
       compares the levels' means.
   * - CT11-5
     - The integration notes (Clocks, The core clock) now say that the two
       trees are not trimmed against each other because the lanes' delay
       at their clock pins already brings their registers to the others'.
       The lanes' target was taken from the surface's offset alone
       (specification, Clock tree), so it says nothing about the top's own
       registers. The arrivals that the same section gives you for
       balancing the generator and the payoff block, such as the port
       registers' mean of 454.5 ps slow and 296.8 ps fast, were measured
       on run ``clean_checkout_9``, whose top tree was built with the
       trim. A top built from this checkout has a new builder tree and no
       trim, so an integrator who balances to 454.5 ps may meet another
       arrival, and the notes do not say so.
     - low
     - Say in the integration notes that the tree builder alone places the
       top's own registers, drop the stated reason, and mark the arrival
       tables as coming from a top with the trim until a top built without
       it has been measured. Name the owner of the alignment in the
       specification, Clock tree (CT11-4).
     - Not covered
   * - CT11-6
     - With the trim left out, the clock tree stage still depends on both
       partitions' clock figure files, which it now only prints.
       ``partition_insertion`` in ``top_trim.tcl`` stops the stage with an
       error when a file is missing, as it is for the trial views
       ``views_3_place`` that ``PARTITION_VIEWS`` can select, since
       ``write_views.tcl`` records the figures only from a built tree. The
       setting also does not rebuild an existing top. The stock clock tree
       rule depends only on the placed database and its constraints
       (CT10-8), so ``make top-final`` on a build made with the trim keeps
       its trim buffers, while the route ECO, which counts the settings in
       its checksum, runs again on the old tree.
     - low
     - Where ``TOP_CLOCK_TRIM`` is 0, read the figures only if present and
       say so when they are not. Write the setting into the top's results
       and clean the clock tree stage when it differs, or state in the
       settings that the change needs ``top-orfs-clean_cts``.
     - Not covered. The running top was built from synthesis, so its tree
       has no trim buffers.
   * - CT11-7
     - The layer report fails on any step off M6 and M7, with no
       allowance, so it cannot pass on a routed top even where the tree is
       held to those layers. Every H-tree net ends on the M1 pins of
       ``BUFx16f_ASAP7_75t_SL`` buffers, and the tap nets on the
       partitions' clock pins on M5 (``lane_pins.tcl``,
       ``surface_pins.tcl``), so each net has a stack through the lower
       layers at each end, and any step that the router takes in those
       stacks counts. The route ECO's tap trim puts its buffers beside the
       tap buffer on nets that it names after the tap
       (``<tap>_trim_clk``), which the pattern takes in. Such a net runs a
       few um between neighboring cells, and the router has no reason to
       lift it to M6. A tree that runs 100 um of a branch on M4 and a tree
       held to M6 and M7 with a 0.2 um step on M2 at one pin both read
       HTREE LAYERS FAIL, where only the first should. ``make signoff``
       then fails on this step whenever any pin stack takes a step,
       whatever the branches do.
     - medium
     - Count as off the layers only wire that lies more than a set
       distance, such as 2 um, from the net's pins, and print the longest
       such run with its layer and position. Report the tap trim chains
       apart. Hold the H-tree nets to M6 and M7 in the flow before the
       report gates sign-off, and check the report on a routed top in both
       states.
     - Not covered. ``htree-layers-selftest`` runs only the database
       without H-tree nets.
   * - CT11-8
     - The report takes nets by the name pattern ``htree_*`` and passes
       when it finds any. It leaves out the ``clk`` net from the pin to
       ``htree_root``, which also carries the tree builder's roots. It
       leaves out the driver side of a clock repeater that the moves pass
       puts on an H-tree net. The repeater step names that side
       ``clock_repeater_<n>_<net>_net`` while the load side keeps the H-tree
       name (``route_eco_repeaters.tcl``), and any two-pin H-tree net
       whose load sees more than 256 ps can take one (``htree_west_clk``,
       ``htree_east_clk``, ``htree_surface_clk``,
       ``htree_surface_tap_clk``). A top whose tree lost or renamed some of
       its seven nets passes on the rest. The self-test shows only the
       failure without any net, not that a net with wire off M6 and M7
       fails or that a clean net passes.
     - low
     - Trace the tree from the ``clk`` port through buffers to the five
       partition clock pins and report every net on those paths whatever
       its name, with the stem from the pin to ``htree_root`` reported
       apart. Require the seven scripted nets by name. Add self-tests that
       point the report at a net known to run on M4 and require a failure,
       and at a net on the allowed layers and require a pass.
     - Not covered

The top's clock trim, left out in ``60607e0``, answers CT10-1 and CT10-2: a
top built afresh no longer turns the lanes' delay into delay ahead of the
top's tree and the surface tap at the clock tree stage, and there is no
trim for make to run again when the lanes' insertion changes. Run
``clean_checkout_10`` printed the estimates without acting on them. Its
route ECO's tap trim then found the surface tap 39 and 51 ps after the lane
taps and delayed the lane taps to it, which is case CT11-4 seen on a routed
top.

Slew pass splits of the fifteenth pass
--------------------------------------

This review covered one change to the top's route ECO, read as the diff
that commit ``ee74b26`` holds. The slew pass now splits
the clock nets that have an input pin over the slew limit
(``flow/scripts/route_eco.tcl``). In the passes that
``ECO_REPEATER_SPLIT_PASSES`` names, which is the slew pass at the top,
``flow/scripts/route_eco_repeaters.tcl`` splits nets of several loads at a
point of the route that the violating loads share. It finds that point on a
route graph that joins segment ends lying inside other segments, while
two-pin nets keep the older graph. ``ECO_RESUME`` in ``flow/flow.mk`` starts
the route ECO at a named pass. The ports pass that came after it
(``route_eco_port_chains.tcl``) is not part of this review.

The review read the diff, the four changed files as they stand,
``route_eco_slew_sizing.tcl``, ``route_eco_timing.tcl``,
``route_eco_tap_trim.tcl``, the opening of ``clock_branch_balance.tcl``, the
top's slew limit in ``flow/sdc/lobelia_mcs.sdc``,
``signoff/lobelia_mcs.toml`` and cases CT9-1 to CT9-7 and CT11-1 to CT11-8.
It did not read ``route_eco_clock_moves.tcl``, ``route_eco_check.tcl`` beyond
its report line, or the OpenDB source. The evidence is the logs of the first start of run ``top_slew_1``, which
split nets on the older graph, the closing pass's check logs of run
``clean_checkout_10``, and the second start of run ``top_slew_1``, which
resumed at the slew pass with the joined graph and finished while the review
was written. The table and the cases call the two starts the first and the
second trial. The review ran small OpenROAD probes with one thread on
``5_2_route_closed.odb`` and ``5_2_route_pre_eco.odb``, with the change's
graph procedures copied from the script, and wrote no database. The probes
listed the split nets' pins and flags, traced clock paths to the root,
counted the pieces of the old and the joined graph on every routed net whose
pins span 100 um or more, and tried the repeater's reconnection on an H-tree
buffer in memory. No make target, flow stage, Liberty or timing was run. Every
slack below is read from a log, and a clock shift is inferred from slacks,
not measured.

The three routes compare as follows at the slow corner, with fast hold and
the pins over the slew limit at both corners.

.. list-table::
   :header-rows: 1
   :widths: 22 18 12 12 14 22

   * - Route
     - Setup (endpoints)
     - ``res_valid``
     - Slow hold
     - Fast hold
     - Pins over 320 ps
   * - Closing pass
     - -30.2 ps (3)
     - -30.2 ps
     - 22.8 ps
     - 6.8 ps
     - 11 slow, 11 fast
   * - First trial
     - -25.2 ps (4)
     - -1.5 ps
     - 14.7 ps
     - 4.2 ps
     - 1 slow, 1 fast
   * - Second trial
     - -23.8 ps (4)
     - -7.8 ps
     - 14.7 ps
     - 4.2 ps
     - 0 slow, 0 fast

Several points gave no case. Names cannot clash, since the slew pass's data
and clock repeaters carry the prefixes ``slew_repeater`` and
``slew_clock_repeater``, apart from the moves pass's ``clock_repeater`` and
the closing pass's ``repeater``, and one counter numbers the two-pin and the
split repeaters of each sourcing. The joined graph's integer division is
exact, since every routed segment runs along one axis. A clock split copies
the net's non-default rule to the new net on either side. 116 of the 798
clock nets carry a rule, though neither split net did. Nets of several
drivers stay with a line, as before. Keeping the old graph for two-pin nets
loses nothing on this route. On the closing route no long two-pin net, of
1,047, had its load apart from its driver on the old graph, while 224 of 361
data nets and 15 of 23 clock nets of several loads did, against 1 and 0 on
the joined graph.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CT12-1
     - A clock split moves every sink behind it after the repair pass's hold
       repair, and no step measures the move. Both trials split
       ``clknet_3_3_0_clk_regs`` with all ten leaf buffers behind the
       repeater, 162 um of route from the driver. Behind it are 111 sink
       pins of ``u_step_server`` and ``u_register_file``, clock load cells
       included. On the closing route the worst fast hold, 6.8 ps, was at
       ``u_step_server.sram_address[2]``, captured inside that subtree, and
       the third worst was 8.7 ps. After the pass the worst fast hold is
       4.2 ps and the worst slow hold 14.7 ps, where the closing route's was
       22.8 ps. Both run from ``u_register_file.last_step[2]``, launched
       inside the subtree on ``clknet_leaf_11_clk_regs``, to
       ``perf_conflicts[0]`` on ``clknet_3_0_0_clk_regs``, which the pass
       did not touch. The review infers that the subtree now arrives at
       least 4.5 ps earlier at the fast corner and 8 ps earlier at the slow
       one. The 4.2 ps lies under the 5 ps that the closing pass's hold
       buffer removal keeps (``ECO_UNBUFFER_HOLD_TARGET``). A subtree that
       came out later would take setup from the paths into it in the same
       silence. The pass fails only on slew and capacitance (CT9-4).
     - high
     - Time the sinks behind each clock repeater before the change and in
       the check after the route, at both corners, and print each split's
       mean shift. Fail the slew pass when a split moves its sinks by more
       than half a trim buffer (12 ps), when fast hold falls under
       ``ECO_UNBUFFER_HOLD_TARGET``, or when setup ends below the pass's
       input.
     - In part. The hold pass that now follows the slew pass
       (``route_eco_hold.tcl``) repairs hold in both modes to 5 ps on the
       slew pass's route, so that a split's shift no longer reaches sign-off
       unrepaired. In run ``top_hold_1`` it put 4 hold buffers on the route
       where this split had left 4.2 ps, and the top's sign-off read +8.2 ps
       at the fast corner. No step measures each split's shift yet, and
       nothing guards setup into a subtree that comes out later.
   * - CT12-2
     - A split that takes only some loads of a clock net puts a buffer
       between siblings that the tree builder and
       ``clock_branch_balance.tcl`` balanced. In the second trial
       ``slew_clock_repeater_1_net6826`` took ``wire6826/A``, 1 of 7 loads,
       150 um from the driver ``wire6827``. Behind it are leaf buffers 59 to
       61 with 32 sinks, mostly ``u_register_file.surface_read_data_sampled``
       registers. The six ``branchbal_branchbal_clkbuf_leaf_*`` siblings and
       their 85 sinks stay on the net without it. Their shift against each
       other was not measured, and no path through the 32 sinks is among
       the worst three of either check log. On a leaf net the same rule
       would put some registers of one leaf behind a buffer and leave their
       neighbors on the leaf, such as the next flop of a scan chain, which is
       a direct hold risk in shift mode. The review reasoned the leaf net
       case and did not see it.
     - high
     - On clock nets, take only points that leave every load behind the
       repeater, so that the net's sinks move together, and report the shift
       as in CT12-1. Where only a part of the loads can take the repeater,
       refuse the split with a line that names the net, or give the
       siblings a matching buffer.
     - Not covered
   * - CT12-3
     - After a resumed run the stamp claims more than was done. Its second
       line holds the saved route and the current inputs, the scripts and
       settings that the skipped passes read among them, and nothing records
       that a pass was skipped. ``flow.mk`` takes ``5_2_route_moved.odb``,
       ``5_2_route_repaired.odb`` and ``5_2_route_closed.odb`` as they are,
       without checking that they come from the saved route or from these
       inputs. The second trial wrote such a stamp at 17:24 over routes
       dated 14:34, 15:09 and 15:45, made before the change to
       ``route_eco_repeaters.tcl``, ``route_eco.tcl``, ``flow.mk`` and
       ``config.mk``. Read against the code, the change leaves the moves and
       closing passes as they were while ``ECO_REPEATER_SPLIT_PASSES`` names
       only the slew pass, so that stamp happens to hold. Nothing removes the
       intermediate routes, though. After a new detailed route,
       ``ECO_RESUME=slew`` would take the old route's
       ``5_2_route_closed.odb``, put its result in ``5_2_route.odb``, keep
       the new route as ``5_2_route_pre_eco.odb`` and stamp the pair. Every
       later make would then answer that the top is already repaired from
       these inputs.
     - high
     - Write beside each pass's output the checksum of its input database
       and of the inputs it read. Let ``ECO_RESUME`` start only where those
       records lead back to the current saved route under the same inputs,
       and otherwise fail and name the first pass to run again. Add a third
       line to the stamp that names the resumed pass, and remove the
       intermediate routes when the saved route changes.
     - Not covered
   * - CT12-4
     - A net that the split gives up stays with a line, and the pass still
       routes every other change and fails only at its check. In the first
       trial the old graph left ``net6826`` without a point, and the pass
       went on through a 22-minute detailed route and both checks to fail
       on ``wire6826/A`` at 531.6 ps, the pin it had given up. The same
       follows when the best point would move a port to the new net, since
       the split tries no other point and does not change which side keeps
       the net. It follows too when the violating loads part near the
       driver, since a net takes one repeater a pass. The review reasoned
       the last two.
     - medium
     - In the last pass, stop before routing when a pin over the limit is
       left without a repeater, and print each such net. When a port lies
       behind the point, keep the original net on the repeater's output and
       move the driver and the loads ahead of the point to the new net. Try
       the next best point before giving up, and allow a second repeater on
       a net whose violating loads part.
     - The check after the slew pass, which fails the stage, but only after
       the route and both checks, as in the first trial.
   * - CT12-5
     - The slew pass now splits hops of failing setup paths on nets of
       several loads as well, which widens CT9-3 to every load behind the
       point. Both trials put ``slew_repeater_0_net8108`` ahead of both
       loads of ``net8108``, the hop to ``_19424_/B`` and ``_14010_/A``,
       which is on no failing path, and the log counts the hop as a load
       over the limit. The gain does not repeat. With the point 0.4 um
       apart, ``res_valid`` read -1.5 ps after the first trial and -7.8 ps
       after the second. 
     - low
     - Run the hop step in the closing pass only, as CT9-3 asks, or time the
       other loads behind the point before taking it. Count hop loads apart
       from loads over the limit in the message.
     - Not covered. The check after the pass reports setup and fails on
       none (CT9-4).
   * - CT12-6
     - The clock collection takes any clock input pin over the limit, the
       partitions' clock pins and the H-tree buffers' inputs among them.
       Every H-tree buffer is ``dont_touch``, in the closing route and in the
       detailed route before the ECO. A probe that moved
       ``htree_surface_tap/Y`` to a new net in memory, as the repeater step
       does, stopped with ``[ERROR ODB-0370] Attempt to disconnect term Y
       of dont_touch instance htree_surface_tap``. A tap pin over the limit
       therefore stops the slew pass with no word of slew. Were it allowed,
       the buffer would delay one partition after the repair pass's tap
       trim. The moves pass meets the same error, so the repeater on an
       H-tree net that CT11-8 describes cannot be made and would stop that
       pass instead. The worst tap pin is at 202.2 ps, so the case has not
       arisen.
     - low
     - Leave the nets of ``dont_touch`` drivers and loads out of both clock
       collections and print them as left to the tap trim. Fail the slew
       pass with the pin and its slew when such a pin is over the limit.
       Correct CT11-8.
     - The ODB error stops the pass. Not covered as a balance check.
   * - CT12-7
     - The joined graph still breaks where the route passes through a pin.
       On ``net5191`` two VIA23 vias 36 nm apart inside the D pin of
       ``gen_entry[6].entry[54]`` meet only through the pin and the vias'
       metal, so 2 of its 8 loads lie in a piece of 9 points apart from the
       202 points around the driver. The graph also joins ends without
       regard to layer. In 5 of 618 clock nets of several loads an end on
       M1 and M2 lies under an M3 segment with no via between them, and in
       the two that the review printed the segment is under 0.5 um long.
       The split attaches a load of a separate piece to the nearest
       point of the driver's piece, 4.5 um away on ``net5191``, with no line,
       so its path and the loads counted behind a point can be wrong.
     - low
     - Join the route points that lie in the same pin's box or within a
       via's enclosure, join an end only to segments of its own layers, and
       print and skip a net whose load's nearest reached point lies more than
       1 um from its pin.
     - Not covered
   * - CT12-8
     - A two-pin net without a route ends the pass with a Tcl error, while a
       net of several loads prints a line and stays.
       ``repeater_route_distances`` on an empty graph starts from the point
       "" and then asks the graph for it. The review reasoned this case from
       the code. It needs a pin over the limit on a net without wire, which
       is rare on a routed input.
     - low
     - Test the graph's size in the two-pin path as the split does, and
       print the net.
     - Not covered
   * - CT12-9
     - ``ECO_CLOCK_REPEATERS`` now also switches the slew pass's clock
       splits, while its comment in ``flow/lobelia_mcs/config.mk`` speaks of
       two-pin nets over 256 ps, and the slew pass splits nets of any size
       over 320 ps. A level that turns the moves pass's clock repeaters off
       to keep its tree as built loses the slew pass's clock splits as well,
       and stops on its clock pins as before. The opening comment of
       ``route_eco_repeaters.tcl`` still names the closing pass as its
       caller.
     - low
     - Give the slew pass's clock splits a setting of their own, such as
       ``ECO_SLEW_CLOCK_REPEATERS``, state both thresholds in the settings,
       and name every pass that sources the script in its opening comment.
     - Not covered

The second trial met the slew limit at both corners (worst 307.7 ps slow
and 285.8 ps fast) and wrote its stamp. The VT swap that follows the route
ECO then stopped at -24.13 ps of setup with no cell left to swap. CT12-1
and CT12-2 are the cases to settle before the clock splits stay on, since a
split moves its sinks unmeasured. The hold pass gives the hold margin back,
but it measures no shift and guards no setup path into a subtree that comes
out later. Until CT12-3 is fixed, delete the
intermediate routes of an older detailed route before you resume a route
ECO.

Hold pass of the sixteenth pass
-------------------------------

This review covered the route ECO's hold pass of commit ``41ea8e0``
(``route_eco_hold.tcl``, the pass loop in ``flow/flow.mk`` and
``eco_repair`` in ``route_eco_timing.tcl``) and the VT swap ECO that runs
after it (``vt_swap_eco.tcl``), read as they stand, with the logs of run
``top_hold_1``. It ran one OpenROAD probe with one thread at the fast corner
on that run's slew pass route, ``5_2_route_settled.odb``, to time the path
that a clean ``make signoff`` of commit ``d576516`` on two other machines
reported. No other timing was run for the review.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CT13-1
     - The VT swap ECO runs after the hold pass and swaps cells of failing
       setup paths to SLVT, with no hold check after it. In run
       ``top_hold_1`` it swapped ``hold10170``, a hold buffer, to
       ``BUFx2_ASAP7_75t_SL``, which lowers hold on every path through it.
     - medium
     - Leave hold buffers out of the swap, or time hold at the fast corner
       after the swap and undo any swap that takes hold under the hold
       pass's margin.
     - Not covered. The top's sign-off after the swap reads +8.2 ps at the
       fast corner, so the swap broke no hold in this run.
   * - CT13-2
     - The reported miss is not reproduced here. On the other machines the
       path from ``u_register_file.gen_staging[0].word[30]`` to
       ``surface_write_data[30]`` missed hold at the fast corner by 6.5 ps.
       On this machine's route of the same flow the probe times it at
       +15.0 ps, with the launch clock at 257.0 ps and the capture clock,
       through ``u_register_file.u_surface_gate``, at 346.6 ps. The 21.5 ps
       between the two is not traced. The hold pass repairs what the flow's
       own timing sees. If the other builds differ in their route, their
       hold pass meets their miss. If they differ in timing alone, a 5 ps
       margin does not cover it.
     - high
     - Run a clean ``make signoff`` of this flow on one of those machines,
       compare its check after the slew pass
       (``5_4_route_eco_check_after_slew_fast.log``) with run
       ``top_hold_1``'s (+4.2 ps), and time the reported path there on the
       same database.
     - Not covered

The hold pass's session, with both corners loaded, read the fast hold at
-0.7 ps on the route that the one-corner check read at +4.2 ps, so it
repairs against the lower figure. It added 4 buffers. In sign-off, setup
inside the design went from +4.0 ps (run ``top_slew_1``) to +3.7 ps. The
output setup at ``scan_out[7]`` went from -23.8 to -25.8 ps, because the
register nearest the mean clock arrival, from which the scan outputs'
budget counts, came 2.0 ps earlier.
