# Lobelia-MCS

Lobelia-MCS is a four-lane local-volatility Monte Carlo path stepper in ASAP7
at 937.5 MHz (SS, 0.63 V, 100 C). Each lane (`mcs_lane`, four copies) holds
128 paths in a 128x64 SRAM and advances one path by one Euler step in
log-spot every `ISSUE_INTERVAL` cycles. A shared surface partition
(`mcs_surface`) finds each path's strike interval among 32 knots and returns
the four surrounding nodes of a 32 x 64 volatility grid from eight 256x64
banks. The top (`lobelia_mcs`) holds the step table, distributes variates,
collects results and serves the register port.

The design is not signed off. This is the third full pass, which rebuilt all
three levels from the unchanged RTL with the flow changes listed in
`runs/top_route_3.rst`, and ran `signoff run` on each. All three levels fail
on the scan enable's slew, which the flow's repair left unbuffered under case
analysis; the flow now buffers it, but no layout has that yet. The lane's
setup closed with Booth multipliers. Rows that this pass did not measure keep
the second pass's figures (run `top_route_2`, flow of commit `3b0b2c4`) and
say so. Every miss stays open in `signoff/pending` and under Status.

The picture shows the partitions as their abstracts, not their contents, and
not the H-tree.

![Top level, routed](runs/top_route_3.png)

## Targets and results

Each row names the run that made its figures. Run `top_route_3` is this
pass (surface layout from the flow of commit `040bd69`), run `top_route_2`
the second pass. Bench and coverage figures are sign-off's and `make
verify`'s on the RTL, which is unchanged since `81876fe`. Records are in
`runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput, reference workload | 80% of peak | 98% | bench `workload`, `signoff run` |
| `ISSUE_INTERVAL` | 3 to 6 | 5 | `runs/sizing.rst` |
| Line and branch coverage | 90% | 98.9% and 97.2% (top bench over `rtl/`); the surface's own bench 95.2% and 92.4% | `runs/coverage.rst`, `signoff run` |
| Control outputs known after reset | none unknown | none of `var_ready`, `res_valid`, `host_ack` | `make xprop` |
| Setup / hold slack, surface | 0 | -28.7 ps (11 endpoints) / +6.3 ps | `top_route_3` |
| Setup / hold slack, lane | 0 | +2.4 ps / +15.5 ps (Booth multipliers; -27.7 ps / +8.4 ps in `top_route_2`) | `top_route_3` |
| Setup / hold slack, top with partition views | 0 | -101.0 ps (48 endpoints, register file) / -44.8 ps (214 at FF); `res_valid` -91.3 ps | `top_route_3` |
| Flat timing, func mode, slow / fast corner | 0 | setup -222.3 ps (top into `u_lane1`) / +67.1 ps; hold -65.5 ps / -89.7 ps; shift mode hold -202.4 ps / -167.7 ps | `top_route_3`, `make flat-timing` |
| Data slew | 320 ps | surface 3,941, lane 5,147 and top 4,215 SE pins up to 98.7, 95.3 and 180.6 ns (scan enable left unbuffered; fixed in the flow since) | `top_route_3` |
| Clock slew, TT | 60 ps | surface 110.6 ps at 16 pins; top 266.8 ps at 58 pins | `top_route_3`, `top_route_2` |
| DRC, LVS, routing | clean | surface and lane: 0 deck violations, LVS match, 0 router violations; top: 4 router violations at its 12th iteration, 2 M4 spacing markers there, the V6 spacing markers gone, one LVS short into `u_lane3` | `top_route_3` |
| Static IR drop | 1% a partition, 2% at the top | surface passes; lane not judged (its edge strap is cut off); top 1.70% VDD and VSS at the step table SRAM (sign-off 1.6d, IR check alone) | `top_route_3` |
| Power, reference workload | | surface 72.8 mW, lane 16.7 mW | `top_route_3` |
| Utilization with macros, SLVT share, hold-buffer share | 32% SLVT, 10% hold | surface 56.0%, 8.0%, 8.7%; lane 64.8%, 16.0%, 9.99% (20 ps hold margin); top 77.4%, 7.3%, 5.2% in `top_route_2` | `top_route_3`, `top_route_2` |
| Tap spread, insertion, skew across levels | 25 ps, 595 ps, 100 ps | 41.8 ps, 622.4 ps, 270.9 ps at the slow corner (55.1, 579.9 and 178.2 ps in `top_route_2`) | `top_route_3`, `make clock-figures` |
| Scan shift | every chain | the surface's and the lane's 4 chains pass (`top_route_3`); all 22 chains at the top's ports in `top_route_2` | `make scan-shift-LEVEL` |
| Mutants caught (all / control) | 85% / 70% | surface 86.7% / 70.0% by its own bench; every level passes sign-off's mutants check | `signoff run` |

