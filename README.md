# Lobelia-MCS

Lobelia-MCS is a four-lane local-volatility Monte Carlo path stepper in ASAP7
at 937.5 MHz (SS, 0.63 V, 100 C). Each lane (`mcs_lane`, four copies) holds
128 paths in a 128x64 SRAM and advances one path by one Euler step in
log-spot every `ISSUE_INTERVAL` cycles. A shared surface partition
(`mcs_surface`) finds each path's strike interval among 32 knots and returns
the four surrounding nodes of a 32 x 64 volatility grid from eight 256x64
banks. The top (`lobelia_mcs`) holds the step table, distributes variates,
collects results and serves the register port.

The design is not signed off as a whole. This is the sixteenth full pass.
Run `clean_checkout_11` built every level from RTL on an empty `build/`
with the flow of `41ea8e0`, and the lane and the surface sign off PASS with
29 checks each. Run `top_hold_1` carried its top on through the route
ECO's closing, slew and hold passes, the finish and the VT swap ECO, with
the same flow. The top's sign-off says SIGNOFF OPEN with 28 checks passed
and two open, both pending. One is the IR drop's `tool:` rows, as before.
The other is output setup at the slow corner, -25.8 ps at `scan_out[7]` and
-3.5 ps at `scan_out[15]` on the scan outputs' half-period functional
budget. Hold passes at every corner in both modes, by 8.2 ps at the fast
corner. The top of run `top_hold_1` is the top of record. Figures are those
of `a5acafb`, which records it, and of the records of `runs/` unless a row
says otherwise.

The route ECO ends with a hold pass (`flow/scripts/route_eco_hold.tcl`).
The slew pass before it splits clock nets after every other hold repair of
the flow, and the hold pass repairs hold on the slew pass's route in both
modes and routes the new buffers. In run `top_hold_1` it put in 4 hold
buffers and raised the fast hold from 4.2 to 8.2 ps. A clean `make signoff`
of commit `d576516`, which had no hold pass, failed the top's hold at the
fast corner on two other machines by 6.5 ps at
`u_register_file.surface_write_data[30]`. This machine's build of that flow
meets the same path by 15.0 ps, and the cause of the difference is not
known (see Status).

The register port's host side clears its request flag whenever the sampled
`host_req` is low, which a legal controller never has during an access, so
a flag that comes up set at power-up is gone before the core's reset ends
under the power-up rule of the interface specification (Clocks and resets).
The top's clock trim is left out, since the lanes' delay at their clock pins
brings their registers to the others' and on placement estimates the trim
would undo it (design review CT10-2). The H-tree is not held to M6 and M7. Its nets take the router's
clock layers, M4 to M7, and `make htree-layers` reports each net's length
by layer and fails on any length off M6 and M7.

The picture is the final top of run `top_hold_1`, drawn from its database
by `flow/scripts/layout_image.tcl`: the four lanes and the surface as
abstracts with the power grid over them, the step table's SRAM at the east
edge, and the top's cells in the channels and bands.

![Top level of run top_hold_1](runs/top_hold_1_final.png)

## Targets and results

