Lobelia-MCS integration notes
=============================

Lobelia-MCS is a four-lane Monte Carlo path stepper, built as one hard block
of 408.024 x 231.12 um in ASAP7 for 937.5 MHz at the slow corner (SS, 0.63 V,
100 C). Inside it, four lane partitions (``mcs_lane``) and a surface partition
(``mcs_surface``) are placed as macros in the top, ``lobelia_mcs``, which you
receive as one macro. The block takes normal variates from the variate
generator on its west edge, sends path results to the payoff reduction block
on its east edge, and is programmed by the management controller through the
register port on its south edge. Clocks, resets, scan and the register port
all have their pins on the south edge, and the north edge has none.

This document tells you how to connect, clock, reset, program, test, power and
place the block, and what the hand-off views hold. The ports, registers and
formats are defined in the interface specification, and the block's structure
and budgets in the specification. The figures of layout, timing, power and IR
drop come from run top_route_2, the second full pass, unless a figure names
another run. The top's clock arrivals come from run top_slew_1, which run
top_hold_1 repeats within 0.1 ps. The top's port budgets and sign-off
figures come from run top_hold_1, and the partitions' sign-off figures from
run clean_checkout_11, which repeats run clean_checkout_10's. The block is not yet signed off, and `What is signed
off`_ lists what remains open.

Neighbours
----------

=========================  ======  ============  ==========================================
Neighbour                  Edge    Clock         Ports
=========================  ======  ============  ==========================================
variate generator          west    ``clk``       ``var_valid``, ``var_data``, ``var_ready``
payoff reduction block     east    ``clk``       ``res_valid``, ``res_data``, ``res_ready``
management controller      south   ``host_clk``  ``host_*``
clock and reset control    south                 ``clk``, ``host_clk``, ``rst_n``, ``host_rst_n``
scan controller            south   both          ``scan_en``, ``scan_in``, ``scan_out``
=========================  ======  ============  ==========================================

The pin positions and layers are in the LEF that is handed over, and in `Pin
order`_ below.

Variate port
~~~~~~~~~~~~

A 64-bit word carries two variates. Each is a signed 32-bit number with 28
fraction bits. Word *w* after a core reset carries:

=====================  ===================
Bits                   Variate
=====================  ===================
``var_data[31:0]``     2 *w*
``var_data[63:32]``    2 *w* + 1
=====================  ===================

Variate *m* goes to lane *m* mod 4. A word transfers on a rising ``clk`` edge
where ``var_valid`` and ``var_ready`` are both 1, and the block takes whole
words only.

Result port
~~~~~~~~~~~

=====================  =========================================
Bits                   Field
=====================  =========================================
``res_data[31:0]``     final log-spot *s*, signed, 24 fraction bits
``res_data[63:32]``    final running average *a*, signed, 24 fraction bits
=====================  =========================================

``res_data`` is {*a*, *s*}. A result transfers on a rising ``clk`` edge where
``res_valid`` and ``res_ready`` are both 1, and ``res_valid`` and ``res_data``
hold while ``res_ready`` is 0. Each lane sends its 128 results in path order,
and the four lanes interleave in an order that depends on timing. A run gives
512 results.

Register port
~~~~~~~~~~~~~

====================  ====  =====  ==============================
Port                  Dir   Width  Bits
====================  ====  =====  ==============================
``host_req``          in    1
``host_we``           in    1      1 write, 0 read
``host_addr``         in    16     ``[15:0]`` word address
``host_wdata``        in    32     ``[31:0]``
``host_ack``          out   1
``host_rdata``        out   32     ``[31:0]``
====================  ====  =====  ==============================

The port is a four-phase handshake on ``host_clk``. You hold the address,
``host_we`` and the write data from the edge where you raise ``host_req`` until
``host_ack`` rises, lower ``host_req`` after that, and start the next access
only after ``host_ack`` has fallen. ``host_rdata`` is valid while ``host_ack``
is high.

Clocks
------

==============  ===========  ==========================================================
Clock           Frequency    Source
==============  ===========  ==========================================================
``clk``         937.5 MHz    a quarter of the 3.75 GHz WCK of the LPDDR5X memory system
``host_clk``    200 MHz      the management controller, asynchronous to ``clk``
both, shift     100 MHz      the scan controller, with ``scan_en`` at 1
==============  ===========  ==========================================================

You bring ``clk`` to the block already divided. The block does not see the
WCK, and the generator and the payoff block must run on the same ``clk``.

The core clock
~~~~~~~~~~~~~~

``clk`` enters at the middle of the south edge, on M5 at x = 204.012 um. From
this pin the top drives two trees. A scripted H-tree of ``BUFx16f`` buffers
runs north to the die's center and splits west and east to the four lane
clock pins, with a matched branch to the surface's clock pin at the center.
Each partition then has its own tree from that pin. The lane delays
its tree at its clock pin by two buffer stages, so that its registers arrive
with the surface's (run top_slew_1). Beside the H-tree, the tree
builder balances the top's own registers from the same pin, and the flow then
takes out its delay buffers and delays the early branches. The two trees are
not trimmed against each other, since the lanes' delay at their clock pins
brings their registers to the surface's. After routing, the route ECO delays
the early H-tree taps to the latest one on the extracted delays. In run
top_slew_1 the partitions' registers arrive on average at 469.9 to 484.5 ps
at the slow corner, and the top's own at 446.3 ps, 23.6 to 38.2 ps earlier.
The plan is in the specification, Clock tree.

No flow step holds the H-tree's nets to M6 and M7, so the router, whose clock
layers run from M4 to M7, puts parts of them on lower layers. This misses the
requirement that the H-tree run on M6 and M7. In runs top_slew_1 and
top_hold_1, 249.5 um of the H-tree's 951.3 um, with the nets of the tap
trim's buffers counted, lie off M6 and M7. The west and east branches run 61.2 um each on M4 in the
channels beside the surface, and the surface tap's net runs 77.9 um on M3.
The clock may therefore take M3, M4 and M5 in the channels, so do not assume
that those layers are free of it.

Your clock tree sees the block's registers at these arrivals after the
``clk`` pin. An arrival is the midpoint of the early and the late latency of
the rising edge.

=================================  ===============  ===============
Point, run top_slew_1              Slow (ps)        Fast (ps)
=================================  ===============  ===============
lane clock pins                    221.6 to 236.2   148.7 to 153.1
surface clock pin                  229.3            173.9
earliest register                  358.6            228.6
mean of all registers              472.9            309.5
latest register                    521.7            375.5
=================================  ===============  ===============

The specification limits the latest arrival to 595 ps at the slow corner, and
plans every register at 550 ps ± 30 ps. Balance the generator's and the payoff
block's registers to the block's port registers, for example by giving the
``clk`` pin a clock-tree sink offset equal to their arrival. The port budgets
in `Timing budgets at the ports`_ count from that arrival. Sign-off takes it
at the port registers' mean, which in run top_slew_1 came at 446.3 ps at the
slow corner and 295.0 ps at the fast one. The Liberty view's clock-tree
figures count only the top's part of the tree, with each partition's clock
pin taken as a register (see `The top's timing model`_), so do not balance
to them.

The host clock
~~~~~~~~~~~~~~

``host_clk`` enters on the south edge at x = 30.444 um, among the register
port's pins, and drives only the front end of the register port in the west
band. It has an ordinary tree from the tree builder, with no limits of its
own. In run top_slew_1 its 88 registers saw these arrivals:

=================================  ===============  ===============
Point, run top_slew_1              Slow (ps)        Fast (ps)
=================================  ===============  ===============
earliest register                  68.9             43.5
mean of all registers              157.8            98.8
latest register                    296.4            207.8
=================================  ===============  ===============

The register port is timed against this clock, with the 2.5 ns budgets of
`Timing budgets at the ports`_. Inside the block every crossing between the
two clocks ends in a synchronizer or carries data that the handshake holds
stable, so you need no phase relation between them.

Resets
------

``rst_n`` resets the core domain and ``host_rst_n`` the host domain. Both are
active low and may be asserted and released at any time and in any order.
Each passes through a two-stage synchronizer on its own clock, which
synchronizes both edges.