## Status

Closed:

- Scan: every flop but the synchronizers' first stages is a scan flop, stitched
  by location after global placement into four chains in each partition and
  one on each clock at the top. The shift simulation (`scripts/scan_shift.py`)
  passes every chain on the final netlists.
- Constraints: the flow and sign-off read the same SDC in each mode. The
  functional mode holds `scan_en` (and the top's scan inputs) at 0, and the
  flow repairs hold on the shift paths from the shift SDC
  (`flow/scripts/shift_hold.tcl`). The specification's Scan section says what
  the scan ports do in each mode.
- Clock trees: each partition's tree starts at its center clock pin, each SRAM
  clock pin hangs on a register leaf of its own, and the top's scripted H-tree
  feeds the five partition taps with a trim on the tree's estimates.
- Surface in this pass: routed clean, DRC, LVS, IR, power, crossings,
  equivalence, coverage and mutants pass, hold closes.
- Hand-off: `make handoff` writes GDS, LEF, Liberty (slow, fast, typical),
  netlists, SPEF and SDC of all three levels with a manifest, and the pin
  order of the top's edges (`scripts/pin_order.py`). It was tried on the
  second pass's databases. The integration notes are in `doc/integration.rst`.

Open, with each sign-off miss in `signoff/pending`:

- Scan enable slew: with `scan_en` held at 0, the stock repair left its net
  alone, and the surface of this pass drives 3,941 SE pins from one buffer
  (98.7 ns). The lane and the top of this pass were built the same way. The
  flow now buffers it with the scan ports released
  (`flow/scripts/scan_enable_repair.tcl`, tried on the surface's placement and
  global route); no layout has it yet.
- Surface: setup -28.7 ps at 11 endpoints under the configuration block's
  gated clock, clock slew 110.6 ps at 16 pins, and four banks hung on clock
  leaves 70 to 83 um away. Not diagnosed.
- Lane of this pass: setup +2.4 ps and hold +15.5 ps, but the east edge strap
  pair is cut off from the rails (its stacks were taken out on the global
  route to clear shorts with the edge pins), so the grid check fails and IR
  was not judged. The flow now takes out the strap as well. Hold buffers take
  9.99% of the cell area, at the 10% limit.
- Top of this pass: detailed routing stopped at its 12th iteration with 4
  end-of-line violations on M4; setup -101.0 ps in the register file, hold
  -44.8 ps at 214 endpoints and `res_valid` -91.3 ps. It was placed and routed
  on the partitions' clock-tree-stage views and finished on their final ones.
  LVS finds one short into `u_lane3`; port skew is 74.1 ps and clock slew
  286.6 ps at 51 pins. `scan_in[21]` now has its port buffer.
- Clocks across the levels: a matched H-tree by query reached 2.2 ps of tap spread on estimates
  but stopped global routing when held to M6 and M7 (`runs/top_htree_1.rst`);
  it is kept off the main line.
- Top IR: sign-off 1.6d gives 1.70% VDD and 1.70% VSS at the step table SRAM
  on the third pass's top (`runs/top_route_3.rst`), inside the 2% limit, so
  the two `tool:` rows of the earlier one-node model are gone. The project's
  own `make ir-spread` gave 1.52% and 1.50% on the same layout.
- Flat timing and clocks in this pass: func setup -222.3 ps (top into
  `u_lane1`), hold -65.5 ps slow and -89.7 ps fast, shift hold -202.4 ps;
  tap spread 41.8 ps, insertion 622.4 ps and skew 270.9 ps at the slow corner.
  The top's tree and trim rest on the partitions' clock-tree-stage views,
  which this pass used to start the top early.
- The route ECO stage (`flow/scripts/route_eco.tcl`) repairs the routed top
  but its detailed route did not finish within the session (`runs/top_eco_1.rst`);
  it is not in the flow.
- The locked goal on the surface's outline asks for at least 20,083 um2, but
  the frozen outline of 94.392 x 212.760 um is 20,082.84 um2. The item is
  pending as a misstated limit.
- `make signoff` has not been run from a clean checkout as one command.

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
self-test. `.ci/run` installs what is missing and calls it. On a clean
clone of commit `991bfe8` with HOME unset it passed in about 26 minutes,
beside two of this pass's layout runs (about 21 minutes on an idle machine in
the previous pass).

| Command | What it does |
|---|---|
| `make test` | model self-checks and unit tests of surface, lane and top |
| `make verify` | four-state check with its self-test, and line and branch coverage |
| `make function-mcs_lane` | lock, design, bench and mutants of one level |
| `make lane-views`, `make surface-views` | a partition from RTL to GDS, with its LEF and a Liberty view for each corner |
| `make top-final` | the top from RTL to GDS on the partitions' final views |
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
