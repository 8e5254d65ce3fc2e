# Lobelia-MCS

Lobelia-MCS is a four-lane local-volatility Monte Carlo path stepper in ASAP7
at 937.5 MHz (SS, 0.63 V, 100 C). Each lane (`mcs_lane`, four copies) holds
128 paths in a 128x64 SRAM and advances one path by one Euler step in
log-spot every `ISSUE_INTERVAL` cycles. A shared surface partition
(`mcs_surface`) finds each path's strike interval among 32 knots and returns
the four surrounding nodes of a 32 x 64 volatility grid from eight 256x64
banks. The top (`lobelia_mcs`) holds the step table, distributes variates,
collects results and serves the register port.

The design is not signed off as a whole. This is the sixth full pass
(`runs/top_eco_2.rst`). The lane (`mcs_lane`) is signed off: `signoff run`
says SIGNOFF PASS on its layout of the fourth pass (run `top_route_4`). The
surface passes every check but a locked goal on its outline that misstates
the frozen outline (SIGNOFF OPEN on its layout of run `top_route_5`,
pending as a misstated limit). The top of this pass (run `top_eco_2`) is the
fifth pass's routed top (run `top_route_6`) repaired by the route ECO, which
now runs in the flow: the taps are trimmed on extracted delays, hold is
repaired in both modes, and the route is carried over to the surface's
current LEF view. Its sign-off says SIGNOFF OPEN with 25 checks passed, and
everything that fails there is pending. That is setup at the variate inputs
(-20.9 ps), port skew, a few data slew pins, the surface's open verdict and
the IR drop, a `tool:` row since sign-off draws each partition's current at
one node. Every miss is in `signoff/pending` and under Status.

The picture is the top of run `top_eco_2` from its merged GDS
(`make top-picture`), M1 to M7 of every cell, so the partitions' contents
show. The H-tree is not marked in it.

