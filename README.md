# Lobelia-MCS

Lobelia-MCS is a four-lane local-volatility Monte Carlo path stepper in ASAP7
at 937.5 MHz (SS, 0.63 V, 100 C). Each lane (`mcs_lane`, four copies) holds
128 paths in a 128x64 SRAM and advances one path by one Euler step in
log-spot every `ISSUE_INTERVAL` cycles. A shared surface partition
(`mcs_surface`) finds each path's strike interval among 32 knots and returns
the four surrounding nodes of a 32 x 64 volatility grid from eight 256x64
banks. The top (`lobelia_mcs`) holds the step table, distributes variates,
collects results and serves the register port.

![Surface partition, routed](runs/surface_route_1.png)

The design is not signed off. This is the first full pass. The surface
partition is routed, streamed and run through the whole of `signoff`, which
passes 24 of its checks and leaves setup (-13 ps), hold (-10 ps) and clock
slew open.The lane is being routed again after its first detailed route
stalled at a congested edge, and the top has been placed, given its clock
tree and globally routed on trial views of the partitions. Neither has a
sign-off run yet.

## Targets and results

Surface figures come from `signoff run signoff/mcs_surface.toml` on the
surface built at commit `91161f3` (its SDC's scan enable rule was changed
after, in `16949f7`, and the changed checks rerun). Bench and coverage
figures are sign-off's and `make verify`'s on the same RTL, which is
unchanged since `81876fe`. Records are in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput, reference workload | 80% of peak | 98% | bench `workload`, `signoff run` |
| `ISSUE_INTERVAL` | 3 to 6 | 5 | `runs/sizing.rst` |
| Line and branch coverage | 90% | 98.9% and 97.2% (top bench over `rtl/`); surface 100% | `runs/coverage.rst`, surface `signoff run` |
| Control outputs known after reset | none unknown | none of `var_ready`, `res_valid`, `host_ack` | `make xprop` |
| Surface setup / hold slack, slow / fast corner | 0 | -13.2 ps / -10.2 ps | surface `signoff run` |
| Surface DRC, LVS, routing | clean | 0 violations, LVS match, 0 router violations | surface `signoff run` |
| Surface static IR drop | 1% | 0.70% (4.9 mV), fed at the top's via stacks | surface `signoff run` |
| Surface power, reference workload | | 72.7 mW (69.3 mW in the banks) | surface `signoff run` |
| Surface utilization, SLVT share, hold-buffer share | 32% SLVT, 10% hold | 55.1% with banks, 8.4%, 5.5% | `make figures-mcs_surface` |
| Surface register insertion, slow corner | 595 ps | 196 to 383 ps (banks late) | surface views |
| Scan shift, surface | every chain | 4 chains of 967 and 968 flops pass | `make scan-shift-mcs_surface` |
| Mutants caught | 85% / 70% | surface 100%; lane and top as in the first pass | `signoff run` |
| Lane, top | routed, signed off | see Status | |
| Tap spread, insertion, skew across levels | 25 ps, 595 ps, 100 ps | not measured on routed views | |
| Flat timing across the hierarchy | clean | not run on routed views | |


## Status

Closed in this pass:

- Scan: every flop but the synchronizers' first stages is a scan flop, stitched
  by location after global placement into four chains in each partition and
  one on each clock at the top, grouped by clock net at the top. The shift
  simulation (`scripts/scan_shift.py`) passes all 22 chains on the clock-tree
  netlists and the surface's four on its final netlist.
- Clock trees: each partition's tree starts at its center clock pin, with the
  SRAM clock pins hung on the register tree after it is built. At the top the
  tree builder balances the top's own registers from the `clk` pin, a scripted
  H-tree on BUFx16f buffers feeds the five partition taps, and a trim delays
  whichever root is early (`flow/scripts/top_htree.tcl`, `top_trim.tcl`).
- The top's floorplan (die 408.024 x 231.120 um), pins, M8/M9 mesh with via
  stacks onto the partitions' M5 straps, and the IR feed points that sign-off
  reads (`scripts/power_sources.py`).
- The surface from RTL to GDS, its LEF and a Liberty view for each corner,
  written one corner a session without the clock port's driving cell, and a
  whole `signoff run`: DRC, LVS, routing, IR, power, gate-level runs,
  equivalence, crossings, coverage and mutants pass.
- Four-state simulation, coverage (lines and branches over 90%), level
  figures, flat timing and clock figure scripts, each with a self-test that
  fails on a bad input. `make signoff` builds every level and runs them all.
- RTL freeze: the RTL has not changed in this pass, and the outlines are
  recorded in the specification's section "Outlines at RTL freeze".

Open, with each sign-off miss in `signoff/pending`:

- Surface: setup -13.2 ps at 64 endpoints, hold -10.2 ps at 23 endpoints into
  bank 6, clock slew 135.5 ps at 6 pins behind one configuration clock gate,
  and no row in `runs/signoff.csv` yet. The banks' clock pins arrive up to
  165 ps after the registers' (slow corner), since each hangs on a register
  leaf with a long wire; giving each bank a buffer of its own one level up is
  the planned fix.
- Lane: the first detailed route stalled at 4,718 router violations at the
  east edge; the pins now keep five tracks apart and a partial blockage thins
  the cells there. The rerun, its views and its sign-off run are not done.
- Top: built so far on views written from the partitions' clock-tree
  databases. Setup met after the clock tree (+0.3 ps), but read -188 ps after
  global routing. Detailed routing, GDS, the top's sign-off run (both modes),
  flat timing, the clock figures across levels, the top's IR run and `make
  signoff` from a clean checkout have not been run.
- The route ECO stage (`flow/scripts/route_eco.tcl`) is left out: its detailed
  route of 487 changed nets on the surface reported over a million violations.
- Fencing the top's units in their bands made global placement diverge; only
  the result collector's registers are fixed in the east band.
- Seven mutants survive the top-level bench (26 of 30 and 17 of 20 caught,
  which passes), as argued in the first pass.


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
self-test. `.ci/run` installs what is missing and calls it.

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
| `scripts/` | the project's own checks: floorplan, scan shift, level figures, flat timing, clock figures, power feeds |
| `signoff/` | sign-off configurations, the locked limits and the open items in `signoff/pending` |
| `designs/` | design descriptions for sign-off |
| `runs/` | run records with report excerpts and layout pictures |