====================  =====================  ==========================================
Reset                 Minimum low time       Why
====================  =====================  ==========================================
``rst_n``             24 ``clk`` cycles      After the core acknowledges an access, the
                                             host side takes up to three ``host_clk``
                                             cycles to clear its request, and the core
                                             up to four ``clk`` cycles to see that. The
                                             core stays in reset for these 19.3 ns
                                             (18.1 cycles), and five more cycles cover
                                             the sampling and the partitions' reset
                                             registers.
``host_rst_n``        4 ``host_clk`` cycles  One cycle samples the fall, two pass the
                                             synchronizer and one lets the host-side
                                             registers take the reset.
====================  =====================  ==========================================

Both lengths hold with the clock of the reset running. The derivation is in
the specification, Clocks, modes and resets.

At power-up, assert both resets for at least these lengths with both clocks
running and ``host_req`` low, then release them. ``var_ready``, ``res_valid``
and ``host_ack`` change only on their clock's rising edge. They are low from
the second edge after their reset falls, so a transfer on an earlier edge is
an ordinary transfer. A variate accepted on such an edge is discarded by the
reset. ``var_ready`` and ``res_valid`` rise no earlier than the fifth ``clk``
edge after ``rst_n`` rises.

A core reset alone ends the run, discards the results and variates in flight
and restarts the variate stream at variate 0. It keeps the configuration,
and a register access that is waiting is served after the reset. A host reset
alone lowers ``host_ack``, and an access in progress may or may not have been
performed. If both resets fall during an access, ``host_ack`` falls, and the
access may or may not have been performed. Start it again after both resets.
The full rules are in the interface specification (Clocks and resets, and
Resets during a register access).

Programming a run
-----------------

The configuration storage has no reset, so you write all of it before the
first run. Every step below is a register write unless it says otherwise.

#. Write the 32 knots, ``KNOT[k]`` at 0x0100 + *k*, each with *K* in bits
   [15:0] and the reciprocal width *R* in bits [31:16].
#. Write the 2,048 grid nodes. For each node (*k*, *t*) write word 0 (bits
   [31:0]) at 0x1000 + 128 *k* + 2 *t*, then word 1 (bits [63:32]) at the next
   address. The node is stored when word 1 arrives.
#. Write the step rows. For each row *r* write words 0, 1, 2 and 3 at
   0x2000 + 4 *r* + *w*, in that order. The row is stored when word 3 arrives.
#. Write ``LAST_STEP`` (0x0003), the index of the last step.
#. Write ``START_SPOT`` (0x0004), the start log-spot of every path.
#. Write 1 to ``CONTROL`` (0x0001) to start the run.
#. Read ``STATUS`` (0x0002) until ``BUSY`` (bit 0) is 0, while the generator
   supplies variates and the payoff block takes the 512 results.
#. Read ``PERF_STEPS`` (0x0008), ``PERF_CYCLES`` (0x0009) and
   ``PERF_CONFLICTS`` (0x000A). Check that ``STATUS.DROPPED`` (bit 1) is 0.

A full load is 32 knot writes, 4,096 grid writes and four writes for each
step row. The staging register that holds the lower words serves every
entry, so write each entry's words without another entry's words between
them. While ``BUSY`` is 1, writes to the configuration are dropped and set
``DROPPED``, and a second start is ignored. A run of ``LAST_STEP`` + 1 steps
uses 512 x (``LAST_STEP`` + 1) variates, and variates that it does not use
stay queued for the next run.

Timing budgets at the ports
---------------------------

Each budget is the delay outside the block, each way, counted from the clock
arrival at the block's port registers (see `The core clock`_). Minimum delays
are 0. The block's timing assumes that each input is driven by
``BUFx4_ASAP7_75t_R`` and each output is loaded with 5 fF.

====================================  ============  ==========  ======================
Ports                                 Clock         Budget      Left inside the block
====================================  ============  ==========  ======================
``var_valid``, ``var_data``           ``clk``       694 ps      340.7 ps
``var_ready``                         ``clk``       694 ps      340.7 ps
``res_valid``, ``res_data``           ``clk``       480 ps      554.7 ps
``res_ready``                         ``clk``       480 ps      554.7 ps
``host_*``                            ``host_clk``  2.5 ns      2468 ps
``scan_out[20:0]``, ``func`` mode     ``clk``       533 ps      501.7 ps
``scan_out[21]``, ``func`` mode       ``host_clk``  2.5 ns      2468 ps
every port in ``shift`` mode          10 ns         3.0 ns      6968 ps
====================================  ============  ==========  ======================

The variate budget is long because the generator's rounding stage and the
route from it take most of the cycle. Every output comes straight from a
register and every input goes straight to one. The resets are asynchronous
and have no budget. In run top_hold_1, the top's sign-off meets the
budgets of ``res_valid`` and the variate inputs at every corner. Its worst
setup slack inside the design at the slow corner is 3.7 ps and its worst hold
slack at the fast corner 8.2 ps, both on internal paths, so the variate
inputs have at least that much. At the typical and the fast corner the worst
setup path is a variate input, ``var_data[40]`` to ``word_sampled[40]``, with
128.2 ps and 190.3 ps. Their own setup slack at the slow corner was not
measured on run top_hold_1, and was 6.9 ps in run top_eco_5. The sign-off
misses output setup at the slow corner at two scan outputs, on their
half-period budget in the functional mode. ``scan_out[7]``, from lane 1's
``scan_out[3]``, misses it by 25.8 ps and ``scan_out[15]`` by 3.5 ps. Every
output meets its budget at the typical and the fast corner.

Timed flat, with the partitions' own cells, every path meets hold in run
top_hold_1, the worst by 7.8 ps at the fast corner. The flat check counts
these budgets from the register nearest the mean clock arrival of all the
levels' registers. When this was traced on run clean_checkout_7 (Flat timing
and clock figures, Where the flat view and the top's view differ), that
register came 26.8 ps earlier at the fast corner than the top's own, and that
alone made the variate valid register miss hold, by 1.9 ps in run
clean_checkout_8. In run top_hold_1 the mean of all the levels' registers
comes 26.5 ps after the top's own at the slow corner (472.9 against
446.4 ps) and 14.5 ps after it at the fast corner. Timed flat, the variate
inputs miss setup at the slow corner, the worst by 15.41 ps at
``u_variate_distributor.valid_sampled``, where the top's sign-off gives them
at least 3.7 ps.

Partition budgets
~~~~~~~~~~~~~~~~~

Inside the block, every crossing between two levels is budgeted at the
partitions' ports: an input may arrive at most 666 ps and at least -40 ps
after the partition's mean register clock arrival, and an output must leave
by 1066.67 - 32 - 666 = 368.7 ps and not before 0 ps. The derivation is in the
specification, Timing budgets. The flat check (``make flat-timing``) times
every partition port against these budgets. In run top_hold_1, 3,749 of
the 3,757 timed ports pass at the slow corner and all of them at the fast
one. The 8 that miss are start spot inputs of the lanes, bits 23, 25, 28 and
31 of ``cfg_spot`` in lanes 1 and 3 each. They arrive 670.3 to 702.9 ps after
the lane's mean clock arrival, against 666 ps. The check holds them to that
budget although the specification gives these inputs two cycles. The other
65 ports have no arrival on ``clk`` in the functional mode. These are the 25
scan ports and ``step_row[15:6]`` of each lane, which the lane does not
read, since its step buffer keeps only bits 127 to 16 and 5 to 0 of a row,
so the pins have no load inside it. The table gives each port group's
latest arrival at the slow corner and its earliest at the fast one, in ps,
with the budget in brackets. It was written by
``scripts/port_budget_table.py`` from the flat check's port reports of run
top_hold_1, and the lane rows cover all four lanes. The script takes the
ports that miss their budget with the others, and stops on a port without a
verdict.

