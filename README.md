# Lobelia-MCS

Lobelia-MCS is a four-lane local-volatility Monte Carlo path stepper in ASAP7
at 937.5 MHz (SS, 0.63 V, 100 C). Each lane (`mcs_lane`, four copies) holds
128 paths in a 128x64 SRAM and advances one path by one Euler step in
log-spot every `ISSUE_INTERVAL` cycles. A shared surface partition
(`mcs_surface`) finds each path's strike interval among 32 knots and returns
the four surrounding nodes of a 32 x 64 volatility grid from eight 256x64
banks. The top (`lobelia_mcs`) holds the step table, distributes variates,
collects results and serves the register port.

The design is not signed off as a whole. This is the tenth full pass. The
lane (`mcs_lane`) is signed off: `signoff run` says SIGNOFF PASS on its
layout of the fourth pass (run `top_route_4`), and again on the same layout
rebuilt from a clean checkout (`runs/clean_checkout_1.rst`). The surface
passes every check but a locked goal on its outline that misstates the
frozen outline (SIGNOFF OPEN on its layout of run `top_route_5` and on its
clean rebuild, pending as a misstated limit). The top of record is still
run `top_eco_5` of the ninth pass, SIGNOFF OPEN with 26 checks passed,
setup, hold and clocks among them, and every miss pending: slew pins that
its layout was built without a limit on, the surface's open verdict and the
IR drop, a `tool:` row since sign-off draws each partition's current at one
node.

This pass brought the committed flow's own top much closer. The route ECO's clock
moves now act only on registers predicted late and keep only the moves that
help (`runs/clock_moves_prediction_1.rst`), its closing pass sizes output
ports and splits long two-pin nets with repeaters on their own routes, and
the route ECO and the partitions' views are rebuilt on content, not dates.
The top rebuilt by make from the saved detailed route of run
`clean_checkout_2` (run `clean_checkout_3`) has clock slew 62.1 ps at the
typical corner (213.7 ps before), port skew 57.9 ps at the fast corner
(69.2 ps) and three slew pins at most 13.3 ps over the limit (eight, up to
781 ps). It still ends SIGNOFF FAIL, on setup (-34.5 ps on the step table's
read data across the die) and on those two clock figures. With the register
file's read data registers delayed toward the mean by a new kind of clock
move (run `clean_checkout_5`, the flow of `5090803`), setup is
-25.5 ps, at the step server's SRAM address registers, and the clock
figures are as before. Every miss of the top of record is in
`signoff/pending` and under Status.

The picture is the top of run `top_eco_5` from its merged GDS
(`make top-picture`), M1 to M7 of every cell, so the partitions' contents
show. The H-tree is not marked in it.

