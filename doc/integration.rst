Lobelia-MCS integration notes
=============================

Lobelia-MCS is a hard block of about 347 x 190 um in ASAP7. It takes normal
variates from the variate generator on its west edge, sends path results to
the payoff reduction block on its east edge, and is programmed by the
management controller through the register port on its south edge. The
clock and reset pins are on the south edge too. This document tells you how
to connect, clock, reset and program the block. The ports, registers and
formats are defined in the interface specification, and the block's
structure and budgets in the specification.

Neighbours
----------

=========================  ======  ============  ==========================================
Neighbour                  Edge    Clock         Ports
=========================  ======  ============  ==========================================
variate generator          west    ``clk``       ``var_valid``, ``var_data``, ``var_ready``
payoff reduction block     east    ``clk``       ``res_valid``, ``res_data``, ``res_ready``
management controller      south   ``host_clk``  ``host_*``
=========================  ======  ============  ==========================================

The pin positions and layers are in the LEF that is handed over.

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
WCK, and the generator and the payoff block must run on the same ``clk``. The
port budgets count from the block's register clock arrival target, planned at
550 ps after the ``clk`` pin at the slow corner, so the chip's clock tree must
balance the neighbours' registers to that arrival. The Liberty view gives the
insertion delay of each corner.

Resets
------

``rst_n`` resets the core domain and ``host_rst_n`` the host domain. Both are
active low and may be asserted and released at any time and in any order.
The block synchronizes both edges of each.

====================  =====================  ==========================
Reset                 Minimum low time       Condition
====================  =====================  ==========================
``rst_n``             24 ``clk`` cycles      ``clk`` running
``host_rst_n``        4 ``host_clk`` cycles  ``host_clk`` running
====================  =====================  ==========================

At power-up, assert both resets for at least these lengths with both clocks
running, then release them. ``var_ready``, ``res_valid`` and ``host_ack``
change only on their clock's rising edge. They are low from the second edge
after their reset falls, so a transfer on an earlier edge is an ordinary
transfer. A variate accepted on such an edge is discarded by the reset.

A core reset alone ends the run, discards the results and variates in flight
and restarts the variate stream at variate 0. It keeps the configuration,
and a register access that is waiting is served after the reset. A host reset
alone lowers ``host_ack``, and an access in progress may or may not have been
performed. If both resets fall during an access, the access is lost and you
start it again after both resets. The full rules are in the interface
specification (Clocks and resets, and Resets during a register access).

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
step row. The staging register that holds the lower words serves every entry, so
write each entry's words without another entry's words between them. While
``BUSY`` is 1, writes to the configuration are dropped and set ``DROPPED``,
and a second start is ignored. A run of ``LAST_STEP`` + 1 steps uses
512 x (``LAST_STEP`` + 1) variates, and variates that it does not use stay
queued for the next run.

Timing budgets at the ports
---------------------------

Each budget is the delay outside the block, each way, counted from the
register clock arrival target. Minimum delays are 0. The block's timing
assumes that each input is driven by ``BUFx4_ASAP7_75t_R`` and each output
is loaded with 5 fF.

====================================  ============  ==========  ======================
Ports                                 Clock         Budget      Left inside the block
====================================  ============  ==========  ======================
``var_valid``, ``var_data``           ``clk``       694 ps      340.7 ps
``var_ready``                         ``clk``       694 ps      340.7 ps
``res_valid``, ``res_data``           ``clk``       480 ps      554.7 ps
``res_ready``                         ``clk``       480 ps      554.7 ps
``host_*``                            ``host_clk``  2.5 ns      2468 ps
every port in ``shift`` mode          10 ns         3.0 ns      6968 ps
====================================  ============  ==========  ======================

The variate budget is long because the generator's rounding stage and the
route from it take most of the cycle. Every output comes straight from a
register and every input goes straight to one.

Hand-off views
--------------

The Makefile builds the hand-off views from a clean checkout with make
targets. They are:

==================  ===========================================================
View                Contents
==================  ===========================================================
GDS                 the top with the partitions placed in it, and each partition
LEF                 the abstract of the top, with pins, blockages and supply pins
Liberty             a timing model of the top for the slow and the fast corner
netlist             the final Verilog netlist of every level, with scan
SPEF                the extracted parasitics of every level for each corner
SDC                 the constraints of the top for the ``func`` and ``shift`` modes
==================  ===========================================================

The H-tree script and the partition budgets are handed over with these
views. Their derivation is in the specification (Clock tree, and Timing
budgets).