.. list-table::
   :header-rows: 1
   :widths: 12 26 10 8 14 14

   * - Level
     - Ports
     - Way
     - Pins
     - Latest, slow (budget)
     - Earliest, fast (budget)
   * - lane
     - ``cfg_busy``
     - output
     - 4
     - 194.5 (368.7)
     - 82.6 (0.0)
   * - lane
     - ``cfg_last_step``
     - input
     - 32
     - 608.0 (666.0)
     - 146.0 (-40.0)
   * - lane
     - ``cfg_spot``
     - input
     - 128
     - 702.9 (666.0)
     - 137.9 (-40.0)
   * - lane
     - ``cfg_start``
     - input
     - 4
     - 323.2 (666.0)
     - 126.7 (-40.0)
   * - lane
     - ``cfg_step_done``
     - output
     - 4
     - 194.2 (368.7)
     - 65.8 (0.0)
   * - lane
     - ``req_credit``
     - input
     - 4
     - 212.9 (666.0)
     - 100.1 (-40.0)
   * - lane
     - ``req_j``
     - output
     - 24
     - 224.8 (368.7)
     - 71.5 (0.0)
   * - lane
     - ``req_valid``
     - output
     - 4
     - 194.5 (368.7)
     - 77.3 (0.0)
   * - lane
     - ``req_x``
     - output
     - 64
     - 252.7 (368.7)
     - 59.4 (0.0)
   * - lane
     - ``res_credit``
     - input
     - 4
     - 455.7 (666.0)
     - 57.5 (-40.0)
   * - lane
     - ``res_data``
     - output
     - 256
     - 219.4 (368.7)
     - 55.9 (0.0)
   * - lane
     - ``res_valid``
     - output
     - 4
     - 203.0 (368.7)
     - 80.8 (0.0)
   * - lane
     - ``ret_node``
     - input
     - 1024
     - 264.5 (666.0)
     - 69.6 (-40.0)
   * - lane
     - ``ret_u``
     - input
     - 64
     - 213.6 (666.0)
     - 60.0 (-40.0)
   * - lane
     - ``ret_valid``
     - input
     - 4
     - 180.2 (666.0)
     - 79.9 (-40.0)
   * - lane
     - ``ret_width``
     - input
     - 64
     - 208.4 (666.0)
     - 64.5 (-40.0)
   * - lane
     - ``rst_n``
     - input
     - 4
     - 534.0 (666.0)
     - 231.2 (-40.0)
   * - lane
     - ``scan_out``
     - output
     - 16
     - 333.6 (368.7)
     - 104.2 (0.0)
   * - lane
     - ``step_index``
     - output
     - 32
     - 211.3 (368.7)
     - 69.8 (0.0)
   * - lane
     - ``step_req``
     - output
     - 4
     - 166.4 (368.7)
     - 65.5 (0.0)
   * - lane
     - ``step_row``
     - input
     - 472
     - 143.5 (666.0)
     - -11.2 (-40.0)
   * - lane
     - ``step_valid``
     - input
     - 4
     - 189.6 (666.0)
     - 52.6 (-40.0)
   * - lane
     - ``var_credit``
     - output
     - 4
     - 179.5 (368.7)
     - 76.5 (0.0)
   * - lane
     - ``var_data``
     - input
     - 128
     - 150.2 (666.0)
     - 11.9 (-40.0)
   * - lane
     - ``var_valid``
     - input
     - 4
     - 542.3 (666.0)
     - 66.1 (-40.0)
   * - surface
     - ``cfg_addr``
     - input
     - 11
     - 197.2 (666.0)
     - 34.1 (-40.0)
   * - surface
     - ``cfg_conflict``
     - output
     - 1
     - 137.5 (368.7)
     - 60.8 (0.0)
   * - surface
     - ``cfg_done``
     - output
     - 1
     - 150.9 (368.7)
     - 66.8 (0.0)
   * - surface
     - ``cfg_knot``
     - input
     - 1
     - 125.9 (666.0)
     - 37.0 (-40.0)
   * - surface
     - ``cfg_rdata``
     - output
     - 64
     - 215.5 (368.7)
     - 24.2 (0.0)
   * - surface
     - ``cfg_valid``
     - input
     - 1
     - 209.4 (666.0)
     - 98.6 (-40.0)
   * - surface
     - ``cfg_wdata``
     - input
     - 64
     - 262.2 (666.0)
     - 12.5 (-40.0)
   * - surface
     - ``cfg_write``
     - input
     - 1
     - 178.2 (666.0)
     - 63.3 (-40.0)
   * - surface
     - ``lane0_req_credit``
     - output
     - 1
     - 164.9 (368.7)
     - 64.9 (0.0)
   * - surface
     - ``lane0_req_j``
     - input
     - 6
     - 255.9 (666.0)
     - 71.1 (-40.0)
   * - surface
     - ``lane0_req_valid``
     - input
     - 1
     - 206.3 (666.0)
     - 72.9 (-40.0)
   * - surface
     - ``lane0_req_x``
     - input
     - 16
     - 282.6 (666.0)
     - 85.5 (-40.0)
   * - surface
     - ``lane0_ret_node``
     - output
     - 256
     - 176.4 (368.7)
     - 53.6 (0.0)
   * - surface
     - ``lane0_ret_u``
     - output
     - 16
     - 170.2 (368.7)
     - 61.7 (0.0)
   * - surface
     - ``lane0_ret_valid``
     - output
     - 1
     - 158.1 (368.7)
     - 67.4 (0.0)
   * - surface
     - ``lane0_ret_width``
     - output
     - 16
     - 182.4 (368.7)
     - 64.2 (0.0)
   * - surface
     - ``lane1_req_credit``
     - output
     - 1
     - 181.0 (368.7)
     - 73.7 (0.0)
   * - surface
     - ``lane1_req_j``
     - input
     - 6
     - 266.1 (666.0)
     - 84.8 (-40.0)
   * - surface
     - ``lane1_req_valid``
     - input
     - 1
     - 218.0 (666.0)
     - 79.9 (-40.0)
   * - surface
     - ``lane1_req_x``
     - input
     - 16
     - 282.5 (666.0)
     - 79.1 (-40.0)
   * - surface
     - ``lane1_ret_node``
     - output
     - 256
     - 196.3 (368.7)
     - 57.9 (0.0)
   * - surface
     - ``lane1_ret_u``
     - output
     - 16
     - 158.5 (368.7)
     - 63.7 (0.0)
   * - surface
     - ``lane1_ret_valid``
     - output
     - 1
     - 138.6 (368.7)
     - 62.1 (0.0)
   * - surface
     - ``lane1_ret_width``
     - output
     - 16
     - 165.7 (368.7)
     - 69.6 (0.0)
   * - surface
     - ``lane2_req_credit``
     - output
     - 1
     - 165.4 (368.7)
     - 71.5 (0.0)
   * - surface
     - ``lane2_req_j``
     - input
     - 6
     - 208.1 (666.0)
     - 51.6 (-40.0)
   * - surface
     - ``lane2_req_valid``
     - input
     - 1
     - 175.7 (666.0)
     - 58.5 (-40.0)
   * - surface
     - ``lane2_req_x``
     - input
     - 16
     - 245.2 (666.0)
     - 56.4 (-40.0)
   * - surface
     - ``lane2_ret_node``
     - output
     - 256
     - 220.0 (368.7)
     - 38.6 (0.0)
   * - surface
     - ``lane2_ret_u``
     - output
     - 16
     - 198.6 (368.7)
     - 49.6 (0.0)
   * - surface
     - ``lane2_ret_valid``
     - output
     - 1
     - 134.2 (368.7)
     - 62.7 (0.0)
   * - surface
     - ``lane2_ret_width``
     - output
     - 16
     - 142.9 (368.7)
     - 47.4 (0.0)
   * - surface
     - ``lane3_req_credit``
     - output
     - 1
     - 160.2 (368.7)
     - 67.2 (0.0)
   * - surface
     - ``lane3_req_j``
     - input
     - 6
     - 223.6 (666.0)
     - 55.3 (-40.0)
   * - surface
     - ``lane3_req_valid``
     - input
     - 1
     - 192.2 (666.0)
     - 63.8 (-40.0)
   * - surface
     - ``lane3_req_x``
     - input
     - 16
     - 262.2 (666.0)
     - 67.9 (-40.0)
   * - surface
     - ``lane3_ret_node``
     - output
     - 256
     - 250.9 (368.7)
     - 60.6 (0.0)
   * - surface
     - ``lane3_ret_u``
     - output
     - 16
     - 148.7 (368.7)
     - 37.0 (0.0)
   * - surface
     - ``lane3_ret_valid``
     - output
     - 1
     - 118.5 (368.7)
     - 53.4 (0.0)
   * - surface
     - ``lane3_ret_width``
     - output
     - 16
     - 129.3 (368.7)
     - 39.0 (0.0)
   * - surface
     - ``rst_n``
     - input
     - 1
     - 315.3 (666.0)
     - 158.8 (-40.0)
   * - surface
     - ``scan_out``
     - output
     - 4
     - 191.8 (368.7)
     - 47.4 (0.0)