![Top level, routed, with the partitions' contents](runs/top_eco_5_gds.png)

## Targets and results

Each row names the run that made its figures. The top of run `top_eco_5` is
run `top_route_6`'s route taken through the route ECO's moves, repair and
closing passes with the flow of `9a2b419`, on 10 threads, and finished with
the stock stages. Its sign-off and the flat and clock figures read the SDC
of `3ffcbdf`. The surface is run `top_route_5`'s (flow of `96c6711`) and
the lane run `top_route_4`'s (flow of `6698114`). Bench and coverage
figures are sign-off's and `make verify`'s on the RTL, which is unchanged
since `81876fe`. Records are in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | lane PASS (also from a clean checkout); surface OPEN (misstated outline goal only, also from a clean checkout); top OPEN (26 checks pass, setup, hold and clocks among them; every miss pending); the committed flow's top FAIL (setup -25.5 ps, clock slew 62.1 ps at TT, port skew 57.8 ps at FF; every other check passes or is open as at the top of record) | `top_route_4`, `top_route_5`, `clean_checkout_1`, `top_eco_5`, `clean_checkout_5` |
| Sustained throughput, reference workload | 80% of peak | 98% | bench `workload`, `signoff run` |
| `ISSUE_INTERVAL` | 3 to 6 | 5 | `runs/sizing.rst` |
| Line and branch coverage | 90% | 98.9% and 97.2% (top bench over `rtl/`); the surface's own bench 95.2% and 92.4% | `runs/coverage.rst`, `signoff run` |
| Control outputs known after reset | none unknown | none of `var_ready`, `res_valid`, `host_ack` | `make xprop` |
| Setup / hold slack, lane | 0 | +1.1 ps / +16.9 ps | `top_route_4` |
| Setup / hold slack, surface | 0 | +5.9 ps (after the VT swap ECO, -5.58 ps before) / +15.3 ps | `top_route_5` |
| Setup / hold slack, top with partition views | 0 | +3.2 ps (-11.4 ps in `top_eco_4`, -75.7 ps in `top_route_6`) / +2.8 ps at FF (-39.4 ps in `top_route_6`); variate inputs and `res_valid` pass; shift hold +2.8 ps | `top_eco_5` (`top_eco_4`, `top_route_6`) |
| Flat timing, func mode, slow / fast corner | 0 | setup -28.1 ps (`scan_out[7]`, `[15]`, `[3]`, one surface path at -0.36 ps; -78.2 ps into `u_lane1`, `u_lane3` in `top_eco_4` before the lanes' configuration paths had two cycles) / +121.8 ps; hold +28.3 ps / +6.1 ps; shift mode hold +28.3 ps / +6.1 ps | `top_eco_5`, `make flat-timing` |
| Data slew | 320 ps | lane and surface pass; top 60 pins up to 1,231 ps at SS, 54 at TT and FF, with the partitions' pins now held to the limit: 51 lane input pins, 3 pins of `net9994`, 5 output ports, 2 clock nets across the surface (5 pins in `top_eco_4` without the partitions' pins); counted flat with the partitions' own cells, 85 pins up to 1,231.2 ps at SS | `top_route_4`, `top_route_5`, `top_eco_5` |
| Clock slew, TT | 60 ps | lane 40.2 ps; surface 38.7 ps; top 49.7 ps | `top_route_4`, `top_route_5`, `top_eco_5` |
| Port skew, `clk` | 53.3 ps | lane 17.7 ps; surface 36.9 ps; top 44.1 ps SS, 47.4 ps TT, 50.7 ps FF (70.1 ps at 76 of 166 port registers in `top_eco_2`) | `top_route_4`, `top_route_5`, `top_eco_5` |
| DRC, LVS, routing | clean | 0 deck violations, LVS match and 0 router violations at every level | `top_route_4`, `top_route_5`, `top_eco_5` |
| Static IR drop | 1% a partition, 2% at the top | lane 0.56% VDD and 0.61% VSS; surface 0.96% and 0.68%; top 13.18% VDD and 14.38% VSS at the surface's one node in sign-off (`tool:`, `top_eco_5`), 1.51% and 1.48% with each partition's current spread over its via stacks (`make ir-spread`) | `top_route_4`, `top_route_5`, `top_eco_5` |
| Power, reference workload | | lane 16.66 mW, surface 72.8 mW, whole design 155.2 mW | `top_route_4`, `top_route_5`, `top_eco_5` |
| Utilization with macros, SLVT share, hold-buffer share | 32% SLVT, 10% hold | lane 64.8%, 16.1%, 9.58%; surface 56.3%, 8.26%, 9.06%; top 77.7%, 6.8%, 7.43% | `top_route_4`, `top_route_5`, `top_eco_5` |
| Register insertion inside a partition, slow | 550 ps target overall | lane 176.3 to 212.5 ps, surface 201.0 to 283.8 ps | `top_route_4`, `top_route_5` |
| Tap spread, insertion, skew across levels, slow | 25 ps, 595 ps, 100 ps | 7.4 ps, 542.4 ps, 165.1 ps (59.6 ps, 545.1 ps, 185.4 ps before the trim) | `top_eco_5` (`top_route_6`), `make clock-figures` |
| Tap spread, skew across levels, fast | 25 ps, 100 ps | 32.8 ps, 143.5 ps (62.4 ps, 156.0 ps) | `top_eco_5` (`top_route_6`), `make clock-figures` |
| Scan shift | every chain | all 22 chains at the top's ports, 28,495 of 28,495 scan flops; the surface's 4 chains | `make scan-shift-LEVEL`, `top_eco_5`, `top_route_5` |
| Mutants caught (all / control) | 85% / 70% | surface 86.7% / 70.0% by its own bench; every level passes sign-off's mutants check | `signoff run` |

## Status

Closed:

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
- Lane: signed off on the fourth pass's layout (`SIGNOFF PASS mcs_lane`, 28
  checks), its figures recorded in `runs/signoff.csv`. Rebuilt from a clean
  checkout of `102c457` by `make signoff`, it passed again with the same
  figures (`runs/clean_checkout_1.rst`).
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
- Top routing: DRC, LVS and the router are clean on the repaired top of run
  `top_eco_5`.
