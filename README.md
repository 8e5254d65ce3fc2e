# Lobelia-MCS

Lobelia-MCS is a four-lane local-volatility Monte Carlo path stepper in ASAP7
at 937.5 MHz (SS, 0.63 V, 100 C). Each lane (`mcs_lane`, four copies) holds
128 paths in a 128x64 SRAM and advances one path by one Euler step in
log-spot every `ISSUE_INTERVAL` cycles. A shared surface partition
(`mcs_surface`) finds each path's strike interval among 32 knots and returns
the four surrounding nodes of a 32 x 64 volatility grid from eight 256x64
banks. The top (`lobelia_mcs`) holds the step table, distributes variates,
collects results and serves the register port.

The design is not signed off as a whole. This is the fourth full pass (run
`top_route_4`, `runs/top_route_4.rst`). The lane (`mcs_lane`) is signed off:
`signoff run` says SIGNOFF PASS on its layout of this pass. The surface passes
every check but two: 16 clock pins over the clock slew limit, and a locked
goal on its outline that misstates the frozen outline (pending as a misstated
limit). The top of this pass did not get past global routing within the
session, so the top's rows keep the third pass's figures (run `top_route_3`)
and say so. Every miss stays open in `signoff/pending` and under Status.

The picture is the third pass's top from its merged GDS (`make top-picture`),
M1 to M7 of every cell, so the partitions' contents show. The H-tree is not
marked in it.