Scan
----

Every level has full scan, with its chains kept inside the level. The top has
22 chains, and ``scan_out[n]`` ends the chain that ``scan_in[n]`` starts. The
SRAMs and the first stage of every synchronizer are not on the chains. The
scan pins lie on the south edge between x = 159.084 and 248.940 um.

==================  ======  ============  ==================  ========================
Level               Chains  Clock         Top ports           Flops, run top_route_2
==================  ======  ============  ==================  ========================
``u_lane0``         4       ``clk``       ``scan_in[3:0]``    1,282 each
``u_lane1``         4       ``clk``       ``scan_in[7:4]``    1,282 each
``u_lane2``         4       ``clk``       ``scan_in[11:8]``   1,282 each
``u_lane3``         4       ``clk``       ``scan_in[15:12]``  1,282 each
``u_surface``       4       ``clk``       ``scan_in[19:16]``  967, 967, 967 and 968
top, core domain    1       ``clk``       ``scan_in[20]``     4,028
top, host domain    1       ``host_clk``  ``scan_in[21]``     86
==================  ======  ============  ==================  ========================

To shift, you set ``scan_en`` to 1 and run both clocks at 100 MHz. Chains 0
to 20 shift on ``clk`` and chain 21 on ``host_clk``. Every scan port has a
budget of 3.0 ns each way in this mode. The longest chain, the top's core
chain, takes 4,028 cycles, 40.3 us, to load. The shift simulation of run
top_route_2 passed all 22 chains at the top's ports on the final netlists. It
drove both clocks from one 100 MHz clock and held both resets and every
functional input at 0, so hold them the same way while you shift.

In the functional mode you hold ``scan_en`` and every ``scan_in`` at 0. Every
scan flop then captures its functional input, and no timing path starts at a
scan input. The scan outputs follow the last flop of each chain, which is a
functional register, so they toggle in this mode. They keep half a period of
budget (533 ps on ``clk``, 2.5 ns on ``host_clk``) for whatever you connect to
them. The block's functional constraints hold ``scan_en`` and ``scan_in`` at
0 by case analysis. The Liberty views are written with them released, so that
they carry the shift arcs, so set the same case analysis in your functional
constraints. The rules are in the specification, Scan.

Supply
------

The block has one supply, VDD, and its ground, VSS. The nominal voltage is
0.7 V, and the timing corners are 0.63 V (slow) and 0.77 V (fast).

Supply pins
~~~~~~~~~~~

Connect your grid to the block's M9 straps and to nothing else. Each rail has
M9 straps 4 um wide every 12.5 um, 2.25 um from the other rail's, running
north to south over the block's core. The abstract also shows VDD and VSS
shapes on M1, M2 and M8, because the tool that writes it cannot limit the
supply pins to M9. The views of run top_route_2 come from the earlier grid, in
which each rail had 17 M9 straps 1.6 um wide every 25 um, with VSS's west
edges at x = 3.2 + 25 *k* um and VDD's at x = 6.4 + 25 *k* um. The next run
builds the new straps.

Bump pattern
~~~~~~~~~~~~

The block's own IR analysis feeds each rail at points on its M9 straps, which
stand for your bumps. Sign-off gives each point as a 1.6 um square.
``scripts/power_sources.py`` writes the pattern from each top layout into
``signoff/lobelia_mcs.power.toml``, which lists every point. Both rails share
the rows.

======  ==========================================  ====================================================
Rail    Rows                                        Columns
======  ==========================================  ====================================================
VDD     y = 25, 75, 125, 175 and 225 um             every 50 um on VDD's straps, from the west-most one
VSS     the same rows                               every 50 um on VSS's straps, about 25 um east of
                                                    VDD's
======  ==========================================  ====================================================

Where a rail's columns stop more than 25 um short of the east edge, a last
column goes on that rail's strap nearest the edge. If your bumps, or the part
of your grid that reaches the block's M9 straps, feed the block less densely
than this, the block's IR figures do not hold in your chip. Run top_route_2
was analysed with an earlier pattern, with VSS on rows y = 50 to 200 um only,
which left the 50 um strip along the south edge unfed. The file in the
repository still holds that pattern, and the next run rewrites it.

Current
~~~~~~~

Each rail carries the current below, the power of the reference workload
divided by 0.63 V. The power is sign-off's, at the typical corner in the
functional mode, from the run of each level in run top_route_2. Every figure
is an estimate, because the SRAMs have typical-only views and their power is
what those views or the specification's SRAM power estimates state.

====================================  =====  ================  ==================
Part                                  Count  Power each (mW)   Current each (mA)
====================================  =====  ================  ==================
``mcs_lane``, with its state SRAM     4      16.17             25.7
``mcs_surface``, with its 8 banks     1      72.73             115.4
step table SRAM, in the top           1      11.65             18.5
the top's own cells                   1      4.31              6.8
whole block                                  153.35            243.4
====================================  =====  ================  ==================

The SRAMs take 6.66 mW of each lane's power and 69.25 mW of the surface's.
The top's own sign-off gives 80.62 mW with the surface drawing nothing, and
the table adds the surface's own run to it. These are static averages over
the workload. No dynamic or peak current has been analysed.

IR drop budget
~~~~~~~~~~~~~~

The specification allows a static drop of 3% on each rail inside the block,
counted from the M9 feed points. It splits this between the levels, because
their drops add. The percentages are of 0.7 V.

======================================================  ==============
Share                                                   Budget
======================================================  ==============
your chip, up to the block's M9 feed points             not specified
the top, from the feed points to the landings of its
via stacks on the partitions' M5 straps and to its
own cells                                               2% (14 mV)
each partition, from those landings to its cells        1% (7 mV)
======================================================  ==============

The specification sets no figure for your chip's share, so budget it in your
own plan on top of the block's 3%. Each partition's own IR run is fed only at
the landings of the top's via stacks, so the strap between two stacks counts
in the partition's share.

Sign-off models the top with each partition as a block whose current enters
at one node in the middle of each of its M5 supply pins. That drives the
current along one thin strap to the stacks beside the middle, so its figures
at the partitions are pessimistic. The project checks the top a second way,
with each partition's current spread over the top's via stacks on its straps
(run top_ir_1). On the layout of run top_route_2 the figures are:

==========================================================  ============  ============
Analysis, layout of run top_route_2                         VDD           VSS
==========================================================  ============  ============
sign-off, surface drawing nothing                           5.31%         3.11%
sign-off's model, surface drawing 72.7 mW (run top_ir_1)    14.17%        16.14%
current spread over the via stacks (run top_ir_1)           2.62%         5.28%
new grid and bumps, spread, straps emulated by resistance   1.58%         1.49%
==========================================================  ============  ============

Each figure is the worst node. The first row leaves out the surface's
current, because the surface's own sign-off had not yet judged its final
layout when the top's ran. In the second and third rows the worst node is at
the surface, except on VSS in the third, where it lies in the unfed strip
along the south edge. The last row is a what-if on the old layout, with the
new M9 straps and bump pattern emulated by resistance, and its worst node is
the step table SRAM. It is an estimate, and sign-off has not yet judged the
new grid. On the sixth pass's top (run top_eco_2), sign-off draws each
partition's current at one node at the partition's center and gives 13.18% on
VDD and 14.38% on VSS at the surface's node. With each partition's current
spread over its via stacks (``make ir-spread``) the same layout gives 1.51% on
VDD and 1.47% on VSS, the surface the worst, inside the top's 2%. The tops of
runs top_slew_1 and top_hold_1 give the same figures both ways. A figure of 1.70% that the
fourth pass gave for sign-off came from a run that drew the top's own cells
alone, and does not stand. Inside the partitions, sign-off
gives the lane 0.56% on VDD and 0.61% on VSS at its state SRAM, and the
surface 0.96% and 0.68% (run clean_checkout_10).

Placing the block
-----------------

Outline and edges
~~~~~~~~~~~~~~~~~

The outline is 408.024 x 231.12 um, with its origin at the south-west
corner. The block's standard-cell rows span the whole width and stop 0.27 um
short of the north and south edges. Its pins lie on the west and east edges
on M4 and on the south edge on M5, 0.096 um apart on the tracks at
0.012 + 0.048 *n* um from the origin, and stand at the edge itself. The north
edge has no pins.