Each row names the run that made its figures. In run `clean_checkout_11`
every level was built from RTL by the flow of `41ea8e0`, the partitions on
8 threads each and the top on 14, through the route ECO's moves and repair
passes at the top. Run `top_hold_1` carried that top on through the
closing, slew and hold passes, the finish and the VT swap ECO, with the
same flow, and signed off every level. Run `clean_checkout_10` (flow of
`23b5a90`) and run `top_slew_1` (its top resumed at the slew pass with the
flow of `ee74b26`) gave the same figures where a row names them. Bench and coverage figures are
sign-off's and `make verify`'s on the RTL of `fa925fc` (the register port's
mend). Records are in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | lane PASS (29 checks, with the record); surface PASS (29 checks, with the record); top OPEN (28 checks pass, hold, clocks, electrical and the record among them; open the output setup at SS and the IR `tool:` rows, both pending) | `clean_checkout_11`, `top_hold_1` |
| Sustained throughput, reference workload | 80% of peak | 98% | bench `workload`, `signoff run` |
| `ISSUE_INTERVAL` | 3 to 6 | 5 | `runs/sizing.rst` |
| Line and branch coverage | 90% | 98.9% and 97.4% (top bench over `rtl/`, sign-off at `2b69f86`); the surface's own bench 95.2% and 92.4% | `runs/coverage.rst`, `signoff run` |
| Control outputs known after reset | none unknown | none of `var_ready`, `res_valid`, `host_ack` in three reset orders, the last with `rst_n` released before the host reset acts; the register file's capture known at every `clk` edge | `make xprop` |
| Setup / hold slack, lane | 0 | +4.1 ps (after the VT swap ECO, -8.8 ps before) / +16.4 ps | `clean_checkout_11`, as `clean_checkout_10` |
| Setup / hold slack, surface | 0 | +9.0 ps (after the VT swap ECO of 8 cells) / +15.5 ps | `clean_checkout_11`, as `clean_checkout_10` |
| Setup / hold slack, top with partition views | 0 | +3.7 ps inside the design / +8.2 ps at FF in the func and the shift mode (+4.2 ps in `top_slew_1`, before the hold pass); output setup -25.8 ps at SS (`scan_out[7]` from `u_lane1/scan_out[3]`, and -3.5 ps at `scan_out[15]`; +99.2 ps at TT, +152.0 ps at FF), a miss | `top_hold_1` |
| Hold slack, top, clean `make signoff` of `d576516` on two other machines | 0 | -6.5 ps at FF in the func and the shift mode, `u_register_file.surface_write_data[30]` from `gen_staging[0].word[30]`, 12 of 10,447 endpoints (10,469 in shift), a miss of that commit, whose flow had no hold pass; the same path on this machine's route of that flow +15.0 ps, the difference not traced | reported on `d576516`; `top_hold_1`, slew pass route |
| Flat timing, func mode, slow / fast corner | 0 | setup -15.41 ps (`u_variate_distributor.valid_sampled`, 18 endpoints, on input budgets counted from the mean of all 28,424 registers) / +166.56 ps; hold +30.46 ps / +7.75 ps; shift mode hold +30.46 ps / +7.75 ps | `top_hold_1`, `make flat-timing` |
| Data slew | 320 ps | lane and surface pass; top passes at every corner, worst 307.7 ps at SS; counted flat with the partitions' own cells, 14 pins at SS up to 409.2 ps and 1 at FF (335.5 ps) | `top_hold_1` |
| Clock slew, TT | 60 ps | lane 44.3 ps; surface 38.8 ps; top 55.5 ps at `u_register_file.surface_write_data[5]` (34.6 ps in `clean_checkout_9`) | `clean_checkout_11`, `top_hold_1` |
| Port skew, `clk` | 53.3 ps | lane 15.6 ps; surface 37.1 ps; top 28.2 ps SS, 25.8 ps TT, 26.4 ps FF | `clean_checkout_11`, `top_hold_1` |
| DRC, LVS, routing | clean | 0 deck violations, LVS match and 0 router violations at every level; the top's global route left 298 overflows, which detailed routing cleared | `clean_checkout_11`, `top_hold_1` |
| Static IR drop | 1% a partition, 2% at the top | lane 0.56% VDD and 0.61% VSS; surface 0.96% and 0.68%; top 13.18% VDD and 14.38% VSS at the surface's one node in sign-off (`tool:`), 1.51% and 1.47% with each partition's current spread over its via stacks (`make ir-spread`) | `clean_checkout_11`, `top_hold_1` |
| Power, reference workload | | lane 16.62 mW, surface 72.85 mW, whole design 155.2 mW | `clean_checkout_11`, `top_hold_1` |
| Utilization with macros, SLVT share, hold-buffer share | 32% SLVT, 10% hold | lane 65.0%, 16.0%, 9.84%; surface 56.3%, 8.26%, 9.07%; top 77.7%, 10.1%, 5.35% | `clean_checkout_11`, `top_hold_1` |
| Register insertion inside a partition, slow | 550 ps target overall | lane 232.2 to 283.1 ps (mean 259.3 ps, 176.3 to 212.5 ps before the root delay), surface 201.4 to 284.3 ps (mean 240.9 ps), from their views | `clean_checkout_11`, as `clean_checkout_9` |
| Tap spread, insertion, skew across levels, slow | 25 ps, 595 ps, 100 ps | 14.5 ps, 521.7 ps, 163.0 ps (124.1 ps in `clean_checkout_9`), the top's own registers spanning 358.6 to 516.3 ps, a miss | `top_hold_1`, `make clock-figures` |
| Tap spread, skew across levels, fast | 25 ps, 100 ps | 25.3 ps and 146.9 ps (16.3 and 102.7 ps in `clean_checkout_9`), both misses | `top_hold_1`, `make clock-figures` |
| H-tree layers | M6 and M7 | 249.5 of 951.3 um off M6 and M7 (west and east branches on M4, 77.9 um of the surface tap's net on M3, the tap trim's nets counted), a miss | `top_hold_1`, final database |
| Scan shift | every chain | all 22 chains at the top's ports, 28,495 of 28,495 scan flops; the lane's 4 chains of 5,128 flops; the surface's 4 chains of 3,869 flops | `make scan-shift-LEVEL`, `top_hold_1`, `clean_checkout_11` |
| Mutants caught (all / control) | 85% / 70% | top 86.7% / 85.0% (sign-off at `2b69f86`); surface 86.7% / 70.0% by its own bench; every level passes sign-off's mutants check | `signoff run` |