![Top level, routed, with the partitions' contents](runs/top_route_3_gds.png)

## Targets and results

Each row names the run that made its figures. Run `top_route_4` is this pass
(lane from the flow of commit `6698114`, surface from that of `c94fe2f` with
the VT swap ECO of `af40455`), run `top_route_3` the third pass. Bench and
coverage figures are sign-off's and `make verify`'s on the RTL, which is
unchanged since `81876fe`. Records are in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | lane PASS; surface OPEN (clock slew, misstated outline goal); top FAIL (third pass) | `top_route_4`, `top_route_3` |
| Sustained throughput, reference workload | 80% of peak | 98% | bench `workload`, `signoff run` |
| `ISSUE_INTERVAL` | 3 to 6 | 5 | `runs/sizing.rst` |
| Line and branch coverage | 90% | 98.9% and 97.2% (top bench over `rtl/`); the surface's own bench 95.2% and 92.4% | `runs/coverage.rst`, `signoff run` |
| Control outputs known after reset | none unknown | none of `var_ready`, `res_valid`, `host_ack` | `make xprop` |
| Setup / hold slack, lane | 0 | +1.1 ps / +16.9 ps | `top_route_4` |
| Setup / hold slack, surface | 0 | +11.5 ps (after the VT swap ECO, -0.33 ps before) / +14.5 ps | `top_route_4` |
| Setup / hold slack, top with partition views | 0 | -101.0 ps (48 endpoints, register file) / -44.8 ps (214 at FF); `res_valid` -91.3 ps | `top_route_3` |
| Flat timing, func mode, slow / fast corner | 0 | setup -222.3 ps (top into `u_lane1`) / +67.1 ps; hold -65.5 ps / -89.7 ps; shift mode hold -202.4 ps / -167.7 ps | `top_route_3`, `make flat-timing` |
| Data slew | 320 ps | lane and surface pass; top 4,215 SE pins up to 180.6 ns (scan enable unbuffered in that layout) | `top_route_4`, `top_route_3` |
| Clock slew, TT | 60 ps | lane 40.2 ps; surface 102.1 ps at 16 pins; top 286.6 ps at 51 pins | `top_route_4`, `top_route_3` |
| DRC, LVS, routing | clean | lane and surface: 0 deck violations, LVS match, 0 router violations; top: 4 router violations, 2 M4 markers, one LVS short into `u_lane3` from the older lane LEF | `top_route_4`, `top_route_3` |
| Static IR drop | 1% a partition, 2% at the top | lane 0.56% VDD and 0.61% VSS; surface passes; top 1.70% VDD and VSS at the step table SRAM (sign-off 1.6d, IR check alone) | `top_route_4`, `top_route_3` |
| Power, reference workload | | lane 16.66 mW, surface 72.8 mW | `top_route_4` |
| Utilization with macros, SLVT share, hold-buffer share | 32% SLVT, 10% hold | lane 64.8%, 16.1%, 9.58%; surface 56.2%, 8.3%, 8.56%; top 77.4%, 7.3%, 5.2% in `top_route_2` | `top_route_4`, `top_route_2` |
| Register insertion inside a partition, slow | 550 ps target overall | lane 176.3 to 212.5 ps, surface 201.6 to 281.3 ps (310.1 ps in `top_route_3`) | `top_route_4` |
| Tap spread, insertion, skew across levels | 25 ps, 595 ps, 100 ps | 41.8 ps, 622.4 ps, 270.9 ps at the slow corner | `top_route_3`, `make clock-figures` |
| Scan shift | every chain | the lane's and the surface's 4 chains pass; all 22 chains at the top's ports in `top_route_2` | `make scan-shift-LEVEL` |
| Mutants caught (all / control) | 85% / 70% | surface 86.7% / 70.0% by its own bench; every level passes sign-off's mutants check | `signoff run` |

## Status

Closed:

- Lane: signed off on this pass's layout (`SIGNOFF PASS mcs_lane`, 28 checks),
  its figures recorded in `runs/signoff.csv`. The scan enable is buffered
  (5,147 slew violations to none), the east edge strap is gone with its pads
  and pin shapes, and the grid and IR pass.
- Surface: setup, hold, data slew, DRC, LVS, IR, power, crossings,
  equivalence, coverage and mutants pass. The four far banks now get a leaf
  buffer of their own halfway to their clock pins, which took the latest
  register from 310.1 to 281.3 ps. The last -0.33 ps of setup was closed by a
  VT swap ECO on the routed database (four cells to SLVT,
  `flow/scripts/vt_swap_eco.tcl`).
- Scan: every flop but the synchronizers' first stages is a scan flop, stitched
  by location after global placement into four chains in each partition and
  one on each clock at the top. The shift simulation (`scripts/scan_shift.py`)
  passes every chain on the final netlists.
- Constraints: the flow and sign-off read the same SDC in each mode. The
  functional mode holds `scan_en` (and the top's scan inputs) at 0, the flow
  buffers the scan enable with the scan ports released
  (`flow/scripts/scan_enable_repair.tcl`) and repairs hold on the shift paths
  from the shift SDC (`flow/scripts/shift_hold.tcl`).
- Top IR: sign-off 1.6d gives 1.70% VDD and 1.70% VSS at the step table SRAM
  on the third pass's top, inside the 2% limit, so the two `tool:` rows of the
  earlier one-node model are gone. The project's `make ir-spread` gave 1.52%
  and 1.50% on the same layout.
- Hand-off: `make handoff` writes GDS, LEF, Liberty (slow, fast, typical),
  netlists, SPEF and SDC of all three levels with a manifest, and the pin
  order of the top's edges (`scripts/pin_order.py`). It was tried on the
  second pass's databases. The integration notes are in `doc/integration.rst`.

Open, with each sign-off miss in `signoff/pending`:

- Surface clock slew: 102.1 ps at 16 clock pins of the configuration write
  registers. The tree builder left the last buffers of that gate's tree 35 to
  65 um from their registers. The top's flow now moves such buffers onto their
  loads (`CLOCK_LOAD_REACH`, `runs/top_clock_1.rst`); the partitions do not set
  it yet, since their layouts were routed before it.
- Surface outline goal: the locked goal asks for at least 20,083 um2, but the
  frozen outline of 94.392 x 212.760 um is 20,082.84 um2. The item is pending
  as a misstated limit, so the surface cannot reach SIGNOFF PASS as locked.
- Top of this pass: global routing stopped twice on EST-0005 at the end of
  the stage. Its first route ended with 225 overflows, mostly vertical on
  M5, the incremental routes after repair ended congested too, and an
  incremental route that ends congested leaves no routes for the closing
  parasitics estimate. The top needs a first route without overflow. The
  top's rows keep
  the third pass's figures, which rest on the partitions' clock-tree-stage
  views: setup -101.0 ps, hold -44.8 ps, `res_valid` -91.3 ps, clock slew
  286.6 ps, port skew 74.1 ps, 4 router violations, one LVS short.
- Clocks across the levels: tap spread 41.8 ps, insertion 622.4 ps and skew
  270.9 ps in the third pass. On the placed top, the spread of the top's own
  registers is 235 ps on estimates, the largest term; moving far buffers and
  balancing gated trees did not narrow it (`runs/top_clock_1.rst`). A matched
  H-tree by query reached 2.2 ps of tap spread on estimates but stopped global
  routing when held to M6 and M7 (`runs/top_htree_1.rst`).
- Flat timing (third pass): func setup -222.3 ps, hold -65.5 ps slow and
  -89.7 ps fast, shift hold -202.4 ps.
- Review items CT2-2, CT2-6 and CT2-7 of the fourth pass's clock changes are
  open (`doc/design_review.rst`).
- The route ECO stage (`flow/scripts/route_eco.tcl`) is not in the flow
  (`runs/top_eco_1.rst`). `make signoff` has not been run from a clean
  checkout as one command, and release 1.0 has not been made.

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
clone of commit `d046b5f` with HOME unset it passed in 22 minutes, at low
priority beside this pass's top global route (26 minutes on `7d6b160` beside
two sign-off runs as well).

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