The LEF obstructs every layer from M1 to M9 and the threshold implant layers
over the outline, so you cannot route over the block, M8 and M9 included. The
obstruction of run top_route_2 ends at y = 230.873 um and leaves a strip of
0.247 um along the north edge open in the abstract. Treat the whole outline as
blocked.

Halos and keep-outs
~~~~~~~~~~~~~~~~~~~

The specification gives no halo or keep-out around the block. Inside it, the
top keeps its rows and straps 2 um from each partition, because straps that
ended 0.096 um from a lane's edge pins shorted to routes on the same tracks
(run top_route_1). Until a halo is specified, keep your cells, straps and routes at least that
far from the block's west, east and south edges, and leave room in front of
the pin groups to route to them. The rows of the block reach its west and
east edges, so your rows must not abut them without a check of the edge
cells.

Copies side by side
~~~~~~~~~~~~~~~~~~~

The specification gives no rule for abutting copies of the block. The layout
implies the following.

* The width, 408.024 um, is 0.024 + 0.096 *n* um (*n* = 4250). A copy
  mirrored east to west (MY) therefore keeps every pin on the same tracks,
  and the clock pin stays at the middle of the south edge. The variate and
  result pins swap edges.
* The height, 231.12 um, is not of that form. A copy mirrored north to south
  (MX or R180) with its origin on the same grid puts its west and east pins
  0.024 um off the tracks of an unmirrored copy, unless you shift its origin
  by 0.024 um. It also moves the south pins to the north edge.
* Place an unmirrored copy's origin on a multiple of 0.048 um, so that its
  pins fall on tracks at 0.012 + 0.048 *n* um.
* Every pin edge needs a routing channel in front of it, because the pins
  are reached from outside the outline. Only the north edges, which have no
  pins, can face each other across a narrow gap, and only between an
  unmirrored copy and one mirrored north to south.
* The LEF has no ``SYMMETRY`` statement, so tell your placer which
  orientations you allow.

Not yet specified are a halo, a spacing between copies, the orientations that
are allowed, and whether two copies may share a north edge. Timing and IR
drop have been analysed for the block alone in R0 with its own bump pattern.

What is signed off
------------------

The block is not signed off as a whole. The lane's and the surface's figures
below come from run clean_checkout_11 and the top's from run top_hold_1. The
lane's and the surface's sign-offs each say SIGNOFF PASS with 29 checks. The
top's says SIGNOFF OPEN with 28 checks passed. Its two open checks, the
output setup of two scan outputs at the slow corner and the IR drop's
``tool:`` rows, are both pending. The top's route ECO reads an output port's slew as
the worse of its two edges, because the tool's ``slew_max`` property of a
port gives its falling edge alone. Its slew pass sizes or splits the nets,
clock nets among them, that the closing pass's route left over the slew
limit. A hold pass follows it, which repairs hold in both modes on the slew
pass's route. Hold is met at every corner in both modes, the worst by 8.2 ps
at the fast corner. A clean ``make signoff`` of commit d576516, whose flow
had no hold pass, missed hold at the fast corner in both modes by 6.5 ps on
two other machines, at 12 endpoints of the register file
(``surface_write_data[30]`` from ``gen_staging[0].word[30]`` the worst).
This machine's route of that flow meets the same path by 15.0 ps, and the
cause of the difference is not known.

==========================  ===================  ===================  ====================================
Check                       ``mcs_lane``         ``mcs_surface``      ``lobelia_mcs``
                            (clean_checkout_11)  (clean_checkout_11)  (top_hold_1)
==========================  ===================  ===================  ====================================
verdict                     SIGNOFF PASS         SIGNOFF PASS         OPEN
bench, gate-level runs,     pass                 pass                 pass
equivalence, crossings,
coverage, mutants
routing and LVS             pass                 pass                 pass
DRC                         pass                 pass                 pass
setup, slow corner          +4.1 ps              +9.0 ps              +3.7 ps inside the design, output
                                                                      setup -25.8 ps at ``scan_out[7]``
                                                                      and -3.5 ps at ``scan_out[15]``
hold, fast corner           +16.4 ps             +15.5 ps             +8.2 ps
data slew, limit 320 ps     pass                 pass                 pass (307.7 ps at SS)
clock slew, limit 60 ps     pass (44.3 ps)       pass (38.8 ps)       pass (55.5 ps)
port skew, limit 53.3 ps    pass (15.6 ps)       pass (37.1 ps)       pass (28.2 ps at SS)
IR drop, limit 1% or 2%     0.56% VDD,           0.96% VDD,           ``tool:`` rows, 13.18% VDD and
                            0.61% VSS            0.68% VSS            14.38% VSS, spread 1.51% VDD and
                                                                      1.47% VSS
power                       16.62 mW             72.8 mW              pass (155.2 mW)
scan shift                  4 chains pass        4 chains pass        22 chains pass
==========================  ===================  ===================  ====================================

Across the levels, timed flat at both corners in run top_hold_1, the
functional mode misses setup by 15.41 ps at the slow corner, at 18
endpoints. The worst are the variate distributor's input registers,
``valid_sampled`` at -15.41 ps and ``word_sampled[40]`` at -14.26 ps. The
top's sign-off misses the half-period budget of the scan outputs in the
functional mode at the slow corner, by 25.8 ps at ``scan_out[7]`` and
3.5 ps at ``scan_out[15]``. Every path inside
the surface meets setup. The start spot and last step inputs of the lanes
have two cycles (specification, Timing budgets). Hold is met at both corners
in both modes, the worst by 7.8 ps at the fast corner. Counted flat, with the
partitions' own cells, 14 pins exceed the 320 ps slew limit at the slow
corner, up to 409.2 ps, and 1 at the fast one, at 335.5 ps. Twelve of the
slow corner's pins and the fast corner's one are hold buffers inside the
surface, the other two are inputs of the top's ``place6274`` and
``place6320``, and none is a lane pin. The latest register arrives at
521.7 ps, inside the 595 ps insertion limit. The taps spread 14.5 ps at the
slow corner, inside the 25 ps limit, and 25.3 ps at the fast one, over it.
The skew across the levels misses (163.0 ps at slow, 146.9 ps at fast,
against 100 ps). It runs from the top's own earliest register, at 358.6 ps
at the slow corner, to the surface's latest, at 521.7 ps. The top's port
registers on ``clk`` lie within the 53.3 ps limit of their mean at every
corner, the furthest 28.2 ps from it at the slow corner.