## Status

Closed:

- Hold at the top after the slew pass: the route ECO's hold pass
  (`ECO_HOLD_PASS`, `flow/scripts/route_eco_hold.tcl`) repairs hold on the
  slew pass's route to 5 ps (`ECO_HOLD_PASS_MARGIN`), in the func and the
  shift mode with both corners loaded, and routes the new buffers. On run
  `clean_checkout_11`'s build (run `top_hold_1`) it put in 4 hold buffers
  and routed them clean in one attempt, and the top's sign-off reads hold
  +8.2 ps at FF in both modes, where run `top_slew_1`, whose slew pass
  route gave the same check figures, read +4.2 ps without the pass. Whether it also clears the miss that a clean
  `make signoff` of `d576516` gave on two other machines is open (below).
- Top on the mended RTL: the route ECO's slew pass now splits the clock
  nets whose loads are over the slew limit, and nets of several loads, with
  a repeater on the route that their violating loads share
  (`route_eco_repeaters.tcl`, `ECO_REPEATER_SPLIT_PASSES`). Resumed at that
  pass on run `clean_checkout_10`'s build (run `top_slew_1`), it split
  `clknet_3_3_0_clk_regs`, whose ten leaf buffers saw 402 to 422 ps across
  the surface, `net6826` (`wire6826/A` at 531.6 ps) and the data net ahead
  of `res_valid`'s gate. No pin is over the limit at any corner (worst
  307.7 ps), setup went from -30.2 to -23.8 ps, and after the VT swap ECO
  `res_valid` passes. The top of run `top_hold_1` signs off OPEN with 28
  checks passed, open only the output setup of two scan outputs and the IR
  `tool:` rows, both pending. Its figures are in `runs/signoff.csv`,
  written by a run with `--record`, and a later full run passed the record
  check against them.
- Register port at power-up: the host side clears its request flag
  whenever the sampled `host_req` is low, so a flag that comes up set is
  gone within two `host_clk` edges and the core no longer serves it when
  `rst_n` rises before the host reset acts. The four-state check's third
  reset order and the top unit test's power-up case fail on the port
  before the change and pass on it; the sign-off bench's `min_resets` and
  `reset_phase` runs power up with the host reset late, and a sweep of
  random start states on the old port failed 19 of 2,100 seeds, which pass
  on the new one (`runs/coverage.rst`).
