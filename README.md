# Lobelia-MCS

Lobelia-MCS is a four-lane local-volatility Monte Carlo path stepper in ASAP7
at 937.5 MHz (SS, 0.63 V, 100 C). Each lane (`mcs_lane`, four copies) holds
128 paths in a 128x64 SRAM and advances one path by one Euler step in
log-spot every `ISSUE_INTERVAL` cycles. A shared surface partition
(`mcs_surface`) finds each path's strike interval among 32 knots and returns
the four surrounding nodes of a 32 x 64 volatility grid from eight 256x64
banks. The top (`lobelia_mcs`) holds the step table, distributes variates,
collects results and serves the register port.

![Lane partition after placement](runs/lane_place_3.png)

The design is not signed off. It has reached placement of both partitions;
clock trees, routing, GDS and the full sign-off runs are still to come.

## Targets and results

Figures come from commit `edb6c00` (the CI flow on a clean checkout: bench,
mutants, lane placement and early sign-off) and, for the surface placement
and the synthesis counts, from the runs named beside them (records in
`runs/`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput, reference workload | 80% of peak | 98% | bench `workload`, `signoff --only bench` |
| `ISSUE_INTERVAL` | 3 to 6 | 5 (peak 0.8 path steps a cycle) | `runs/sizing.rst` |
| Gather loop without contention | 8 cycles | 7 cycles | `tests/surface` |
| Lane cells | 24,000 (estimate) | 48,174 after synthesis (45,176 before the products were pipelined) | `runs/sizing.rst`, `runs/lane_place_3.rst` |
| Surface cells | 20,000 (estimate) | 37,410 after synthesis | `runs/synthesis_partitions.rst` |
| Top cells, own logic | 10,000 (estimate) | 12,611 after synthesis | `runs/synthesis_partitions.rst` |
| Lane placed setup WNS, slow corner | about -53 ps | -3.5 ps | `runs/lane_place_3.rst` |
| Surface placed setup WNS, slow corner | about -53 ps | +5.6 ps | `runs/surface_place_1.rst` |
| SLVT share | 32% of cells | lane 12.7%, surface 7.3% (placed) | as above |
| Mutants caught (all / control) | 85% / 70% | lane 30/30, 20/20; surface 30/30, 20/20; top 26/30, 17/20 | `signoff --only mutants` |
| Tap spread, insertion delay, skew, hold buffers | 25 ps, 595 ps, 100 ps, 10% | not built | |
| Static IR drop | 1% partition, 2% top | not run | |
| SIGNOFF PASS at every level | | not run | |

The cell counts are well above the plan's estimates. The exact products of
the path step and the 289-bit return paths need more logic than the estimate
allowed, and the outlines were reworked from synthesis (lane 110.808 x
109.080 um, surface 94.392 x 212.760 um, die about 408 x 231 um). See the
specification's section "Sizes after trial synthesis".

## Status

Closed:

- Interface specification, plan, design review table and integration notes
  in `doc/`.
- Bit-exact reference model and generated vectors (`model/`, `tests/cases/`).
- Full RTL of every level (`rtl/`), with own models of the three SRAMs
  (`rtl/macros/`).
- Self-checking top-level testbench with 11 runs, all passing, and partition
  benches for the surface and the lane. Mutants pass at every level.
- Both partitions placed on their floorplans at 1066.67 ps within the
  placement target (lane -3.5 ps, surface +5.6 ps).
- Constraints for both modes at every level and the flow through placement
  for both partitions, with the checks that stop it on a bad constraint,
  macro or supply, and a floorplan check.

Open:

- The top's floorplan (the die must follow the new outlines), scan stitching,
  clock trees and the H-tree, routing, GDS, views and the full sign-off runs.
- Flat timing, IR drop, the clock figures, coverage and gate-level runs.
- Hold on the partition inputs is left to repair after the clock tree.
- Seven mutants survive the top-level bench (26 of 30 and 17 of 20 caught,
  which passes). The surface queue's deeper entries cannot fill from the top
  at interval 5 and are caught by the surface bench. The saturation bit
  `average_sum[33]` cannot be set by any input. The host read gate, the lane 2
  variate credit compare and the lane 2 row gate change only values that the
  specification leaves undefined (`host_rdata` while `host_ack` is low,
  `var_ready` timing within the FIFO depth, `step_row` between deliveries).
- The step table's read data reaches the register file across the surface a
  second time, which the 600 M6 tracks kept clear over the surface do not
  allow for. It is to be settled with the top's floorplan.

## Tools

You need the machine's `signoff` command (the project's sign-off; only
SIGNOFF PASS counts), OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, OpenROAD, Yosys, Verilator 5, Icarus Verilog, KLayout and
Python 3.

## Building and testing

The test command is `make ci`. It runs the model's self-checks and the unit
tests, then `signoff run --only lock,design,bench,mutants` on every level,
the flow of `mcs_lane` through placement, `signoff run --early` on every
level and the floorplan check's self-test. `.ci/run` installs what is
missing and calls it.

| Command | What it does |
|---|---|
| `make test` | model self-checks and unit tests of surface, lane and top |
| `make cases` | regenerates `tests/cases/` from the model |
| `make function-mcs_lane` | lock, design, bench and mutants of one level |
| `make lane-place`, `make surface-place` | synthesis, floorplan and placement of a partition |
| `make top-synth` | synthesis of the top with the partitions as black boxes |
| `make early` | early sign-off of every level |
| `make check-floorplan` | holds the placed partitions to the floorplan and scan targets |

Results go to `build/`, which you can make a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | RTL, one module per file, and the SRAM models in `rtl/macros/` |
| `tb/`, `tests/` | top-level testbench, unit tests and partition benches, vectors |
| `model/` | reference model and vector generator |
| `flow/` | settings, Tcl scripts and SDC of every level |
| `signoff/` | sign-off configurations and the locked limits |
| `designs/` | design descriptions for sign-off |
| `runs/` | run records with report excerpts and layout pictures |
