# Lobelia-MCS

Lobelia-MCS is a four-lane local-volatility Monte Carlo path stepper in ASAP7
at 937.5 MHz (SS, 0.63 V, 100 C). Each lane (`mcs_lane`, four copies) holds
128 paths in a 128x64 SRAM and advances one path by one Euler step in
log-spot every `ISSUE_INTERVAL` cycles. A shared surface partition
(`mcs_surface`) finds each path's strike interval among 32 knots and returns
the four surrounding nodes of a 32 x 64 volatility grid from eight 256x64
banks. The top (`lobelia_mcs`) holds the step table, distributes variates,
collects results and serves the register port.

The design is not signed off as a whole. This is the thirteenth full pass.
The lane (`mcs_lane`) is signed off: `signoff run` says SIGNOFF PASS with 28
checks on its layout of run `clean_checkout_9`, rebuilt from RTL with its
clock tree delayed at the clock pin and its scan output buffers at the
ports, as it did on the fourth pass's layout before. The surface passes
every check but a locked goal on its outline that misstates the frozen
outline (SIGNOFF OPEN on its layout of run `top_route_5`, signed off again
in run `clean_checkout_9`, pending as a misstated limit). The top of record
is now run `clean_checkout_9`: run `clean_checkout_2`'s detailed route
repaired again by the route ECO of the committed flow on the new lane's
views (flow of `87af4fa`, `make top-final`). Its sign-off says SIGNOFF OPEN,
with setup, hold, clocks and electrical passing; see the status below for
its open items. Figures are those of `6c1d165`, which records run
`clean_checkout_9`, and of the records of `runs/` unless a row says
otherwise.