- Surface: SIGNOFF PASS with 29 checks on its rebuild of run
  `clean_checkout_10`, now that the locked goal on its outline holds the
  frozen outline (20,082 to 20,083 um2). Its figures lie within the
  record's 2% of run `top_route_5`'s.
- Lane: SIGNOFF PASS with 29 checks on its rebuild of run
  `clean_checkout_10`, which came out as run `clean_checkout_9`'s to the
  last figure.
- Register port power-up rule: the interface specification (Clocks and
  resets) states how `host_clk`, `host_req` and the host reset come up. With
  a late `host_clk` nothing can tell a request flag left from power-up from
  a real request, since the host side takes its reset only on `host_clk`
  edges, so this input lies outside the specification (review cases CT11-1
  and CT11-2; the late `host_clk` run that CT11-1 asks for in `tests/top`
  is not written).
- Documents: the specification's throughput and gather pipeline sections
  at an interval of 3, and the interface specification's rules on clock
  periods, a stopped `host_clk`, the bound on `host_ack`, `BUSY`,
  `PERF_CYCLES`, conflict cycles, accesses cut by resets, the lane's step
  row exchange and `cfg_busy`.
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
  surface's misstated outline goal. It was the top of record until run
  `top_slew_1`, on the RTL before the register port's mend.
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
  `top_hold_1`.
- Clock across levels: the latest register of the design arrives at 521.7 ps,
  inside the 595 ps limit (run `top_hold_1`).
- Scan: the shift simulation (`scripts/scan_shift.py`) passes all 22 chains at
  the top's ports of run `top_hold_1`, and the rebuilt lane's 4
  chains with their buffers at the ports.
- Rebuild of the top: `make signoff` in a clean checkout of `72189d1`, with
  the partitions of run `clean_checkout_1`, rebuilt the top without a stop,
  and the clock moves resolved by name on the rebuilt tree
  (`runs/clean_checkout_2.rst`).
- Constraints: the flow and sign-off read the same SDC in each mode.
- Hand-off: `make handoff` writes GDS, LEF, Liberty (slow, fast, typical),
  netlists, SPEF and SDC of all three levels with a manifest, and the pin
  order of the top's edges (`scripts/pin_order.py`). It was built from the
  databases of run `top_hold_1` (the top, with the lane and the surface of
  run `clean_checkout_11`), 32 files, at `a5acafb` with a clean tree. The
  integration notes are in `doc/integration.rst`, with the partition port
  budgets against the flat check's arrivals of run `top_hold_1` (3,749 of
  3,757 timed ports pass at the slow corner, every one at the fast corner;
  the 8 misses are start spot inputs of lanes 1 and 3, whose paths have two
  cycles).

Open, with each sign-off miss of the top of record in `signoff/pending`:

- Hold at the top on other machines: a clean `make signoff` of `d576516`
  failed `slack:hold/func/FF` and `slack:hold/shift/FF` on two other
  machines by 6.5 ps, from `u_register_file.gen_staging[0].word[30]` to
  `u_register_file.surface_write_data[30]`, with 12 of 10,447 endpoints
  (10,469 in shift) missing by 32.0 ps in all. That commit's flow had no
  hold pass. On this machine the same flow's route, timed at FF with one
  thread, meets that path by 15.0 ps, and the whole top by 4.2 ps (run
  `top_hold_1`, slew pass route). The 21.5 ps between the machines was not
  traced (review case CT13-2). The hold pass repairs what the flow's own
  timing sees, so it clears such a miss if the other builds differ in their
  route, and not if they differ in timing alone. No clean `make signoff` of
  the current flow has run on those machines or end to end here.