![Top level, routed, with the partitions' contents](runs/top_eco_2_gds.png)

## Targets and results

Each row names the run that made its figures. The top of run `top_eco_2` is
the route of run `top_route_6` (flow of `d1a5825`, branch balance as
`c58b7ad` sets it) repaired and finished with the flow of `f16eb5f`, with
the VT swap ECO as `7b649b4` sets it. The surface is run `top_route_5`'s
(flow of `96c6711`) and the lane run `top_route_4`'s (flow of `6698114`).
Bench and coverage figures are sign-off's and `make verify`'s on the RTL,
which is unchanged since `81876fe`. Records are in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | lane PASS; surface OPEN (misstated outline goal only); top OPEN (25 checks pass, every miss pending) | `top_route_4`, `top_route_5`, `top_eco_2` |
| Sustained throughput, reference workload | 80% of peak | 98% | bench `workload`, `signoff run` |
| `ISSUE_INTERVAL` | 3 to 6 | 5 | `runs/sizing.rst` |
| Line and branch coverage | 90% | 98.9% and 97.2% (top bench over `rtl/`); the surface's own bench 95.2% and 92.4% | `runs/coverage.rst`, `signoff run` |
| Control outputs known after reset | none unknown | none of `var_ready`, `res_valid`, `host_ack` | `make xprop` |
| Setup / hold slack, lane | 0 | +1.1 ps / +16.9 ps | `top_route_4` |
| Setup / hold slack, surface | 0 | +5.9 ps (after the VT swap ECO, -5.58 ps before) / +15.3 ps | `top_route_5` |
| Setup / hold slack, top with partition views | 0 | -20.9 ps (17 endpoints, variate inputs; -75.7 ps in `top_route_6`) / +8.6 ps at FF (-39.4 ps); `res_valid` passes (-65.7 ps); shift hold +8.6 ps (-102.3 ps) | `top_eco_2` (`top_route_6`) |
| Flat timing, func mode, slow / fast corner | 0 | setup -79.9 ps (top into `u_lane1`, `u_lane3`) / +125.6 ps; hold +29.5 ps / +5.7 ps; shift mode hold +29.5 ps / +5.7 ps | `top_eco_2`, `make flat-timing` |
| Data slew | 320 ps | lane and surface pass; top 27 pins up to 564.5 ps (nets across the east lane column) | `top_route_4`, `top_route_5`, `top_eco_2` |
| Clock slew, TT | 60 ps | lane 40.2 ps; surface 38.7 ps; top 49.2 ps | `top_route_4`, `top_route_5`, `top_eco_2` |
| Port skew, `clk` | 53.3 ps | lane 17.7 ps; surface 36.9 ps; top 70.1 ps at 76 of 166 port registers | `top_route_4`, `top_route_5`, `top_eco_2` |
| DRC, LVS, routing | clean | 0 deck violations, LVS match and 0 router violations at every level | `top_route_4`, `top_route_5`, `top_eco_2` |
| Static IR drop | 1% a partition, 2% at the top | lane 0.56% VDD and 0.61% VSS; surface 0.96% and 0.68%; top 13.18% VDD and 14.38% VSS at the surface's one node in sign-off (`tool:`), 1.51% and 1.47% with each partition's current spread over its via stacks (`make ir-spread`) | `top_route_4`, `top_route_5`, `top_eco_2` |
| Power, reference workload | | lane 16.66 mW, surface 72.8 mW, whole design 155.5 mW | `top_route_4`, `top_route_5`, `top_eco_2` |
| Utilization with macros, SLVT share, hold-buffer share | 32% SLVT, 10% hold | lane 64.8%, 16.1%, 9.58%; surface 56.3%, 8.26%, 9.06%; top 77.7%, 7.02%, 6.93% | `top_route_4`, `top_route_5`, `top_eco_2` |
| Register insertion inside a partition, slow | 550 ps target overall | lane 176.3 to 212.5 ps, surface 201.0 to 283.8 ps | `top_route_4`, `top_route_5` |
| Tap spread, insertion, skew across levels, slow | 25 ps, 595 ps, 100 ps | 6.7 ps, 545.3 ps, 169.7 ps (59.6 ps, 545.1 ps, 185.4 ps before the trim) | `top_eco_2` (`top_route_6`), `make clock-figures` |
| Tap spread, skew across levels, fast | 25 ps, 100 ps | 32.6 ps, 145.0 ps (62.4 ps, 156.0 ps) | `top_eco_2` (`top_route_6`), `make clock-figures` |
| Scan shift | every chain | all 22 chains at the top's ports, 28,495 of 28,495 scan flops; the surface's 4 chains | `make scan-shift-LEVEL`, `top_eco_2`, `top_route_5` |
| Mutants caught (all / control) | 85% / 70% | surface 86.7% / 70.0% by its own bench; every level passes sign-off's mutants check | `signoff run` |

## Status

Closed:

- Lane: signed off on the fourth pass's layout (`SIGNOFF PASS mcs_lane`, 28
  checks), its figures recorded in `runs/signoff.csv`.
- Surface: every check passes but the misstated outline goal. Figures
  recorded in `runs/signoff.csv`.
- Route ECO in the flow: `make top-final` runs `flow/scripts/route_eco.tcl`
  between detailed routing and the fillers, and the VT swap ECO after the
  finish. On run `top_route_6`'s route it added 409 hold buffers, resized 29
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
- Top routing: DRC, LVS and the router are clean on the repaired top.
- Top sign-off: with `signoff/pending` and `runs/signoff.csv` brought up to
  the run, a second full run of the same layout says SIGNOFF OPEN
  lobelia_mcs, 25 checks passed, the record among them.
- Clock across levels: the latest register of the design arrives at 545.3 ps,
  inside the 595 ps limit.
- Scan: the shift simulation (`scripts/scan_shift.py`) passes all 22 chains at
  the top's ports of run `top_eco_2`.
- Constraints: the flow and sign-off read the same SDC in each mode.
- Hand-off: `make handoff` writes GDS, LEF, Liberty (slow, fast, typical),
  netlists, SPEF and SDC of all three levels with a manifest, and the pin
  order of the top's edges (`scripts/pin_order.py`). It was built from the
  databases of runs `top_route_4` (lane), `top_route_5` (surface) and
  `top_eco_2` (top), 32 files, with the working tree at `f16eb5f` and changed
  documents and settings only. The integration notes are in
  `doc/integration.rst`, with the partition port budgets against the flat
  check's arrivals of run `top_eco_2` (all 3,757 timed ports pass).