This pass moved the lanes' registers to the surface's clock arrival. With
matched taps, the lanes' registers had arrived 51.4 ps before the surface's
(their views' means, 189.5 against 240.9 ps at the slow corner), which
alone spent half of the skew limit across both levels and pulled the flat
check's port budget reference away from the top's. The lane's flow now puts
delay stages at its clock pin until its mean register arrival on estimates
reaches a target (`flow/scripts/clock_root_delay.tcl`), and its registers
now arrive at a mean of 259.3 ps, 18.4 ps after the surface's. Its scan
output buffers stand at the ports, where they stood at each chain's last
flop on up to 5.3 kOhm of lane wire that the lane's Liberty view keeps as
capacitance alone. The route ECO's last pass now fails on a pin left over
the slew or capacitance limit, and each pass keeps its own logs.

The picture is the top of run `clean_checkout_9` from its merged GDS
(`make top-picture`), M1 to M7 of every cell, so the partitions' contents
show. The H-tree is not marked in it.

![Top level, routed, with the partitions' contents](runs/clean_checkout_9_gds.png)

## Targets and results

Each row names the run that made its figures. The top of run
`clean_checkout_9` is run `clean_checkout_2`'s detailed route taken through
the route ECO's moves, repair, closing and slew passes and the stock
finishing stages by `make top-final` with the flow of `87af4fa`, on 14
threads. Its lane is that run's, built from RTL by the same flow, and its
surface is run `top_route_5`'s (flow of `96c6711`) as rebuilt in run
`clean_checkout_1`, with the same figures. Bench and coverage
figures are sign-off's and `make verify`'s on the RTL, which is unchanged
since `81876fe`. Records are in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | lane PASS (28 checks, with the record); surface OPEN (misstated outline goal only); top OPEN, the committed flow's own top on the rebuilt lane (27 checks pass, setup, hold, clocks, electrical and the record among them; open only the IR `tool:` rows and the surface's verdict) | `clean_checkout_9`, `top_route_5` |
| Sustained throughput, reference workload | 80% of peak | 98% | bench `workload`, `signoff run` |
| `ISSUE_INTERVAL` | 3 to 6 | 5 | `runs/sizing.rst` |
| Line and branch coverage | 90% | 98.9% and 97.2% (top bench over `rtl/`); the surface's own bench 95.2% and 92.4% | `runs/coverage.rst`, `signoff run` |
| Control outputs known after reset | none unknown | none of `var_ready`, `res_valid`, `host_ack` | `make xprop` |
| Setup / hold slack, lane | 0 | +4.1 ps (after the VT swap ECO, -8.8 ps before) / +16.4 ps | `clean_checkout_9` |
| Setup / hold slack, surface | 0 | +5.9 ps (after the VT swap ECO, -5.58 ps before) / +15.3 ps | `top_route_5` |
| Setup / hold slack, top with partition views | 0 | +5.1 ps / +9.4 ps at FF; output setup +7.6 ps (`u_lane0/scan_out[2]`, +52.1 ps in `clean_checkout_8`); shift hold +9.4 ps | `clean_checkout_9` |
| Flat timing, func mode, slow / fast corner | 0 | setup -9.1 ps (`scan_out[2]`, 4 endpoints, on the half period budget; -46.8 ps at `scan_out[11]` in `clean_checkout_8`) / +180.9 ps; hold +31.3 ps / +9.4 ps (-1.9 ps in `clean_checkout_8`); shift mode hold +31.3 ps / +9.4 ps | `clean_checkout_9`, `make flat-timing` |
| Data slew | 320 ps | lane and surface pass; top passes at every corner, worst 302.7 ps at SS (2 / 1 / 1 pins at SS / TT / FF in `clean_checkout_7`, 60 / 54 / 54 in `top_eco_5`); counted flat with the partitions' own cells, 17 pins at SS up to 407.9 ps at a surface hold buffer's input (25 up to 699.3 ps in `clean_checkout_8`) and 2 at FF | `clean_checkout_9`, `top_route_5` |
| Clock slew, TT | 60 ps | lane 44.3 ps; surface 38.7 ps; top 34.6 ps (62.1 ps in `clean_checkout_5`) | `clean_checkout_9`, `top_route_5` |
| Port skew, `clk` | 53.3 ps | lane 15.6 ps; surface 36.9 ps; top 40.7 ps SS, 36.6 ps TT, 34.5 ps FF (57.8 ps at FF in `clean_checkout_5`) | `clean_checkout_9`, `top_route_5` |
| DRC, LVS, routing | clean | 0 deck violations, LVS match and 0 router violations at every level | `clean_checkout_9`, `top_route_5` |
| Static IR drop | 1% a partition, 2% at the top | lane 0.56% VDD and 0.61% VSS; surface 0.96% and 0.68%; top 13.18% VDD and 14.38% VSS at the surface's one node in sign-off (`tool:`), 1.51% and 1.47% with each partition's current spread over its via stacks (`make ir-spread`) | `clean_checkout_9`, `top_route_5` |
| Power, reference workload | | lane 16.62 mW, surface 72.8 mW, whole design 155.0 mW | `clean_checkout_9`, `top_route_5` |
| Utilization with macros, SLVT share, hold-buffer share | 32% SLVT, 10% hold | lane 65.0%, 16.0%, 9.84%; surface 56.3%, 8.26%, 9.06%; top 77.8%, 7.6%, 6.93% | `clean_checkout_9`, `top_route_5` |
| Register insertion inside a partition, slow | 550 ps target overall | lane 232.2 to 283.1 ps (mean 259.3 ps, 176.3 to 212.5 ps before the root delay), surface 201.4 to 284.3 ps (mean 240.9 ps), from their views | `clean_checkout_9` |
| Tap spread, insertion, skew across levels, slow | 25 ps, 595 ps, 100 ps | 11.7 ps, 513.7 ps, 124.1 ps (146.6 ps in `clean_checkout_8`), the top's own registers spanning 389.6 to 513.7 ps | `clean_checkout_9`, `make clock-figures` |
| Tap spread, skew across levels, fast | 25 ps, 100 ps | 16.3 ps, 102.7 ps (105.3 ps in `clean_checkout_8`) | `clean_checkout_9`, `make clock-figures` |
| Scan shift | every chain | all 22 chains at the top's ports, 28,495 of 28,495 scan flops; the lane's 4 chains of 5,128 flops; the surface's 4 chains | `make scan-shift-LEVEL`, `clean_checkout_9`, `top_route_5` |
| Mutants caught (all / control) | 85% / 70% | surface 86.7% / 70.0% by its own bench; every level passes sign-off's mutants check | `signoff run` |

## Status

Closed:

- Lane clock arrival: the lane's flow delays its tree at the clock pin
  until its mean register arrival on estimates reaches a target
  (`CLOCK_ROOT_TARGET`, `flow/scripts/clock_root_delay.tcl`). Two
  `BUFx4_ASAP7_75t_L` stages took the rebuilt lane's registers to a mean of
  259.3 ps from its pin at the slow corner, 18.4 ps after the surface's
  240.9 ps, where they had arrived 51.4 ps before it (run
  `clean_checkout_9`). The wider tree left the lane's input registers 26 ps
  before the register that its port budgets count from, and its first
  sign-off failed setup by 8.8 ps; the lane now runs the VT swap ECO, as the
  surface and the top do, and signs off with +4.1 ps.
- Lane scan outputs: each chain's output buffer stands at its `scan_out`
  port (`SCAN_OUT_BUFFER_AT_PORT`), so the top's load no longer hangs on up
  to 5.3 kOhm of lane wire that the lane's Liberty view models as
  capacitance alone.
- Route ECO: the last pass fails, before the stamp is written, when its
  check finds a pin over the slew or capacitance limit at any corner, and
  each pass names its check, route, DRC, congestion and reload files by
  pass (review cases CT9-1 in part and CT9-7). A stand-in run whose check
  reported three slew pins a corner failed the stage.
- Top electrical: no pin over the 320 ps slew limit at any corner in either
  mode (run `clean_checkout_8`, flow of `fbeb75f`), where run
  `clean_checkout_7` had 2, 1 and 1 at SS, TT and FF. The closing pass's
  sizing reads an output port's slew as the worse of its two edges, since
  the tool's `slew_max` property of a port gives its falling edge alone,
  and now sizes `scan_out[8]`'s BUFx2 (322.4 to 270.4 ps). The new slew
  pass (`ECO_SLEW_PASS`) sizes and splits what the closing pass's route
  left over the limit and routes only those nets: the repeater on
  `host_rdata[28]` had come back from routing with 417.6 ps at its input
  (99 um of M3 in front of it in run `clean_checkout_7`), and a second
  repeater at the middle of that part took it under the limit. Setup went from +2.9 to +1.4 ps in the
  route ECO's own check, and sign-off gives +5.2 ps.
- The committed flow's top signs off OPEN on the rebuilt lane (run
  `clean_checkout_9`, flow of `87af4fa`): setup +5.1 ps, hold +9.4 ps,
  output setup +7.6 ps, clock slew 34.6 ps at the typical corner, port skew
  within 40.7 ps and no slew pin over the limit at any corner (worst
  302.7 ps). Its only misses are the IR drop's `tool:` rows and the
  surface's misstated outline goal. It is the top of record now, in place
  of run `clean_checkout_8`.