- VT swap after the hold pass: the VT swap ECO swaps cells of failing
  setup paths to SLVT with no hold check after it, and in run `top_hold_1`
  it swapped the hold buffer `hold10170` (review case CT13-1). Sign-off
  after the swap reads +8.2 ps at FF.
- Output setup at the top, slow corner: -25.8 ps at `scan_out[7]` and
  -3.5 ps at `scan_out[15]` on the scan outputs' half-period functional
  budget (run `top_hold_1`, pending row `lobelia_mcs:slack:output_setup/func/SS`;
  -23.8 and -1.5 ps in run `top_slew_1`, whose budget reference register
  came 2.0 ps later).
  The buffer chain from lane 1's scan output runs 348 um of route round the
  die's south-east corner, where the channels give 230 um, and the lanes'
  registers arrive later since the tap trim delayed the lane taps to the
  surface's (review case CT11-4). The route ECO's ports pass, which lays such
  a chain along the channels (`route_eco_port_chains.tcl`), left 60
  routing violations in two starts and was stopped (run `top_ports_1`), so
  it stays out (`ECO_PORT_PASS = 0`). The outputs pass at TT and FF.
- Clock splits of the slew pass: they act after the repair pass's hold
  repair, which the hold pass now repeats, and nothing measures how far they
  move their sinks (review cases CT12-1 and CT12-2, high). The split of
  `clknet_3_3_0_clk_regs` took the fast hold from 6.8 to 4.2 ps, which the
  hold pass took back to 8.2 ps, and the split of `net6826` put one buffer
  ahead of 32 of its 117 sinks. The clock slew at the typical corner rose
  to 55.5 ps against 60 ps. After a resumed route ECO the stamp also claims
  the passes that were skipped (CT12-3). Run `top_hold_1` resumed at the
  closing pass on moves and repair outputs of the same flow, and a clean
  `make top-final` runs every pass.
- Surface tap: on the route of run `clean_checkout_10` the surface tap's
  net ran 228.5 um, 77.9 um of it on M3, gave 202.2 ps of slew at
  `u_surface/clk` at the slow corner, and arrived 39 and 51 ps after the
  lane taps, so the route ECO's tap trim put one buffer ahead of the west
  lane tap and two ahead of the east one, which moves the lanes' registers
  later against the top's own (review case CT11-4).
- H-tree layers: no flow step holds the H-tree's nets to M6 and M7, and the
  router takes them on M4 to M7 (`make htree-layers`, pending row
  `htree:layers`, figure in the targets table). Holding
  them there was tried in run `top_htree_1`, where global routing did not
  converge. The report also fails on the pins' access stubs, so it cannot
  pass even where the branches are held (review case CT11-7).