- Top sign-off: on run `top_eco_5` it says SIGNOFF OPEN lobelia_mcs, 26
  checks passed, setup, hold and clocks among them, every miss pending, and
  its figures are in `runs/signoff.csv` (written by `signoff run --record`).
- Clock across levels: the latest register of the design arrives at 542.4 ps,
  inside the 595 ps limit.
- Scan: the shift simulation (`scripts/scan_shift.py`) passes all 22 chains at
  the top's ports of run `top_eco_5`.
- Rebuild of the top: `make signoff` in a clean checkout of `72189d1`, with
  the partitions of run `clean_checkout_1`, rebuilt the top without a stop,
  and the clock moves resolved by name on the rebuilt tree
  (`runs/clean_checkout_2.rst`).
- Constraints: the flow and sign-off read the same SDC in each mode.
- Hand-off: `make handoff` writes GDS, LEF, Liberty (slow, fast, typical),
  netlists, SPEF and SDC of all three levels with a manifest, and the pin
  order of the top's edges (`scripts/pin_order.py`). It was built from the
  databases of runs `top_route_4` (lane), `top_route_5` (surface) and
  `top_eco_5` (top), 32 files, at `28c1693` with a clean tree. The
  integration notes are in `doc/integration.rst`,
  with the partition port budgets against the flat check's arrivals of run
  `top_eco_5` (all 3,757 timed ports pass).

Open, with each sign-off miss in `signoff/pending`:

- Surface outline goal: the locked goal asks for at least 20,083 um2, but the
  frozen outline of 94.392 x 212.760 um is 20,082.84 um2. The item is pending
  as a misstated limit, so the surface cannot reach SIGNOFF PASS as locked,
  and the top's levels check stays open with it.
- Top electrical: 60 pins over the 320 ps slew limit at SS (54 at TT and
  FF) on run `top_eco_5`, which was built before the partitions' pins had a
  limit: 51 lane input pins at the ends of nets across the surface, worst
  `u_lane1/cfg_spot[31]` at 1,231 ps; the far pins of `net9994` (606.8 ps),
  whose route zigzags across the surface around the grid's via stacks where
  no repeater can stand, and which each closing pass has routed slower; five
  output ports that the limit now covers (`scan_out[20]` at 566.2 ps); and
  the clock nets `net6784` and `net6786` across the surface.
- Slew inside the partitions: counted flat with the partitions' own cells,
  85 pins over 320 ps at the slow corner, up to 1,231.2 ps at the lanes'
  start spot inputs (run `top_eco_5`).
- Top IR: sign-off draws each partition's current at one node at its center,
  so it reports 13.18% VDD and 14.38% VSS at the surface's node. This is a
  `tool:` row in `signoff/pending` with the CSV evidence, and `make ir-spread`
  stands in for it (1.51% and 1.48% on run `top_eco_5`). Tried again on
  runs `top_eco_3`, `top_eco_4` and `top_eco_5`, sign-off gives the same
  figures.
