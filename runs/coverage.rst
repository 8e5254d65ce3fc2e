Coverage and four-state check of the RTL
========================================

This record gives the line and branch coverage that the top-level bench
reaches in the RTL of Lobelia-MCS, and the result of a four-state simulation
of the top from power-up. The RTL is that of commit ``81876fe``, and
``rtl/`` had no changes in the work tree. The work tree had uncommitted bench
changes: the new run ``long_run`` in ``tb/lobelia_mcs_tb.sv``. Every figure
below comes from one command at that state::

    make -f tests/verify.mk verify BUILD_DIR=<a cache folder>

It runs ``tests/xprop/run.sh``, its self-test and ``tests/coverage/run.sh`` one
after another.

Coverage
--------

The bench was built with Verilator 5.046 (``--coverage-line
--coverage-toggle``, otherwise the flags of the sign-off bench) and run once
for each entry of the sign-off bench list of the top's design description,
plus ``long_run``. The 12 runs passed, and ``verilator_coverage`` merged their
data and annotated the sources. ``tests/coverage/summarize.py`` then counted
``rtl/*.v`` alone, without the bench and the SRAM models.

==============  ==========================================
Run             Plusargs
==============  ==========================================
workload        ``+test=workload +seed=1``
registers       ``+test=registers +seed=2``
tworuns         ``+test=tworuns +seed=3``
core_reset      ``+test=core_reset +seed=4``
host_reset      ``+test=host_reset +seed=5``
min_resets      ``+test=min_resets +seed=6``
reset_transfer  ``+test=reset_transfer +seed=7``
reset_phase     ``+test=reset_phase +seed=8``
edges           ``+test=edges +seed=9``
backpressure    ``+test=backpressure +seed=10``
conflicts       ``+test=conflicts +seed=11``
long_run        ``+test=long_run +seed=12 +timeout_us=1000``
==============  ==========================================

``long_run`` is new. It writes all 256 step rows, sets ``LAST_STEP`` to 255
and checks that all 512 results arrive and that ``PERF_STEPS`` reads 131,072.
No earlier run had more than 8 steps, so the step and row counters of the
sequencer and the step server never reached their upper bits. The model has no
case this long, so the run counts results and does not check their values. It
needs ``+timeout_us=1000`` because it simulates 214 us, past the bench's
default watchdog of 200 us. ``tb/run_bench.sh`` lists ten of these runs. It
runs neither ``conflicts`` nor ``long_run``.

The build takes about 3 minutes on 3 threads and the 12 runs about 15 seconds.

How points are counted
~~~~~~~~~~~~~~~~~~~~~~

Verilator puts a line point on each run of statements that executes together,
and records the source lines that the run spans. A source line counts as
covered when a point that spans it was reached in any run. Continuous
assignments without ``?:`` carry no point and are not counted.

A branch is one arm of one decision. Verilator's branch points are the two
arms of every ``if``, with the implicit ``else`` as an arm, and the two arms of
every ``?:``, in procedural and continuous code alike. Verilator files each
``case`` item and the arms of an ``else if`` chain below its first ``if`` as
line points, and the summary counts those as branch arms too. Conditions
inside a decision are not counted (no expression coverage).

Points of the same source position are merged over the four lanes, the
generate loops and the parameter sets, such as the three widths of the lane
FIFO. A toggle point is one direction of one bit of a signal.

Results
~~~~~~~

=============================  ==============  =============  =================
File                           Lines           Branches       Toggle points
=============================  ==============  =============  =================
lobelia_mcs.v                  no points       no points      4909/5004 98.1%
mcs_clock_gate.v               no points       no points      10/12 83.3%
mcs_lane.v                     33/33 100.0%    12/12 100.0%   4830/4968 97.2%
mcs_lane_blend.v               71/71 100.0%    25/26 96.2%    3964/4340 91.3%
mcs_lane_context.v             4/4 100.0%      no points      1034/1036 99.8%
mcs_lane_dot.v                 18/18 100.0%    3/3 100.0%     2006/2130 94.2%
mcs_lane_fifo.v                14/14 100.0%    12/12 100.0%   2638/2640 99.9%
mcs_lane_request.v             25/25 100.0%    19/19 100.0%   1285/1398 91.9%
mcs_lane_result.v              18/18 100.0%    10/10 100.0%   530/530 100.0%
mcs_lane_sequencer.v           71/71 100.0%    31/31 100.0%   257/262 98.1%
mcs_lane_step_buffer.v         4/4 100.0%      no points      1293/1490 86.8%
mcs_lane_update.v              47/47 100.0%    7/7 100.0%     3886/4114 94.5%
mcs_sram_128x64.v              no points       no points      276/276 100.0%
mcs_sram_256x128.v             no points       no points      534/534 100.0%
mcs_sram_256x64.v              no points       no points      278/278 100.0%
mcs_surface.v                  7/7 100.0%      10/10 100.0%   6419/6502 98.7%
mcs_surface_arbiter.v          18/18 100.0%    12/12 100.0%   1696/1704 99.5%
mcs_surface_config.v           29/29 100.0%    6/6 100.0%     2426/2998 80.9%
mcs_surface_crossbar.v         25/25 100.0%    26/26 100.0%   8500/8502 100.0%
mcs_surface_fraction.v         12/12 100.0%    6/6 100.0%     556/596 93.3%
mcs_surface_priority.v         16/16 100.0%    30/30 100.0%   62/62 100.0%
mcs_surface_queue.v            23/31 74.2%     13/22 59.1%    506/658 76.9%
mcs_surface_search.v           28/28 100.0%    19/20 95.0%    1402/1686 83.2%
mcs_sync.v                     3/3 100.0%      no points      10/10 100.0%
mcs_top_host_port.v            21/21 100.0%    8/8 100.0%     350/352 99.4%
mcs_top_register_file.v        120/120 100.0%  64/64 100.0%   2110/2262 93.3%
mcs_top_reset.v                3/3 100.0%      no points      20/20 100.0%
mcs_top_result_collector.v     41/41 100.0%    19/19 100.0%   5990/5992 100.0%
mcs_top_step_server.v          58/58 100.0%    27/27 100.0%   2256/2286 98.7%
mcs_top_variate_distributor.v  41/41 100.0%    16/16 100.0%   2048/2050 99.9%
total                          750/758 98.9%   375/386 97.2%  62081/64692 96.0%
=============================  ==============  =============  =================

The target of 90% of lines and 90% of branches is met in total. Only the
surface request queue is below it as a file, for the reason below. The line
and branch counts are the same without ``long_run``, which adds toggle points
only.

Uncovered lines and branches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Eight lines and eleven branch arms are never reached. Each is unreachable from
the top's ports by design, and the list of them with their reasons is kept in
``tests/coverage/unreachable.txt``. The coverage run fails on any uncovered
item that is not on that list.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Items
     - Reason
   * - ``mcs_lane_blend.v`` line 96, the ``else`` arm of its ``?:``
     - The second time-blend unit exists only for ``ISSUE_INTERVAL`` below 4.
       The lanes run at 5, so the generate loop has unit 0 alone and this arm
       is a constant that elaboration never takes.
   * - ``mcs_surface_queue.v`` lines 45 to 48, 54, 55, 61 and 62 with the
       arms of their ``else if`` statements, and the ``?:`` arms of lines 92
       to 94, 97 and 98. ``mcs_surface_search.v`` line 50, the ``else`` arm
       of ``if (take)``.
     - No request ever waits in a surface request queue at
       ``ISSUE_INTERVAL`` 5. A lane sends at most one request every 5 cycles,
       and a head at the arbiter waits at most 3 cycles, because the priority
       pointer moves every cycle and the head at the pointer always wins. The
       search stage is therefore free whenever the next request arrives, so
       ``take`` stays 1 and the queue stays empty. The surface partition bench
       sends requests back to back and fills the queue, but its coverage is
       not measured here.

Toggles
~~~~~~~

Toggle coverage is given for information and has no target. Of 1,495
signals, 240 have a bit that never moved both ways. They fall into these
groups:

* ``scan_en``, ``scan_in``, ``scan_out`` and the clock gates' test enable,
  which the functional bench holds.
* Knot, row and node fields, which hold the values of the five cases only. The
  upper bits of many knots, the spare row bits and some weights never change.
* Upper bits of products and sums that the cases' value ranges do not reach,
  in the blend, the dot products, the update and the fraction.
* The surface request queue, for the reason above, and the diagonal bits of
  the arbiter's clash matrix, which are tied to 0.
* The count of each lane's row queue in the step server never reaches 2,
  because a lane fetches its next row only once the last one has arrived.
* The performance counters' upper bits and the upper bits of the four-bit
  step sum.

Four-state check
----------------

``tests/xprop/run.sh`` compiles the top with Icarus Verilog 13 (all of
``rtl/*.v``, ``rtl/macros/*.v`` and the clock gate model) under
``tests/xprop/xprop_tb.sv``. No register has an initial value, so every flop
and every SRAM word starts at X. The clocks run from time 0. The bench drives
the data inputs to X wherever the interface leaves them undefined:
``var_data`` while ``var_valid`` is 0, ``host_we``, ``host_addr`` and
``host_wdata`` while ``host_req`` is 0, and ``scan_in`` throughout, with
``scan_en`` at 0.

Each reset is held for the minimum length of the interface specification
(section Clocks and resets): ``rst_n`` for 24 ``clk`` edges and
``host_rst_n`` for 4 ``host_clk`` edges. In two runs both resets are low
from power-up, and one releases ``host_rst_n`` first, the other ``rst_n``
first. In the third run ``host_rst_n`` is high at power-up, ``rst_n`` is
released first, and ``host_rst_n`` falls 20 ``clk`` edges later, so the core
leaves its reset while the host side still holds its power-up state. In the
middle of every clock cycle the bench checks the interface's reset rules and
that ``var_ready``, ``res_valid`` and ``host_ack`` are neither X nor Z once
their reset is released. At every ``clk`` edge with ``rst_n`` high it also
checks that the register file's capture signal is known, since Icarus takes
an ``if`` on X as false and an X request would otherwise stay hidden from the
ports. The interface names no other control or handshake output. After
reset it reads ``ID``, ``STATUS`` and ``PARAMETERS``, writes the 46
configuration words of the case ``short``, starts a one-step run of 512 paths,
feeds its variates, takes the results with a random ``res_ready`` and matches
each result with the case's expected results. Any read that returns X with
``host_ack`` high fails, and so does any result that is not expected.

=====================  ==============  =============================================  ========================================
Run                    Control X or Z  Data outputs X after reset                     Data outputs X after traffic
=====================  ==============  =============================================  ========================================
host_rst_n first       0 of 3,809      ``res_data`` 64 bits, ``host_rdata`` 32 bits   none
rst_n first            0 of 3,849      ``res_data`` 64 bits, ``host_rdata`` 32 bits   none
rst_n before host      0 of 3,866      ``res_data`` 64 bits, ``host_rdata`` 32 bits   none
=====================  ==============  =============================================  ========================================

All three runs pass, with the capture signal known at every ``clk`` edge. On
the host port as it was before the request flag was cleared with
``host_req`` low, the third run failed. The core's capture signal was X from
29.9 ns, 4.5 ns after ``rst_n`` rose, for 29 ``clk`` cycles until the host
reset acted, and the after-reset checkpoint failed. The other two runs
passed on it. After reset ``var_ready`` is 1, and ``res_valid`` and
``host_ack`` are 0. ``res_data`` is X because the datapath has no reset and no
result has been sent. ``host_rdata`` is X because its clock gate opens during
the host reset and captures the core's read data register, which has no reset
either. The interface leaves ``host_rdata`` undefined while ``host_ack`` is
low, so neither is a fault. ``scan_out`` is 0. All 512 results arrive and
match, ``PERF_STEPS`` reads 512 and ``BUSY`` falls.

Self-test
~~~~~~~~~

``tests/xprop/run.sh --selftest`` feeds the check bad inputs, each of which
must fail, and then runs the design, which must pass. The forced outputs are
forced on the design's port from the bench, under a define, and ``rtl/`` is
not changed.

==================================  ======================================================================
Bad input                           Result
==================================  ======================================================================
``var_ready`` X from power-up       fails, ``var_ready x`` at the 2nd ``clk`` edge of ``rst_n``
``host_ack`` Z after both resets    fails, ``host_ack z in the idle phase`` and the after-reset checkpoint
``res_valid`` X during the traffic  fails, ``res_valid x in the traffic phase``, after-reset checkpoint passes
request flag X to the host reset    fails, capture X with ``rst_n`` high, in the third run's order
bench with a syntax error           fails at compile
run stalled past a 5 s limit        fails, timed out
``iverilog`` missing                fails, script exit 1
==================================  ======================================================================

The coverage run checks its summary the same way. It must fail with no data
file, with the data of one run alone (``reset_transfer``), and with an empty
list of reviewed items, and it does.

Limits and what was not run
---------------------------

* Four-state simulation in Icarus is optimistic. An ``if`` on X takes the
  ``else`` arm and a ``case`` on X matches no item, so an X inside the design
  can stay hidden from the ports. The check looks at the top's ports only.
  No gate-level four-state simulation was run.
* The four-state check uses the minimum reset lengths and three reset orders
  only, with both clocks running from power-up, and the ``shift`` mode
  (``scan_en`` at 1) is not simulated. The capture check names a signal
  inside the register file.
* Expression coverage and the coverage of the partition benches were not
  measured.
* The older Verilator 5.032 that is also installed writes no point types into
  its coverage file, and the bench fails under it, so the coverage script
  stops on any Verilator older than 5.046.