Open, with each sign-off miss in `signoff/pending`:

- Surface outline goal: the locked goal asks for at least 20,083 um2, but the
  frozen outline of 94.392 x 212.760 um is 20,082.84 um2. The item is pending
  as a misstated limit, so the surface cannot reach SIGNOFF PASS as locked,
  and the top's levels check stays open with it.
- Top setup: -20.9 ps at 17 variate input registers. The ECO's hold buffers
  on those inputs, sized for the fast corner, cost the slow corner's setup,
  because the variate registers' clock arrives after the port registers'
  mean that the input budget counts from.
- Top electrical and clocks: 27 data pins up to 564.5 ps of slew on nets
  from the center band across the east lane column, where no repeater can
  stand, and port skew 70.1 ps at 76 of 166 port registers. The ECO's slew
  repair placed its repeaters over the lanes, and legalization put them back
  at the nets' ends, which made the routed slew worse (second try in
  `runs/top_eco_2.rst`), so the top does not use it.
- Top IR: sign-off draws each partition's current at one node at its center,
  so it reports 13.18% VDD and 14.38% VSS at the surface's node. This is a
  `tool:` row in `signoff/pending` with the CSV evidence, and `make ir-spread`
  stands in for it (1.51% and 1.47%).
- Clocks across the levels: skew 169.7 ps at slow and 145.0 ps at fast, now
  bound by the top's own registers, which spread 169.7 ps after routing. The
  fast corner's taps spread 32.6 ps, since the trim is sized at the slow
  corner (review case CT4-1).
- Flat timing: func setup -79.9 ps from the register file's start spot into
  the east lanes, where one stage, from a `BUFx5` in the center band to the
  lane's first input buffer, takes 629 ps.
- Review items CT2-2, CT2-6, CT2-7, CT3-1 to CT3-8 and CT4-1 to CT4-8 are
  open (`doc/design_review.rst`).
- `make signoff` has not been run from a clean checkout as one command, and
  release 1.0 has not been made.

## Tools

You need the machine's `signoff` command (the project's sign-off; only
SIGNOFF PASS counts), OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, OpenROAD, Yosys, Verilator 5.046 or newer, Icarus Verilog,
KLayout and Python 3.

## Building and testing

The test command is `make ci`. It runs the model's self-checks and the unit
tests, the four-state check and the coverage run, then `signoff run --only
lock,design,bench,mutants` on every level, the flow of `mcs_lane` through
placement, `signoff run --early` on every level and the floorplan check's
self-test, and the self-test of the clock gate views. `.ci/run` installs
what is missing and calls it. On a clean clone of commit `235c86f` with HOME
unset it passed in 17 minutes, at low priority beside a top sign-off run.
Later commits change only documents, records and a script that writes a
table of the integration notes (`scripts/port_budget_table.py`), which CI
does not run.

| Command | What it does |
|---|---|
| `make test` | model self-checks and unit tests of surface, lane and top |
| `make verify` | four-state check with its self-test, and line and branch coverage |
| `make function-mcs_lane` | lock, design, bench and mutants of one level |
| `make lane-views`, `make surface-views` | a partition from RTL to GDS, with its LEF and a Liberty view for each corner |
| `make top-final` | the top from RTL to GDS on the partitions' final views, with the route ECO and the VT swap ECO |
| `make liberty-views` | the corners' copies of the kit's sequential views without the clock gates' arc condition (every flow target writes them first) |
| `make signoff` | every level to GDS, `signoff run` on each, then the scan shift, level figures, flat timing and clock figures |
| `make scan-shift-LEVEL`, `make figures-LEVEL` | shift simulation through every chain, and utilization, SLVT and hold-buffer shares |
| `make flat-timing`, `make clock-figures` | both levels timed flat per mode and corner, and the clock arrival figures |
| `make early` | early sign-off of every level |
| `make handoff` | the hand-off views of all three levels with a manifest, and the pin order (`make handoff-selftest` shows each step failing on a bad input) |

Results go to `build/`, which you can make a link to a cache folder. A stage
of the flow is redone when its inputs change.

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