- Late variate valid register and clock slew at the typical corner: the
  moves pass puts a clock buffer on the route of the west channel's branch,
  which ran 233 um around the surface's south end between two BUFx12 with
  333 ps of slew, and hands the collector register that hung 60 um from its
  leaf to a leaf 8 um away (`flow/scripts/route_eco_clock_strays.tcl`). The
  valid register came 28 ps earlier at the fast corner, and the port skew
  there fell from 57.8 to 34.5 ps; the clock slew at the typical corner fell
  from 62.1 to 34.6 ps (runs `clean_checkout_6` and `clean_checkout_7`).
- Closing pass setup: the pass keeps a hold buffer whose removal would slow
  the other loads of its driver, and works on the buffers of each failing
  endpoint's worst path. In run `clean_checkout_5` it had taken off a
  buffer whose wire then slowed an AND4x2 and the step server's
  `sram_address` paths from -34.7 to -66.8 ps. Setup now passes after the
  closing pass in both runs of this pass.
- Slew pins of the top: the closing pass sizes to 20 ps under the limit,
  watches every pin within 20 ps of it, splits a BUFx24 of 76 loads with a
  copy, and places repeaters by route length. The fast corner's pins went
  from 25 to one (runs `clean_checkout_6` and `clean_checkout_7`).
- Clock moves on predicted arrivals: each entry of the top's list acts only
  when its registers are predicted late, from the extracted arrival and the
  change in Steiner estimates, and its moves stay only when they bring the
  registers earlier without overshooting the mean or raising the clock slew
  over 60 ps. On the rebuilt tree of run `clean_checkout_2` only the
  collector's chain is kept, and the clock slew that the old moves left
  there (213.7 ps) is gone (runs `clock_moves_prediction_1` and
  `clean_checkout_3`).