- Slew inside the partitions: counted flat with the partitions' own cells,
  14 pins over 320 ps at the slow corner, up to 409.2 ps, and 1 at the fast
  corner (run `top_hold_1`; in run `clean_checkout_9` they lay at the
  inputs of the surface's hold buffers). The pins were not traced.
- Top IR: sign-off draws each partition's current at one node at its center,
  so it reports 13.18% VDD and 14.38% VSS at the surface's node. This is a
  `tool:` row in `signoff/pending` with the CSV evidence, and `make ir-spread`
  stands in for it (1.51% and 1.47% on run `top_hold_1`). Tried
  again on runs `top_eco_3` to `top_eco_5`, `clean_checkout_7` to
  `clean_checkout_9`, `top_slew_1` and `top_hold_1`, sign-off gives the
  same figures.
- Clocks across the levels: skew 163.0 ps at slow and 146.9 ps at fast, taps
  within 14.5 and 25.3 ps, the fast spread 0.3 ps over its limit (run
  `top_hold_1`, as `top_slew_1`). The top's own registers span 358.6 to 516.3 ps at slow, and
  the lanes and the surface lie between (their means are in the integration
  notes, The core clock). In run `clean_checkout_9` the skew was 124.1 and
  102.7 ps, the top's span 389.6 to 513.7 ps, with the step table's row 0
  registers latest behind a clock gate on a leaf 82 ps after the other rows'
  gates. Two clock moves for them did not act on run `clean_checkout_2`'s
  route. Meeting 100 ps needs the top's tree rebuilt with those groups in
  it, and the slew pass's clock splits measured (CT12-1, CT12-2). Which
  registers are earliest now was not traced.
- Flat timing: func setup -15.41 ps at the slow corner, at 18 endpoints,
  the worst at the variate distributor's input registers (`valid_sampled`,
  `word_sampled[40]` -14.26 ps), and hold +30.46 / +7.75 ps (run
  `top_hold_1`). The flat check counts the input budgets from the mean of
  all 28,424 registers (472.9 ps at slow), where the top's sign-off counts
  from the top's own (446.4 ps), so the flat view gives the variate inputs
  26.5 ps less. In the shift mode the flat check's
  partition budgets fail as before: the lanes' inputs arrive up to 3,211.1 ps
  and the surface's up to 3,038.4 ps against their 3,000 ps, and at the fast
  corner lane 1's, lane 3's and the surface's earliest inputs arrive up to
  11.2 ps before their budgets. In the functional mode the start spot inputs
  of lanes 1 and 3, whose paths have two cycles, arrive at up to 702.9 ps
  against the lanes' budget of 666 ps, which does not count the second
  cycle.
- Review items CT2-2, CT2-6, CT2-7, CT3-1 to CT3-8, CT4-1 to CT4-8, CT5-3
  to CT5-5, CT5-7 to CT5-9, CT6-2 to CT6-8, CT7-1, CT7-3, CT7-5, CT7-6,
  CT7-9, CT8-1 to CT8-5, CT8-7 to CT8-10, CT9-2 to CT9-6, CT10-3 to CT10-8,
  CT10-10, CT11-3 to CT11-7, CT12-2 to CT12-9, CT13-1 and CT13-2 are
  open, CT11-2 is done, and CT5-1, CT5-6, CT6-1, CT7-2, CT7-4, CT7-7,
  CT9-1, CT10-9, CT11-1, CT11-8 and CT12-1 are done in part (`doc/design_review.rst`). Seven cases are high: the
  stray step acts on arrivals taken before the moves (CT8-1), hands a
  register over without looking at the mean (CT8-2), the closing pass adds
  hold losses by setup path, not by hold path (CT8-9), the slew pass's clock
  splits move their sinks unmeasured (CT12-1) and split some loads of a net
  from their balanced siblings (CT12-2), a resumed route ECO's stamp
  claims the skipped passes (CT12-3), and the hold miss reported from other
  machines is not reproduced here (CT13-2). Of the slew pass's cases, CT9-1
  is left with its repeaters' halves routed by the layer settings that gave
  99 um of M3 before (run `clean_checkout_8`'s halves came back at 49.1 and
  36.2 ps). The driver copies, the watched margin and the long hop
  repeaters were not reviewed. The two high cases of the clock root delay
  are answered by leaving the top's clock trim out (`TOP_CLOCK_TRIM = 0`):
  a fresh top no longer turns the lanes' delay into tap delay at the clock
  tree stage (CT10-2), and make has no trim to run again when the lanes'
  insertion changes (CT10-1). Without the trim nothing aligns the top's own
  registers with the partitions' after routing (CT11-4, medium), which run
  `clean_checkout_10`'s tap trim showed before it ended.
- Straightening the zigzag buffer chains on the straight line between their
  ends made the route far worse (setup -373.3 ps, 206 slew pins), since
  buffers moved off a lane along the line landed across it from their
  neighbors (run `clean_checkout_4`). It is off at the top.
- The moves' predictions scatter by group against the extraction, and the
  slew guard undid the word gate's move on run `top_route_6`'s tree, which
  had routed within the limits (review cases CT7-1 to CT7-9).