The flat misses at the top's ports of run clean_checkout_8 had two causes,
traced on run clean_checkout_7 (Flat timing and clock figures, Where the flat
view and the top's view differ). The port budgets count from the register
nearest the mean clock arrival of the registers that the session sees. The
top's sign-off sees its own 4,119 and the flat check all 28,512, where the
lanes' registers pulled the reference 54.6 ps earlier at the slow corner and
26.8 ps at the fast one. That alone made the hold miss at the variate valid
register. The lanes' scan outputs hung on 2.9 to 5.3 kOhm of lane wire that
their Liberty views model as capacitance alone, which added 145.3 ps to
``scan_out[11]`` in the flat view. The lane of run clean_checkout_10 delays
its tree at its clock pin and places its scan output buffers at its
``scan_out`` ports, so that the lane wire no longer hangs on the top's load.
In run top_hold_1 the mean of all the levels' registers comes 26.5 ps after
the top's own at the slow corner and 14.5 ps after it at the fast one, and
the flat check's worst setup paths end at the variate inputs' registers.

These items bear on your integration:

* The variate inputs, ``res_valid`` and the shift mode's hold meet their
  budgets in the top's sign-off of run top_hold_1. Timed flat in that run,
  the variate inputs miss setup at the slow corner, by up to 15.41 ps. The
  flat check counts their budgets from the mean of all the levels'
  registers, which comes 26.5 ps after the top's own at that corner (see
  `Timing budgets at the ports`_). Timed flat in run clean_checkout_8, the
  variate valid register missed hold by 1.9 ps at the fast corner, because
  the flat check counted the budgets from an earlier reference. This was
  traced on run clean_checkout_7 (Flat timing and clock figures, Where the
  flat view and the top's view differ).
* In the top's sign-off of run top_hold_1, two scan outputs miss their
  half-period budget in the functional mode at the slow corner.
  ``scan_out[7]``, from lane 1's ``scan_out[3]``, misses it by 25.8 ps and
  ``scan_out[15]`` by 3.5 ps, so the logic that you connect to them has that
  much less than 533 ps. Both meet it at the typical and the fast corner.
* Eight of the lanes' start spot inputs arrive after their port budget at
  the slow corner, up to 702.9 ps against 666 ps in run top_hold_1
  (see `Partition budgets`_). Their slew, up to 1,231 ps in run top_eco_5, is
  now inside the 320 ps limit.
* In the top's sign-off of run top_hold_1, no pin exceeds the 320 ps slew
  limit at any corner. The worst is 307.7 ps at the slow corner, at the input
  of ``place6276``, 288.2 ps at the typical corner, at the D pin of
  ``u_register_file.access_address[14]``, and 285.8 ps at the fast one. Run
  clean_checkout_7 had left a repeater input on ``host_rdata[28]`` at
  425.4 ps and the ``scan_out[8]`` port at 322.0 ps.

Hand-off views
--------------

``make handoff`` collects the views of all three levels from their final
databases into ``build/handoff``. Build the layouts and the partition views
first (``make top-final``), because the target has no prerequisites. It
writes the views that the flow lacks, checks every view, copies it, and lists
it in ``build/handoff/MANIFEST.txt``. If a view is missing or fails its check,
the target stops with an error and writes no manifest. You point it at other
databases with ``BUILD_DIR`` and at another folder with ``HANDOFF_DIR``.

===========  ================================  ================================================
View         Files                             Source
===========  ================================  ================================================
GDS          ``gds/LEVEL.gds``                 the level's ``6_final.gds``, the top's with
                                               the partitions' layouts merged in
LEF          ``lef/LEVEL.lef``                 the partition's own views, and for the top
                                               ``write_abstract_lef``
Liberty      ``lib/LEVEL_CORNER.lib``          the partition's own views, and for the top
                                               ``write_timing_model``
netlist      ``netlist/LEVEL.v``               the level's ``6_final.v``
SPEF         ``spef/LEVEL_slow.spef``,         the flow's ``6_final.spef`` for slow, and
             ``spef/LEVEL_fast.spef``          ``extract_parasitics`` again for fast
SDC          ``sdc/LEVEL_func.sdc``,           the level's functional and shift constraints
             ``sdc/LEVEL_shift.sdc``
pin order    ``pin_order.csv``,                the top's database
             ``pin_order.rst``
===========  ================================  ================================================

LEVEL is ``mcs_lane``, ``mcs_surface`` or ``lobelia_mcs``, and CORNER is
``slow``, ``fast`` or ``typ``, 32 files in all. For the chip you need the
top's views. The partitions' views let you time the block flat. The manifest
gives each file's size and SHA-256 and the commit of the checkout that ran
``make handoff``, and says whether that checkout had uncommitted changes. Run
the target from the checkout that built the databases, since the manifest
cannot tell which commit built them. On the databases of run top_route_2,
``make handoff`` took about 2 minutes and wrote 652 MB.

Checks
~~~~~~

Each view is checked against the level's final netlist before it is copied.

=========  ==================================================================
View       Check
=========  ==================================================================
GDS        the library ends, the level's structure has elements, and the
           top's GDS holds ``mcs_lane`` and ``mcs_surface`` with elements
LEF        the macro is the level, every netlist port has a pin with a shape,
           every signal pin is a port and the supplies are VDD and VSS, and
           the top has obstructions on M1 to M7 and supply shapes on M9
Liberty    one cell named for the level, the corner's voltage and temperature
           (0.63 V and 100 C, 0.77 V and 0 C, 0.70 V and 25 C), a pin for every
           port and no other pins but VDD and VSS
netlist    the level's module and its ports
SPEF       the design name, and whether fast and slow differ
SDC        a clock is created
=========  ==================================================================

``make handoff-selftest`` shows that each step fails on a bad input, such as
a missing database, a LEF without a pin, a moved pin or a fast model passed
as slow. Run it after ``make handoff``, because it reads the written views.
On run top_route_2 every case failed as it should, and the target passed.

The top's abstract
~~~~~~~~~~~~~~~~~~

The top's LEF is written with ``write_abstract_lef -bloat_occupied_layers``, as
the partitions' are. On run top_route_2 it holds the 264 signal pins, 132 on
M4 on the west and east edges and 132 on M5 on the south edge. Every layer
from M1 to M9 and the threshold implant layers carry one obstruction over the
die, so you can't route over the block on any layer. VDD and VSS carry shapes
on M1 and M2 (the rails, about 690 each), M8 (42 and 44 straps) and M9 (17
straps each). Connect your mesh to the M9 straps only. The M9 pin shapes lie
inside the M9 obstruction, which OpenROAD's router accepts at the partitions'
pins. Check that your router does the same before you rely on the abstract.

The top's timing model
~~~~~~~~~~~~~~~~~~~~~~

The top's Liberty is written from the functional constraints, one corner in
each OpenROAD run, with the partitions' views of that corner, the extracted parasitics
and the clocks propagated. Three things differ from sign-off.

* The clock ports have no driving cell in the model, since
  ``write_timing_model`` would count it into every arc from ``clk`` and
  ``host_clk``. Sign-off drives every input, the clock ports too, with
  ``BUFx4_ASAP7_75t_R``.
* ``scan_en`` and ``scan_in`` are released from their case analysis, as in the
  partition views, so that the model carries the shift arcs too.
* The source latency is zero.

The clock insertion in the model counts only the top's own tree. It treats
each partition's clock pin as a register clock pin and leaves out the
partition's own tree. The earliest insertion at the slow corner, 164.4 ps, is
the arrival at ``u_lane3/clk`` without the early derate (156.2 / 0.95 ps), and
a lane's own tree adds 173.8 to 215.0 ps behind it. In run clean_checkout_10
the lane's tree starts with two buffer stages at its clock pin, and its view
puts its registers 232.2 to 283.1 ps behind the pin at the slow corner,
259.3 ps on average, and 143.1 ps on average at the fast corner. Take the
register arrivals from `The core clock`_, not from ``min_clock_tree_path``.

===============  ============  =============  ============  =============
Corner           ``clk`` min   ``clk`` max    ``host_clk``  ``host_clk``
                 (ps)          (ps)           min (ps)      max (ps)
===============  ============  =============  ============  =============
slow             164.4         542.2          162.3         273.2
fast             121.7         421.9          109.7         214.1
typical          136.5         463.2          128.1         234.7
===============  ============  =============  ============  =============

The table gives the rising edge's ``min_clock_tree_path`` and
``max_clock_tree_path`` of the models of run top_route_2.
``write_timing_model`` writes VDD and VSS as input pins of no capacitance,
not as ``pg_pin`` groups, in the partitions' views as well as the top's.

Parasitics of the fast corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ASAP7 extraction rules hold a single model, so ``extract_parasitics``
gives the same parasitics for every corner. On run top_route_2 each fast SPEF
equals the slow one apart from its date, and so do sign-off's own. If the kit
gains a fast model, ``HANDOFF_RC_MODEL`` selects it.

Constraints
~~~~~~~~~~~

The SDC files are the project's own. They source the sign-off's SDC library,
``/opt/signoff/sdc.tcl``, which places the port budgets at the port register
nearest the mean clock arrival. You need that file, and a tool run with the
clock tree built (``::clock_tree_built`` set to 1), to read them as they are.
Otherwise take the budgets from `Timing budgets at the ports`_ into your own
constraints.

Pin order
---------

``make handoff-pins`` reads the top's final database and writes the pins of
the west, east and south edges in order to ``build/handoff/pin_order.csv`` and
``build/handoff/pin_order.rst``. The west and east edges are listed from south
to north and the south edge from west to east. A position is the center of
the pin's shape in um from the die origin. The step fails, and writes
nothing, if a pin of the interface specification is missing, has no shape or
more than one, lies on another edge, or if the block has a pin that no edge
lists.

On run top_route_2 the pins lie as below. The full tables follow.

=====  ===========================================  =====  =====  ==========================
Edge   Pins                                         Count  Layer  Span along the edge (um)
=====  ===========================================  =====  =====  ==========================
west   ``var_valid``, ``var_data``, ``var_ready``   66     M4     y = 115.212 to 121.452
east   ``res_valid``, ``res_data``, ``res_ready``   66     M4     y = 65.292 to 71.532
south  ``host_*``, ``host_clk``, ``host_rst_n``,    86     M5     x = 23.820 to 31.980
       ``rst_n``
south  ``scan_en``, ``scan_in``, ``scan_out``       45     M5     x = 159.084 to 248.940
south  ``clk``                                      1      M5     x = 204.012
=====  ===========================================  =====  =====  ==========================

Within a cluster the pins stand 0.096 um apart, on every second M4 or M5
track. The scan pins form four clusters, at x = 159.1 to 160.8, 176.5 to
177.2, 203.9 to 204.1 (around ``clk``) and 247.5 to 248.9 um, with one gap of
0.192 um inside the second.
The bits of a bus are not in bit order along the edge, because the pin placer
put each pin where its wire is shortest. The pin placement can change from
one run to the next, so take the positions from the views of the run you
integrate.

West edge, generator interface
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 66 pins of the west edge, from south to north:

================  =========  =====  ======  =======
Pin               Direction  Layer  x (um)  y (um)
================  =========  =====  ======  =======
``var_data[23]``  input      M4     0.042   115.212
``var_data[1]``   input      M4     0.042   115.308
``var_data[16]``  input      M4     0.042   115.404
``var_data[12]``  input      M4     0.042   115.500
``var_data[10]``  input      M4     0.042   115.596
``var_data[11]``  input      M4     0.042   115.692
``var_data[13]``  input      M4     0.042   115.788
``var_data[14]``  input      M4     0.042   115.884
``var_data[15]``  input      M4     0.042   115.980
``var_data[17]``  input      M4     0.042   116.076
``var_data[18]``  input      M4     0.042   116.172
``var_data[19]``  input      M4     0.042   116.268
``var_data[20]``  input      M4     0.042   116.364
``var_data[21]``  input      M4     0.042   116.460
``var_data[22]``  input      M4     0.042   116.556
``var_data[24]``  input      M4     0.042   116.652
``var_data[25]``  input      M4     0.042   116.748
``var_data[26]``  input      M4     0.042   116.844
``var_data[27]``  input      M4     0.042   116.940
``var_data[28]``  input      M4     0.042   117.036
``var_data[29]``  input      M4     0.042   117.132
``var_data[2]``   input      M4     0.042   117.228
``var_data[30]``  input      M4     0.042   117.324
``var_data[31]``  input      M4     0.042   117.420
``var_data[32]``  input      M4     0.042   117.516
``var_data[33]``  input      M4     0.042   117.612
``var_data[34]``  input      M4     0.042   117.708
``var_data[35]``  input      M4     0.042   117.804
``var_data[36]``  input      M4     0.042   117.900
``var_data[37]``  input      M4     0.042   117.996
``var_data[38]``  input      M4     0.042   118.092
``var_data[39]``  input      M4     0.042   118.188
``var_data[3]``   input      M4     0.042   118.284
``var_data[40]``  input      M4     0.042   118.380
``var_data[41]``  input      M4     0.042   118.476
``var_data[42]``  input      M4     0.042   118.572
``var_data[43]``  input      M4     0.042   118.668
``var_data[44]``  input      M4     0.042   118.764
``var_data[45]``  input      M4     0.042   118.860
``var_data[46]``  input      M4     0.042   118.956
``var_data[47]``  input      M4     0.042   119.052
``var_data[48]``  input      M4     0.042   119.148
``var_data[49]``  input      M4     0.042   119.244
``var_data[4]``   input      M4     0.042   119.340
``var_data[50]``  input      M4     0.042   119.436
``var_data[51]``  input      M4     0.042   119.532
``var_data[52]``  input      M4     0.042   119.628
``var_data[53]``  input      M4     0.042   119.724
``var_data[54]``  input      M4     0.042   119.820
``var_data[55]``  input      M4     0.042   119.916
``var_data[56]``  input      M4     0.042   120.012
``var_data[57]``  input      M4     0.042   120.108
``var_data[58]``  input      M4     0.042   120.204
``var_data[59]``  input      M4     0.042   120.300
``var_data[5]``   input      M4     0.042   120.396
``var_data[60]``  input      M4     0.042   120.492
``var_data[61]``  input      M4     0.042   120.588
``var_data[62]``  input      M4     0.042   120.684
``var_data[63]``  input      M4     0.042   120.780
``var_data[6]``   input      M4     0.042   120.876
``var_data[7]``   input      M4     0.042   120.972
``var_data[8]``   input      M4     0.042   121.068
``var_data[9]``   input      M4     0.042   121.164
``var_ready``     output     M4     0.042   121.260
``var_valid``     input      M4     0.042   121.356
``var_data[0]``   input      M4     0.042   121.452
================  =========  =====  ======  =======

East edge, payoff interface
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 66 pins of the east edge, from south to north:

================  =========  =====  =======  ======
Pin               Direction  Layer  x (um)   y (um)
================  =========  =====  =======  ======
``res_data[0]``   output     M4     407.982  65.292
``res_valid``     output     M4     407.982  65.388
``res_ready``     input      M4     407.982  65.484
``res_data[9]``   output     M4     407.982  65.580
``res_data[8]``   output     M4     407.982  65.676
``res_data[7]``   output     M4     407.982  65.772
``res_data[6]``   output     M4     407.982  65.868
``res_data[63]``  output     M4     407.982  65.964
``res_data[62]``  output     M4     407.982  66.060
``res_data[61]``  output     M4     407.982  66.156
``res_data[60]``  output     M4     407.982  66.252
``res_data[5]``   output     M4     407.982  66.348
``res_data[59]``  output     M4     407.982  66.444
``res_data[58]``  output     M4     407.982  66.540
``res_data[57]``  output     M4     407.982  66.636
``res_data[56]``  output     M4     407.982  66.732
``res_data[55]``  output     M4     407.982  66.828
``res_data[54]``  output     M4     407.982  66.924
``res_data[53]``  output     M4     407.982  67.020
``res_data[52]``  output     M4     407.982  67.116
``res_data[51]``  output     M4     407.982  67.212
``res_data[50]``  output     M4     407.982  67.308
``res_data[4]``   output     M4     407.982  67.404
``res_data[49]``  output     M4     407.982  67.500
``res_data[48]``  output     M4     407.982  67.596
``res_data[47]``  output     M4     407.982  67.692
``res_data[46]``  output     M4     407.982  67.788
``res_data[45]``  output     M4     407.982  67.884
``res_data[44]``  output     M4     407.982  67.980
``res_data[43]``  output     M4     407.982  68.076
``res_data[42]``  output     M4     407.982  68.172
``res_data[41]``  output     M4     407.982  68.268
``res_data[40]``  output     M4     407.982  68.364
``res_data[3]``   output     M4     407.982  68.460
``res_data[39]``  output     M4     407.982  68.556
``res_data[38]``  output     M4     407.982  68.652
``res_data[37]``  output     M4     407.982  68.748
``res_data[36]``  output     M4     407.982  68.844
``res_data[35]``  output     M4     407.982  68.940
``res_data[34]``  output     M4     407.982  69.036
``res_data[33]``  output     M4     407.982  69.132
``res_data[32]``  output     M4     407.982  69.228
``res_data[31]``  output     M4     407.982  69.324
``res_data[30]``  output     M4     407.982  69.420
``res_data[2]``   output     M4     407.982  69.516
``res_data[29]``  output     M4     407.982  69.612
``res_data[28]``  output     M4     407.982  69.708
``res_data[27]``  output     M4     407.982  69.804
``res_data[26]``  output     M4     407.982  69.900
``res_data[25]``  output     M4     407.982  69.996
``res_data[24]``  output     M4     407.982  70.092
``res_data[23]``  output     M4     407.982  70.188
``res_data[22]``  output     M4     407.982  70.284
``res_data[21]``  output     M4     407.982  70.380
``res_data[20]``  output     M4     407.982  70.476
``res_data[1]``   output     M4     407.982  70.572
``res_data[19]``  output     M4     407.982  70.668
``res_data[18]``  output     M4     407.982  70.764
``res_data[17]``  output     M4     407.982  70.860
``res_data[16]``  output     M4     407.982  70.956
``res_data[15]``  output     M4     407.982  71.052
``res_data[14]``  output     M4     407.982  71.148
``res_data[13]``  output     M4     407.982  71.244
``res_data[12]``  output     M4     407.982  71.340
``res_data[11]``  output     M4     407.982  71.436
``res_data[10]``  output     M4     407.982  71.532
================  =========  =====  =======  ======

South edge, register port, clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 132 pins of the south edge, from west to east:

==================  =========  =====  =======  ======
Pin                 Direction  Layer  x (um)   y (um)
==================  =========  =====  =======  ======
``host_ack``        output     M5     23.820   0.042
``rst_n``           input      M5     23.916   0.042
``host_we``         input      M5     24.012   0.042
``host_wdata[9]``   input      M5     24.108   0.042
``host_wdata[8]``   input      M5     24.204   0.042
``host_wdata[7]``   input      M5     24.300   0.042
``host_wdata[6]``   input      M5     24.396   0.042
``host_wdata[5]``   input      M5     24.492   0.042
``host_wdata[4]``   input      M5     24.588   0.042
``host_wdata[3]``   input      M5     24.684   0.042
``host_wdata[31]``  input      M5     24.780   0.042
``host_wdata[30]``  input      M5     24.876   0.042
``host_wdata[2]``   input      M5     24.972   0.042
``host_wdata[29]``  input      M5     25.068   0.042
``host_wdata[28]``  input      M5     25.164   0.042
``host_wdata[27]``  input      M5     25.260   0.042
``host_wdata[26]``  input      M5     25.356   0.042
``host_wdata[25]``  input      M5     25.452   0.042
``host_wdata[24]``  input      M5     25.548   0.042
``host_wdata[23]``  input      M5     25.644   0.042
``host_wdata[22]``  input      M5     25.740   0.042
``host_wdata[21]``  input      M5     25.836   0.042
``host_wdata[20]``  input      M5     25.932   0.042
``host_wdata[1]``   input      M5     26.028   0.042
``host_wdata[19]``  input      M5     26.124   0.042
``host_wdata[18]``  input      M5     26.220   0.042
``host_wdata[17]``  input      M5     26.316   0.042
``host_wdata[16]``  input      M5     26.412   0.042
``host_wdata[15]``  input      M5     26.508   0.042
``host_wdata[14]``  input      M5     26.604   0.042
``host_wdata[13]``  input      M5     26.700   0.042
``host_wdata[12]``  input      M5     26.796   0.042
``host_wdata[11]``  input      M5     26.892   0.042
``host_wdata[10]``  input      M5     26.988   0.042
``host_wdata[0]``   input      M5     27.084   0.042
``host_rst_n``      input      M5     27.180   0.042
``host_req``        input      M5     27.276   0.042
``host_rdata[9]``   output     M5     27.372   0.042
``host_rdata[8]``   output     M5     27.468   0.042
``host_rdata[7]``   output     M5     27.564   0.042
``host_rdata[6]``   output     M5     27.660   0.042
``host_rdata[5]``   output     M5     27.756   0.042
``host_rdata[4]``   output     M5     27.852   0.042
``host_rdata[3]``   output     M5     27.948   0.042
``host_rdata[31]``  output     M5     28.044   0.042
``host_rdata[30]``  output     M5     28.140   0.042
``host_rdata[2]``   output     M5     28.236   0.042
``host_rdata[29]``  output     M5     28.332   0.042
``host_rdata[28]``  output     M5     28.428   0.042
``host_rdata[27]``  output     M5     28.524   0.042
``host_rdata[26]``  output     M5     28.620   0.042
``host_rdata[25]``  output     M5     28.716   0.042
``host_rdata[24]``  output     M5     28.812   0.042
``host_rdata[23]``  output     M5     28.908   0.042
``host_rdata[22]``  output     M5     29.004   0.042
``host_rdata[21]``  output     M5     29.100   0.042
``host_rdata[20]``  output     M5     29.196   0.042
``host_rdata[1]``   output     M5     29.292   0.042
``host_rdata[19]``  output     M5     29.388   0.042
``host_rdata[18]``  output     M5     29.484   0.042
``host_rdata[17]``  output     M5     29.580   0.042
``host_rdata[16]``  output     M5     29.676   0.042
``host_rdata[15]``  output     M5     29.772   0.042
``host_rdata[14]``  output     M5     29.868   0.042
``host_rdata[13]``  output     M5     29.964   0.042
``host_rdata[12]``  output     M5     30.060   0.042
``host_rdata[11]``  output     M5     30.156   0.042
``host_rdata[10]``  output     M5     30.252   0.042
``host_rdata[0]``   output     M5     30.348   0.042
``host_clk``        input      M5     30.444   0.042
``host_addr[9]``    input      M5     30.540   0.042
``host_addr[8]``    input      M5     30.636   0.042
``host_addr[7]``    input      M5     30.732   0.042
``host_addr[6]``    input      M5     30.828   0.042
``host_addr[5]``    input      M5     30.924   0.042
``host_addr[4]``    input      M5     31.020   0.042
``host_addr[3]``    input      M5     31.116   0.042
``host_addr[2]``    input      M5     31.212   0.042
``host_addr[1]``    input      M5     31.308   0.042
``host_addr[15]``   input      M5     31.404   0.042
``host_addr[14]``   input      M5     31.500   0.042
``host_addr[13]``   input      M5     31.596   0.042
``host_addr[12]``   input      M5     31.692   0.042
``host_addr[11]``   input      M5     31.788   0.042
``host_addr[10]``   input      M5     31.884   0.042
``host_addr[0]``    input      M5     31.980   0.042
``scan_out[2]``     output     M5     159.084  0.042
``scan_in[8]``      input      M5     159.180  0.042
``scan_out[8]``     output     M5     159.276  0.042
``scan_in[9]``      input      M5     159.372  0.042
``scan_in[2]``      input      M5     159.468  0.042
``scan_out[11]``    output     M5     159.564  0.042
``scan_out[3]``     output     M5     159.660  0.042
``scan_out[10]``    output     M5     159.756  0.042
``scan_in[11]``     input      M5     159.852  0.042
``scan_in[10]``     input      M5     159.948  0.042
``scan_in[1]``      input      M5     160.044  0.042
``scan_out[1]``     output     M5     160.140  0.042
``scan_out[9]``     output     M5     160.236  0.042
``scan_in[3]``      input      M5     160.332  0.042
``scan_out[0]``     output     M5     160.428  0.042
``scan_in[0]``      input      M5     160.524  0.042
``scan_en``         input      M5     160.620  0.042
``scan_in[20]``     input      M5     160.716  0.042
``scan_in[21]``     input      M5     160.812  0.042
``scan_in[17]``     input      M5     176.460  0.042
``scan_in[16]``     input      M5     176.556  0.042
``scan_out[17]``    output     M5     176.748  0.042
``scan_out[18]``    output     M5     176.844  0.042
``scan_out[16]``    output     M5     176.940  0.042
``scan_out[19]``    output     M5     177.036  0.042
``scan_in[18]``     input      M5     177.132  0.042
``scan_in[19]``     input      M5     177.228  0.042
``scan_out[20]``    output     M5     203.916  0.042
``clk``             input      M5     204.012  0.048
``scan_out[21]``    output     M5     204.108  0.042
``scan_in[12]``     input      M5     247.500  0.042
``scan_out[7]``     output     M5     247.596  0.042
``scan_out[6]``     output     M5     247.692  0.042
``scan_out[5]``     output     M5     247.788  0.042
``scan_out[4]``     output     M5     247.884  0.042
``scan_out[15]``    output     M5     247.980  0.042
``scan_out[14]``    output     M5     248.076  0.042
``scan_out[13]``    output     M5     248.172  0.042
``scan_out[12]``    output     M5     248.268  0.042
``scan_in[7]``      input      M5     248.364  0.042
``scan_in[6]``      input      M5     248.460  0.042
``scan_in[5]``      input      M5     248.556  0.042
``scan_in[4]``      input      M5     248.652  0.042
``scan_in[15]``     input      M5     248.748  0.042
``scan_in[14]``     input      M5     248.844  0.042
``scan_in[13]``     input      M5     248.940  0.042
==================  =========  =====  =======  ======