- Rebuilds on content: the route ECO keeps a checksum stamp of its input
  route, scripts, settings, constraints and the views it reads, and the
  partitions' views and the clock gate Liberty views are copied over only
  where their content changed. Make then reran only the top's route ECO in
  run `clean_checkout_3`, where it had rebuilt the whole top before.
- Output ports over the slew limit: the closing pass now sizes their
  drivers (it skipped every port before), and splits each two-pin net that
  sizing leaves over the limit with a repeater on its own route. The slew
  pins of the rebuilt top went from 8, up to 781 ps at `scan_out[20]`, to 3
  at most 13.3 ps over (run `clean_checkout_3`).
- Lane: signed off on run `clean_checkout_9`'s layout (`SIGNOFF PASS
  mcs_lane`, 28 checks), its figures recorded in `runs/signoff.csv` by a
  first run with `--record` and checked against them by a second. Before,
  it signed off on the fourth pass's layout and on that layout's rebuild
  from a clean checkout of `102c457` (`runs/clean_checkout_1.rst`).
- Surface: every check passes but the misstated outline goal. Figures
  recorded in `runs/signoff.csv`. Its clean rebuild gave the same verdict
  and passed the record check.
- Top setup: the one miss of run `top_eco_4` (-11.4 ps, from the register
  file's access registers to the step server's `sram_address[2]`) came from
  two branch balance buffers ahead of the access gate on a branch that
  crosses the surface. A clock move now puts the gate ahead of them, and
  the access registers arrive 62 ps earlier. Setup passes at +3.2 ps and
  hold at +2.8 ps (run `top_eco_5`).
- Lane configuration paths: the top's SDC gives the paths to the lanes'
  start spot and last step inputs two cycles, proved on the register file
  by k-induction (`make formal`, with its faulty copies in `make
  formal-selftest`) and checked on every lane by the top bench. The flat
  func setup of run `top_eco_4`'s layout went from -78.2 ps at 12 endpoints
  to -25.4 ps at 4 (`runs/lane_configuration_1.rst`).
- Slew limit on the partitions' pins: both top SDCs hold every pin to
  320 ps, so that the flow's repairs and sign-off see the nets into the
  partitions. Placed with it, no partition pin was over the limit, against
  73 before (`runs/partition_slew_1.rst`).
- Setup at the variate inputs: the route ECO's new closing pass
  (`flow/scripts/route_eco_unbuffer.tcl`) times the hold buffers one corner
  a session and takes them off the paths that fail setup while the fast
  corner's hold stays at 5 ps or more. The repair pass, which times both
  corners in one session, had put three more on each variate input. 40
  came off, and every variate input passes (+4.0 ps setup, +4.3 ps hold;
  35 of them failed by up to 27.8 ps in run `top_eco_3`).
- Top slew pins from 19 to 5: the closing pass sizes up the drivers of data
  nets over the limit (`flow/scripts/route_eco_slew_sizing.tcl`), most of
  them single-drive inverters into the surface's configuration inputs.
- Port skew at the top: the route ECO's moves pass moves late clock loads
  onto earlier nets of the same clock (`flow/scripts/route_eco_clock_moves.tcl`,
  the top's list in `flow/lobelia_mcs/clock_moves.tcl`) and routes them
  before the repair pass. The result collector's registers no longer hang on
  two unbuffered 320 um nets across the south-east lane, and the variate
  registers sit one or two levels higher in their tree. Port skew passes at
  every corner (45.1 / 48.5 / 51.8 ps at SS / TT / FF, was 70.1 / 75.2 /
  78.8 ps), and the seven collector leaf buffers that saw 433 ps of slew are
  gone (`runs/top_eco_3.rst`).
- Route ECO in the flow: `make top-final` runs `flow/scripts/route_eco.tcl`
  in a moves pass, a repair pass and a closing pass between detailed
  routing and the fillers, and the VT swap ECO after the finish. The clock
  moves find their loads by register names and their donors in the tree
  around them, so that a rebuilt top can run them; on run `top_route_6`'s
  route they resolve to the same donors and loads as the list of names
  that run `top_eco_3` used. On run `top_route_6`'s route it added 409 hold buffers, resized 29
  cells and trimmed the taps, then routed the 859 changed nets clean in 30
  minutes. The top's hold now passes at every corner in both modes (fast
  -39.4 ps and shift -102.3 ps before), `res_valid` passes, and setup went
  from -75.7 to -20.9 ps (`runs/top_eco_2.rst`).
- Shift-mode timing in the flow: the corners read run-time copies of the
  kit's sequential Liberty views without the condition on the clock gates'
  arcs (`scripts/liberty_icg.py`). With the kit's views, OpenSTA passed no
  edge through a clock gate whose test enable is held at 1, so the flow left
  every gated register untimed in the shift mode. The ECO's check now
  reproduces sign-off's shift hold exactly.
- Tap trim: the route ECO delays the early H-tree taps to the latest on the
  extracted delays (`flow/scripts/route_eco_tap_trim.tcl`). The tap spread at
  the slow corner went from 59.6 to 6.7 ps, inside the 25 ps limit, and the
  flat setup into the east lanes from -126.8 to -79.9 ps.
- Top abstract: the ECO carries the route over to the partitions' current
  LEF views, and sign-off's LEF comparison of `mcs_surface` passes.
- Top routing: DRC, LVS and the router are clean on the top of run
  `clean_checkout_9`.
- Top sign-off: on run `clean_checkout_9` it says SIGNOFF OPEN
  lobelia_mcs, 27 checks passed, setup, hold, clocks, electrical and the
  record among them, open only ir and levels, both pending. Its figures are
  in `runs/signoff.csv`, written by a first run with `--record`, and a
  second run passed the record check against them.
- Clock across levels: the latest register of the design arrives at 513.7 ps,
  inside the 595 ps limit (run `clean_checkout_9`).
- Scan: the shift simulation (`scripts/scan_shift.py`) passes all 22 chains at
  the top's ports of run `clean_checkout_9`, and the rebuilt lane's 4
  chains with their buffers at the ports.
- Rebuild of the top: `make signoff` in a clean checkout of `72189d1`, with
  the partitions of run `clean_checkout_1`, rebuilt the top without a stop,
  and the clock moves resolved by name on the rebuilt tree
  (`runs/clean_checkout_2.rst`).
- Constraints: the flow and sign-off read the same SDC in each mode.
- Hand-off: `make handoff` writes GDS, LEF, Liberty (slow, fast, typical),
  netlists, SPEF and SDC of all three levels with a manifest, and the pin
  order of the top's edges (`scripts/pin_order.py`). It was built from the
  databases of run `clean_checkout_9` (the top and the rebuilt lane, with
  the surface of run `clean_checkout_1`), 32 files, at `5eef12e` with a
  clean tree, in 2 minutes. The integration notes are in
  `doc/integration.rst`, with the partition port budgets against the flat
  check's arrivals of run `clean_checkout_9` (3,749 of 3,757 timed ports
  pass at the slow corner, every one at the fast corner; the 8 misses are
  start spot inputs of lanes 1 and 3, whose paths have two cycles).

Open, with each sign-off miss in `signoff/pending`:

- Surface outline goal: the locked goal asks for at least 20,083 um2, but the
  frozen outline of 94.392 x 212.760 um is 20,082.84 um2. The item is pending
  as a misstated limit, so the surface cannot reach SIGNOFF PASS as locked,
  and the top's levels check stays open with it.
- Slew inside the partitions: counted flat with the partitions' own cells,
  17 pins over 320 ps at the slow corner, up to 407.9 ps at the inputs of
  the surface's hold buffers, and 2 at the fast corner (run
  `clean_checkout_9`). The top's buffers behind the lanes' scan outputs, up
  to 699.3 ps in run `clean_checkout_8`, are no longer among them. The
  remaining pins were not traced.
- Top IR: sign-off draws each partition's current at one node at its center,
  so it reports 13.18% VDD and 14.38% VSS at the surface's node. This is a
  `tool:` row in `signoff/pending` with the CSV evidence, and `make ir-spread`
  stands in for it (1.51% and 1.47% on run `clean_checkout_9`). Tried
  again on runs `top_eco_3`, `top_eco_4`, `top_eco_5` and `clean_checkout_7`
  to `clean_checkout_9`, sign-off gives the same figures.
- Clocks across the levels: skew 124.1 ps at slow and 102.7 ps at fast
  (run `clean_checkout_9`, taps within 11.7 and 16.3 ps). The lanes now
  arrive with the surface and the top (means 443.6, 448.5 and 454.5 ps at
  slow), and the skew is the top's own span, from 389.6 ps at the core
  reset's output register and the step server's SRAM write register to
  513.7 ps at the step table's row 0 registers, whose clock gate hangs on a
  leaf 82 ps after the other rows' gates. Two clock moves for them were
  tried in the moves pass on run `clean_checkout_2`'s detailed route,
  stopped after global routing, and did not act: moving row 0's
  gate one level up raised its clock slew to 72.2 ps, and the early pair
  shares its leaf with 53 other registers before the moves. Meeting 100 ps
  needs the top's tree rebuilt with those groups in it.
- Flat timing: func setup -9.1 ps at `scan_out[2]`, and -6.2 and -3.6 ps at
  `scan_out[1]` and `scan_out[11]`, on the half period budget of the scan
  outputs in the functional mode (run `clean_checkout_9`). The top's own
  sign-off gives that path +7.6 ps. With the buffers at the lane's pins the
  lane wire no longer adds its 145.3 ps, but the lanes' later clock moved
  the launch by about 60 ps. The fast hold miss is gone (+9.4 ps, was
  -1.9 ps at the variate valid register), since the lanes' registers no
  longer pull the flat session's budget reference away from the top's (all
  registers' mean 445.9 ps against the top's 454.5 ps at slow, 400.7
  against 454.1 ps before). The difference of 16.7 ps between the two views
  at `scan_out[2]` was not traced. In the shift mode the flat check's
  partition budgets fail: the lanes' inputs arrive up to 3,211.9 ps and the
  surface's up to 3,042.4 ps against their 3,000 ps; the surface's earliest
  input, -17.2 ps before, now passes at +7.3 ps. Setup passes in the shift
  mode. In the functional mode the start spot inputs of lanes 1 and 3, whose
  paths have two cycles, arrive at up to 752.5 ps against the lanes' budget
  of 666 ps, which does not count the second cycle.
- Review items CT2-2, CT2-6, CT2-7, CT3-1 to CT3-8, CT4-1 to CT4-8, CT5-3
  to CT5-5, CT5-7 to CT5-9, CT6-2 to CT6-8, CT7-1, CT7-3, CT7-5, CT7-6,
  CT7-9, CT8-1 to CT8-5, CT8-7 to CT8-10, CT9-2 to CT9-6 and CT10-1 to
  CT10-10 are open, and CT5-1, CT5-6, CT6-1, CT7-2, CT7-4, CT7-7, CT9-1 and
  CT10-9 are done in part (`doc/design_review.rst`). Three cases are high: the stray step acts on
  arrivals taken before the moves (CT8-1), hands a register over without
  looking at the mean (CT8-2), and the closing pass adds hold losses by
  setup path, not by hold path (CT8-9). Of the slew pass's cases, CT9-1
  is left with its repeaters' halves routed by the layer settings that gave
  99 um of M3 before (run `clean_checkout_8`'s halves came back at 49.1 and
  36.2 ps). The driver copies, the watched margin and the long hop
  repeaters were not reviewed. Two of the clock root delay's cases are
  high: make does not run the top's clock trim again when the lanes'
  insertion changes (CT10-1), so the top of run `clean_checkout_9` keeps a
  tree trimmed against the earlier lane, and a top built afresh would turn
  the lanes' delay into tap delay (CT10-2), which the first start of run
  `clean_checkout_9` showed on estimates: three delay buffers ahead of the
  top's tree and two ahead of the surface's tap.
- Straightening the zigzag buffer chains on the straight line between their
  ends made the route far worse (setup -373.3 ps, 206 slew pins), since
  buffers moved off a lane along the line landed across it from their
  neighbors (run `clean_checkout_4`). It is off at the top.
- The moves' predictions scatter by group against the extraction, and the
  slew guard undid the word gate's move on run `top_route_6`'s tree, which
  had routed within the limits (review cases CT7-1 to CT7-9).
- Runs `clean_checkout_6` to `clean_checkout_9` were built by `make
  top-final` in clones with an earlier run's build copied in. There make
  merged the surface's GDS again each time, since its VT swap ECO writes
  the GDS on every run, and the files matched the judged ones in every
  record but their dates. For runs `clean_checkout_7` and `clean_checkout_8`
  the judged files were copied back before the sign-off. In run
  `clean_checkout_9` the surface was signed off in the clone, but its first
  run recorded a GDS that make merged again while it ran, so the top's
  first sign-off counted no surface power and found no run of the
  surface's own on its GDS; the surface was signed off once more before the
  top's sign-off of record. The same run rebuilt the lane in a new folder,
  so its views were new files, and make rebuilt the top from synthesis
  though the LEF was the same byte for byte (review case CT10-10); that
  start was stopped and the LEF given the earlier file's date. A clean
  `make signoff` signs off the partitions after their last build and
  builds the top once, and is not affected.
- Release 1.0 has not been made. One `make signoff` of all three levels
  from an empty `build/` takes about 1 to 2 hours for the partitions side
  by side (the lane alone took 55 minutes in run `clean_checkout_9`), then
  about 3 hours 33 minutes for the top (run `clean_checkout_2`), 20 more
  for the slew pass, and 45 minutes for its sign-off, about 6 hours in all
  on this machine. It has not yet been run in one piece, and a top built
  afresh on the new lanes would meet case CT10-2 first.

## Tools

You need the machine's `signoff` command (the project's sign-off; only
SIGNOFF PASS counts), OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, OpenROAD, Yosys, Verilator 5.046 or newer, Icarus Verilog,
SymbiYosys with Yices, KLayout and Python 3.

## Building and testing

The test command is `make ci`. It runs the model's self-checks and the unit
tests, the four-state check, the lane configuration proof and the coverage
run, each check with its self-test, then `signoff run --only
lock,design,bench,mutants` on every level, the flow of `mcs_lane` through
placement, `signoff run --early` on every level and the floorplan check's
self-test, and the self-test of the clock gate views. `.ci/run` installs
what is missing and calls it. On a clean clone of commit `6b2845a` with HOME
unset it passed in 19 minutes (1,126 s), beside a sign-off run of the top
on 10 threads; alone it took 15 minutes (911 s at `2787b8b`).

| Command | What it does |
|---|---|
| `make test` | model self-checks and unit tests of surface, lane and top |
| `make verify` | four-state check, lane configuration proof, each with its self-test, and line and branch coverage |
| `make -f tests/verify.mk formal` | the lane configuration proof alone (SymbiYosys, k-induction) |
| `make function-mcs_lane` | lock, design, bench and mutants of one level |
| `make lane-views`, `make surface-views` | a partition from RTL to GDS, with its LEF and a Liberty view for each corner |
| `make top-final` | the top from RTL to GDS on the partitions' final views, with the route ECO and the VT swap ECO |
| `make liberty-views` | the corners' copies of the kit's sequential views without the clock gates' arc condition (every flow target writes them first) |
| `make signoff` | every level to GDS, the lane and the surface side by side, `signoff run` on each (the partitions' during the top's build), then the scan shift, level figures, flat timing, clock figures and `make ir-spread` |
| `make scan-shift-LEVEL`, `make figures-LEVEL` | shift simulation through every chain, and utilization, SLVT and hold-buffer shares |
| `make flat-timing`, `make clock-figures` | both levels timed flat per mode and corner, with the pins over the slew limit, and the clock arrival figures |
| `make early` | early sign-off of every level |
| `make handoff` | the hand-off views of all three levels with a manifest, and the pin order (`make handoff-selftest` shows each step failing on a bad input) |

Results go to `build/`, which you can make a link to a cache folder. The
stock flow's stages are redone when an input is newer than their result.
The route ECO is redone when the content of its inputs changes, and the
partitions' views and the clock gate Liberty views keep their dates when a
rewrite leaves them as they were, so that a rebuild of a partition that
changes nothing leaves the top as built. Settings given on the make
command line are not counted.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes, flat timing |
| `rtl/` | RTL, one module per file, and the SRAM models in `rtl/macros/` |
| `tb/`, `tests/` | top-level testbench, unit tests, partition benches, four-state, coverage and scan checks |
| `model/` | reference model and vector generator |
| `flow/` | settings, Tcl scripts and SDC of every level |
| `scripts/` | the project's own checks: floorplan, scan shift, level figures, flat timing, clock figures, power feeds, IR with spread partition current, hand-off views and pin order |
| `signoff/` | sign-off configurations, the locked limits and the open items in `signoff/pending` |
| `designs/` | design descriptions for sign-off |
| `runs/` | run records with report excerpts and layout pictures |