- Clocks across the levels: skew 165.1 ps at slow and 143.5 ps at fast (run
  `top_eco_5`). The partitions alone span 127 ps at the slow corner (lanes
  413 to 454 ps, surface 460 to 540 ps, with taps matched within 7.4 ps),
  since the surface's tree is about 70 ps longer than the lane's, and the
  top's own registers spread from 377.3 to 542.4 ps. Meeting 100 ps needs
  the partitions rebuilt to one insertion target: with their taps matched
  exactly, the lane's registers (176.3 to 212.5 ps behind its tap) and the
  surface's (201.0 to 283.8 ps) still span 107.5 ps. The committed flow's
  top of run `clean_checkout_3` has 149.9 ps at slow and 122.3 ps at fast. The fast corner's taps
  spread 32.8 ps, since the trim is sized at the slow corner (review case
  CT4-1).
- Flat timing: func setup -28.1 ps at `scan_out[7]`, `scan_out[15]` and
  `scan_out[3]`, whose half period budget in the functional mode the lanes'
  last scan flops miss through the lane and the top, and -0.36 ps on one
  path inside the surface (run `top_eco_5`). In the shift mode, the flat
  check's partition budgets fail: the lanes' inputs arrive up to 3,193.5 ps
  against their 3,000 ps and the surface's earliest input at -34.3 ps
  against 0 (run `top_eco_4`). Setup and hold themselves pass in the shift
  mode.
- Review items CT2-2, CT2-6, CT2-7, CT3-1 to CT3-8, CT4-1 to CT4-8, CT5-3
  to CT5-5, CT5-7 to CT5-9, CT6-2 to CT6-8, CT7-1, CT7-3, CT7-5, CT7-6 and
  CT7-9 are open, and CT5-1, CT5-6, CT6-1, CT7-2, CT7-4 and CT7-7 are done in
  part (`doc/design_review.rst`).
- The committed flow's top (run `clean_checkout_3`, SIGNOFF FAIL) misses
  setup by 34.5 ps from the step table SRAM in the east band to the
  register file's `read_data[17]`, through four long wire buffers that zigzag
  in the surface's channels (about 600 um of wire for 260 um), and the step
  server's `sram_address` paths, which carry hold buffers. The variate
  valid register stands 57.9 ps after the mean at the fast corner, since its
  move is undone on the slew guard, and one collector register's leaf sees
  62.1 ps of clock slew at the typical corner. Slew pins: `wire6852/A`
  (333.3 ps, a clock net), `host_rdata[16]` (324.7 ps) and `scan_out[8]`
  (322.5 ps) at SS, 14 pins up to 328.3 ps at FF.
- Straightening the zigzag buffer chains on the straight line between their
  ends made the route far worse (setup -373.3 ps, 206 slew pins), since
  buffers moved off a lane along the line landed across it from their
  neighbors (run `clean_checkout_4`). It is off at the top.
- Run `clean_checkout_5` (the committed flow's top, with the read data
  registers delayed) fails setup by 25.5 ps from the access registers to
  the step server's `sram_address[7]`, paths that the closing pass makes
  about 30 ps slower, probably through its repeater on `_04616_`, which was
  not confirmed. The port output sizing, the repeaters and the early
  entries were not reviewed.
- The moves' predictions scatter by group against the extraction, and the
  slew guard undid the word gate's move on run `top_route_6`'s tree, which
  had routed within the limits (review cases CT7-1 to CT7-9).
- The top of run `top_eco_5` ran the route ECO of `9a2b419` on a copy of run
  `top_route_6`'s build folder, with the SDC of that commit. Its sign-off,
  flat timing and clock figures read the SDC of `3ffcbdf`.
- Release 1.0 has not been made. One `make signoff` of all three levels
  from an empty `build/` takes about 2 hours for the partitions side by
  side, then about 3 hours 33 minutes for the top (run `clean_checkout_2`)
  and 45 minutes for its sign-off, about 6.5 hours in all on this machine.
  It has not yet been run in one piece.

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
what is missing and calls it. On a clean clone of commit `4f55982` with HOME
unset it passed in 18 minutes (1,055 s).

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