- Runs `clean_checkout_6` to `clean_checkout_9` were built by `make
  top-final` in clones with an earlier run's build copied in, and make
  merged the partitions' GDS again on every run, since their VT swap ECO
  writes the GDS each time (see those runs' records). Run
  `clean_checkout_10` built every level from an empty `build/` and ran
  `make top-final` with the partitions' targets given as built (`make -o
  lane-views -o surface-views`), so that the partitions' sign-offs read the
  GDS that they judged. `make signoff` itself does not do this yet. The
  surface's detailed route ran on 7 threads, not the 8 of `make signoff`;
  its figures equal run `clean_checkout_1`'s, but the routes were not
  compared. Review case CT10-10 (a
  partition rebuilt in a new folder rebuilds the top) stays open.
- Release 1.0 has not been made. From an empty `build/`, the partitions
  took 71 minutes (lane) and 97 minutes (surface) side by side, and the
  top's build ran 3 hours 43 minutes through the route ECO's closing pass
  in run `clean_checkout_10` (global routing 46 minutes, detailed routing
  50 minutes, the route ECO's passes 46, 35 and 36 minutes), then 26
  minutes for the slew pass in run `top_slew_1`. The hold pass takes 23
  minutes more, with a detailed route of 21 (run `top_hold_1`). With the
  finish and the sign-offs, one `make signoff` takes about 7.5 hours on this
  machine.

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
what is missing and calls it. On a clean clone of commit `4b3ee1b` with an
empty HOME and nothing else running it passed in 18 minutes (1,109 s).

| Command | What it does |
|---|---|
| `make test` | model self-checks and unit tests of surface, lane and top |
| `make verify` | four-state check, lane configuration proof, each with its self-test, and line and branch coverage |
| `make -f tests/verify.mk formal` | the lane configuration proof alone (SymbiYosys, k-induction) |
| `make function-mcs_lane` | lock, design, bench and mutants of one level |
| `make lane-views`, `make surface-views` | a partition from RTL to GDS, with its LEF and a Liberty view for each corner |
| `make top-final` | the top from RTL to GDS on the partitions' final views, with the route ECO and the VT swap ECO |
| `make liberty-views` | the corners' copies of the kit's sequential views without the clock gates' arc condition (every flow target writes them first) |
| `make signoff` | every level to GDS, the lane and the surface side by side, `signoff run` on each (the partitions' during the top's build), then the scan shift, level figures, flat timing, clock figures, `make htree-layers` and `make ir-spread` |
| `make scan-shift-LEVEL`, `make figures-LEVEL` | shift simulation through every chain, and utilization, SLVT and hold-buffer shares |
| `make flat-timing`, `make clock-figures` | both levels timed flat per mode and corner, with the pins over the slew limit, and the clock arrival figures |
| `make htree-layers` | each H-tree net's routed length by layer on the top's final database, failing on any length off M6 and M7 (`make htree-layers-selftest` requires it to fail on the lane's database) |
| `make early` | early sign-off of every level |
| `make handoff` | the hand-off views of all three levels with a manifest, and the pin order (`make handoff-selftest` shows each step failing on a bad input) |

Results go to `build/`, which you can make a link to a cache folder. The
stock flow's stages are redone when an input is newer than their result.
The route ECO is redone when the content of its inputs changes, and the
partitions' views and the clock gate Liberty views keep their dates when a
rewrite leaves them as they were, so that a rebuild of a partition that
changes nothing leaves the top as built. Settings given on the make
command line are not counted. `make top-final ECO_RESUME=PASS` starts the
route ECO at that pass (moves, repair, closing, slew, hold or ports) on the saved
outputs of the passes before it. Use it only when nothing but that pass and
those after it changed, since the stamp it writes does not record the
skipped passes (review case CT12-3). A fresh checkout's files are newer than
an earlier build's stages, so make runs the stock flow's stages again unless
you date the files back first, as runs `top_slew_1` and `top_hold_1` did.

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
