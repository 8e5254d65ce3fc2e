Lobelia-MCS interface
=====================

Lobelia-MCS advances 512 Monte Carlo paths of a local-volatility model by Euler
steps in log-spot. Four lanes (``u_lane0`` to ``u_lane3``, module ``mcs_lane``)
each hold 128 paths. A shared surface partition (``u_surface``, module
``mcs_surface``) finds each path's strike interval and returns the four grid
nodes around it. The top (``lobelia_mcs``) holds the step table, distributes
variates, collects results and serves the register port.

This document states everything that you can see at the ports and registers.
The reference model (``model/mcs_model.py``) implements it bit for bit.

Clocks and resets
-----------------

============  ==========  ====================================================
Port          Period      Use
============  ==========  ====================================================
``clk``       1066.67 ps  Core. Everything except the register port front end.
``host_clk``  5.0 ns      Register port handshake.
============  ==========  ====================================================

The two clocks are asynchronous to each other. Every rule in this document,
the minimum reset lengths included, holds at these periods. In the ``func``
mode the block is not specified at other periods. In the ``shift`` mode both
run at 10 ns and ``scan_en`` is 1.

At power-up, ``host_clk`` must rise at least twice, with ``host_req`` low,
before ``rst_n`` first rises, and the first access must follow a host reset.
After that, ``host_clk`` may stop at any time outside a host reset. An access
in progress completes when it runs again.

``rst_n`` resets the core domain and ``host_rst_n`` the host domain. Both are
active low and may change at any time. Each passes through a two-stage
synchronizer clocked by its own clock, in both directions, so a reset takes
effect at a clock edge. The synchronized core reset is then registered twice
more on its way into the partitions.

===================================  =============================================================================================
Rule                                 Value
===================================  =============================================================================================
``var_ready`` and ``res_valid`` low  from the 2nd ``clk`` edge after ``rst_n`` falls, rising no earlier than the 5th edge after ``rst_n`` rises
``host_ack`` low                     from the 2nd ``host_clk`` edge after ``host_rst_n`` falls
minimum ``rst_n`` low time           24 ``clk`` cycles, with ``clk`` running
minimum ``host_rst_n`` low time      4 ``host_clk`` cycles, with ``host_clk`` running
===================================  =============================================================================================

Note that ``var_ready``, ``res_valid`` and ``host_ack`` change only on their
clock's rising edge, also when a reset is asserted. A transfer that completes
on an edge before the reset takes effect is an ordinary transfer: a result is
delivered, and a variate is accepted and then discarded by the reset.

The 24 cycles of ``rst_n`` cover the core pipeline, the partitions' reset
registers and the return half of the register port handshake (at most three
``host_clk`` cycles plus four ``clk`` cycles, 19.3 ns). See `Resets during a
register access`_.

What a reset clears
~~~~~~~~~~~~~~~~~~~

============================================  =========  ==============
State                                         ``rst_n``  ``host_rst_n``
============================================  =========  ==============
run state, path counters, credits, all FIFOs  cleared    kept
results and variates in flight                discarded  kept
``STATUS``, performance counters              cleared    kept
core side of the register port                cleared    kept
host side of the register port, ``host_ack``  kept       cleared
``LAST_STEP``, ``START_SPOT``, knots, grid    kept       kept
step table, word staging register             kept       kept
============================================  =========  ==============

Configuration storage has no reset. Its value after power-up is undefined, so
you must write it before the first run. The variate stream restarts at variate
number 0 after every core reset.

Top-level ports
---------------

==============  ===  =====  ========  =====  ====================================
Port            Dir  Width  Clock     Edge   Budget (each way, from mean arrival)
==============  ===  =====  ========  =====  ====================================
``var_valid``   in   1      clk       west   694 ps
``var_data``    in   64     clk       west   694 ps
``var_ready``   out  1      clk       west   694 ps
``res_valid``   out  1      clk       east   480 ps
``res_data``    out  64     clk       east   480 ps
``res_ready``   in   1      clk       east   480 ps
``host_req``    in   1      host_clk  south  2.5 ns
``host_we``     in   1      host_clk  south  2.5 ns
``host_addr``   in   16     host_clk  south  2.5 ns
``host_wdata``  in   32     host_clk  south  2.5 ns
``host_ack``    out  1      host_clk  south  2.5 ns
``host_rdata``  out  32     host_clk  south  2.5 ns
``clk``         in   1                south
``rst_n``       in   1                south
``host_clk``    in   1                south
``host_rst_n``  in   1                south
``scan_en``     in   1                south  shift mode only
``scan_in``     in   22               south  shift mode only
``scan_out``    out  22               south  shift mode only
==============  ===  =====  ========  =====  ====================================

Every output comes straight from a register. Every input is registered first.

Variate input
~~~~~~~~~~~~~

A word transfers on a rising ``clk`` edge where ``var_valid`` and ``var_ready``
are both 1. Word *w* after a core reset holds variate 2\ *w* in
``var_data[31:0]`` and variate 2\ *w*\ +1 in ``var_data[63:32]``. Variate *m*
goes to lane *m* mod 4, so each lane receives every fourth variate. A variate
is a signed 32-bit number *z* with 28 fraction bits (value *z* / 2\ :sup:`28`).

``var_ready`` is 1 when the top can take a whole word. The top never takes
half a word. Variates that a run does not use stay queued for the next run.

Result output
~~~~~~~~~~~~~

A result transfers on a rising ``clk`` edge where ``res_valid`` and
``res_ready`` are both 1. ``res_data`` and ``res_valid`` hold while
``res_ready`` is 0.

===================  ====================================================
Bits                 Field
===================  ====================================================
``res_data[31:0]``   final log-spot *s* (signed, 24 fraction bits)
``res_data[63:32]``  final running average *a* (signed, 24 fraction bits)
===================  ====================================================

Each lane sends the results of its paths in path order 0 to 127. The order in
which the four lanes' results interleave is free; it depends on timing.

Register port
~~~~~~~~~~~~~

The register port is a four-phase handshake on ``host_clk``:

1. The controller sets ``host_addr``, ``host_we`` and ``host_wdata`` and raises
   ``host_req``. They hold until ``host_ack`` rises.
2. The block performs the access once and raises ``host_ack``. For a read,
   ``host_rdata`` is valid from the edge where ``host_ack`` rises until the
   edge where it falls.
3. The controller lowers ``host_req``.
4. The block lowers ``host_ack`` at the second ``host_clk`` edge after
   ``host_req`` falls. The controller starts the next access only after it
   has seen ``host_ack`` low.

``host_ack`` stays high until ``host_req`` falls, whatever the core does, and
an acknowledged access is never performed again, unless a host reset comes
between. While the core is in reset the request waits; the core serves it
after the reset ends and then acknowledges it. At the periods in `Clocks and
resets`_, ``host_ack`` rises at most eight ``host_clk`` cycles after
``host_req`` rises, or after ``rst_n`` rises where the request waited through
a core reset. Where the request came during a host reset, it rises at most
ten ``host_clk`` cycles after ``host_rst_n`` rises.

``host_addr`` is a word address. Reads of addresses that hold nothing return 0,
and writes to them have no effect.

Register map
------------

============  ==================  ====  ==================================================================
Address       Name                Type  Contents
============  ==================  ====  ==================================================================
0x0000        ``ID``              RO    0x4C4D4353
0x0001        ``CONTROL``         WO    bit 0 ``START``: 1 starts a run; reads 0
0x0002        ``STATUS``          RO    bit 0 ``BUSY``, bit 1 ``DROPPED``
0x0003        ``LAST_STEP``       RW    [7:0] index of the last step; a run has ``LAST_STEP`` + 1 steps
0x0004        ``START_SPOT``      RW    [31:0] start log-spot *s0*, signed, 24 fraction bits
0x0005        ``PARAMETERS``      RO    [3:0] ``ISSUE_INTERVAL``
0x0008        ``PERF_STEPS``      RO    path steps completed since the last start
0x0009        ``PERF_CYCLES``     RO    ``clk`` edges after the one that performs ``START``, up to and
                                        including the one at which ``BUSY`` falls
0x000A        ``PERF_CONFLICTS``  RO    arbiter conflict cycles since the last start
0x0100 + *k*  ``KNOT[k]``         RW    [15:0] knot *K[k]*, [31:16] reciprocal width *R[k]*, *k* = 0 to 31
0x1000 + *n*  ``GRID``            RW    node word, see below
0x2000 + *n*  ``STEP_ROW``        RW    step row word, see below
============  ==================  ====  ==================================================================

Unused bits read 0. The performance counters are 32 bits wide, wrap, and are
cleared by ``START``. An arbiter conflict cycle is a ``clk`` cycle in which at
least one request queue head that has finished its interval search is not
granted.

``GRID``: node (*k*, *t*), *k* = 0 to 31 (strike) and *t* = 0 to 63 (time),
word *w* = 0 or 1, lies at 0x1000 + 128 *k* + 2 *t* + *w*. Word 0 is bits
[31:0] of the node and word 1 bits [63:32].

``STEP_ROW``: row *r* = 0 to 255, word *w* = 0 to 3, lies at
0x2000 + 4 *r* + *w*. Word *w* is bits [32 *w* + 31 : 32 *w*] of the row.

Word staging
~~~~~~~~~~~~

The memories have no write mask, so a node or a row is written whole. One
96-bit staging register holds the lower words:

* A write to ``GRID`` word 0 stores ``host_wdata`` in staging bits [31:0].
* A write to ``STEP_ROW`` word 0, 1 or 2 stores it in staging bits
  [32 *w* + 31 : 32 *w*].
* A write to ``GRID`` word 1 writes {``host_wdata``, staging[31:0]} to the node.
* A write to ``STEP_ROW`` word 3 writes {``host_wdata``, staging[95:0]} to the row.

Write the lower words of an entry first and its last word after them. The
staging register is shared, so the last word always takes whatever the
staging register holds, whichever entry the lower words were written for. A
read returns the stored word and leaves the staging register as it is.

Accesses while a run is busy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While ``BUSY`` is 1:

* Writes to ``LAST_STEP``, ``START_SPOT``, ``KNOT``, ``GRID`` and ``STEP_ROW``
  are acknowledged and dropped. They change neither the entry nor the staging
  register, and they set ``STATUS.DROPPED``.
* Reads of ``KNOT``, ``GRID`` and ``STEP_ROW`` return 0. Reads of every other
  register work as usual.
* A write of ``START`` = 1 is ignored and does not set ``DROPPED``.

Writes to the read-only registers have no effect at any time and never set
``DROPPED``.

``START`` clears ``DROPPED`` and the performance counters, sets ``BUSY``, and
starts all four lanes. ``BUSY`` falls when every lane has written back its last
path step and all 512 results have left ``res_data``. It falls at the ``clk``
edge after the last result leaves.

Formats
-------

All numbers are two's complement unless marked unsigned. *Q m.f* is a number
with *f* fraction bits.

Node word (64 bits)
~~~~~~~~~~~~~~~~~~~

=======  =======  ======  =========================================
Bits     Name     Format  Meaning
=======  =======  ======  =========================================
[15:0]   ``f``    Q4.12   local volatility sigma
[31:16]  ``fx``   Q4.12   d sigma / d x (per unit of log-moneyness)
[47:32]  ``ft``   Q4.12   d sigma / d tau (per time-grid interval)
[63:48]  ``fxt``  Q4.12   second mixed derivative
=======  =======  ======  =========================================

Step row (128 bits)
~~~~~~~~~~~~~~~~~~~

=========  ============  ========================  ===================================
Bits       Name          Format                    Meaning
=========  ============  ========================  ===================================
[5:0]      ``tidx``      unsigned                  time index *j* of the grid column
[15:6]     spare         10 bits                   stored and read back, no effect
[31:16]    ``wt0``       Q2.14                     value weight of column *j*
[47:32]    ``wd0``       Q2.14                     derivative weight of column *j*
[63:48]    ``wd1``       Q2.14                     derivative weight of column *j* + 1
[79:64]    ``drift_dt``  signed, 20 fraction bits  drift times dt
[95:80]    ``rootdt``    unsigned Q0.16            square root of dt
[111:96]   ``logfwd``    Q4.12                     log-forward *F*
[127:112]  ``avgw``      unsigned Q0.16            averaging weight
=========  ============  ========================  ===================================

The value weight of column *j* + 1 is 16384 − ``wt0`` (one minus ``wt0``), which
is exact for cubic Hermite weights.

Knots
~~~~~

``K[k]`` is Q4.12 log-moneyness. ``R[k]`` is unsigned Q6.10, the reciprocal of
the interval width ``K[k+1] − K[k]``. Knots are meant to rise with *k*, but any
values give a defined result. Because ``R[k]`` is rounded, *u* can end at 32767
rather than 32768 at the top of an interval, and an interval narrower than
1/64 cannot reach *u* = 1 (``R`` saturates at 65535). Both are expected.

Path step
---------

Every lane runs the same steps, one path at a time. Below, ``>>`` is an
arithmetic shift right (rounding toward minus infinity), every product is
exact, ``sat16`` and ``sat32`` clamp to the signed range of 16 and 32 bits, and
``clamp(v, lo, hi)`` limits *v* to [lo, hi].

Path state
~~~~~~~~~~

Each path has a log-spot *s* and a running average *a*, both Q8.24. In the
first step of a run (step 0) a path starts from *s* = ``START_SPOT`` and
*a* = 0. Every later step starts from the state that the step before wrote.

Request (lane)
~~~~~~~~~~~~~~

For step *n* the lane uses row *n* of the step table::

    x = sat16((s >> 12) - logfwd)
    j = min(tidx, 62)

Interval search (surface)
~~~~~~~~~~~~~~~~~~~~~~~~~

::

    c = number of k in 0..31 with K[k] <= x       (signed compare)
    i = clamp(c - 1, 0, 30)
    u = clamp((x - K[i]) * R[i] >> 7, 0, 32768)   (unsigned Q1.15)
    width = clamp(K[i+1] - K[i], 0, 65535)        (unsigned Q4.12)

The four nodes are N00 = (i, j), N10 = (i+1, j), N01 = (i, j+1) and
N11 = (i+1, j+1).

Blend (lane)
~~~~~~~~~~~~

Time first, for each strike *a* in {0, 1}, with ``w1 = 16384 - wt0``::

    g[a]  = sat16((wt0*Na0.f  + w1*Na1.f  + wd0*Na0.ft  + wd1*Na1.ft ) >> 14)
    gx[a] = sat16((wt0*Na0.fx + w1*Na1.fx + wd0*Na0.fxt + wd1*Na1.fxt) >> 14)

Then strike::

    u2  = (u * u) >> 15
    u3  = (u2 * u) >> 15
    h00 = 2*u3 - 3*u2 + 32768
    h01 = 32768 - h00
    h10 = u3 - 2*u2 + u
    h11 = u3 - u2
    e10 = (h10 * width) >> 12
    e11 = (h11 * width) >> 12
    sigma = sat16((h00*g[0] + h01*g[1] + e10*gx[0] + e11*gx[1]) >> 15)

Euler update (lane)
~~~~~~~~~~~~~~~~~~~

With the path's variate *z*::

    dt   = (rootdt * rootdt) >> 16
    sig2 = (sigma * sigma) >> 12
    corr = (sig2 * dt) >> 5                 (sigma squared times dt over two)
    sr   = (sigma * rootdt) >> 12
    diff = (sr * z) >> 20
    s'   = sat32(s + drift_dt * 16 - corr + diff)
    a'   = sat32(a + ((avgw * s') >> 16))

The lane writes (*s'*, *a'*) back. After step ``LAST_STEP`` it sends
{*a'*, *s'*} as the path's result.

Order and variates
~~~~~~~~~~~~~~~~~~

Lane *L* performs its path steps in the order step 0 paths 0 to 127, step 1
paths 0 to 127, and so on, over every run since the last core reset. Its
*q*-th path step since that reset (counting from 0) uses variate
4 *q* + *L*.

Requests that meet
------------------

==============================================  ===========================================
Case                                            Outcome
==============================================  ===========================================
two lanes need one bank at one address          one read serves both (merge)
two lanes need one bank at different addresses  conflict: one is granted, the other waits
same (*i*, *j*) in several lanes                merged, one read of each of the four banks
several conflict-free sets possible             the largest set with the priority head wins
a lane's requests                               served and returned in the order issued
host access to grid or knots while ``BUSY``     dropped (write) or 0 (read), see above
``START`` while ``BUSY``                        ignored
``rst_n`` during a register access              see below
==============================================  ===========================================

Node (*k*, *t*) lies in bank (*k* mod 4) + 4 (*t* mod 2) at address
32 (*k* div 4) + (*t* div 2), so the four nodes of one request always lie in
four different banks.

The arbiter looks at the four heads that have finished their interval search.
A priority pointer moves to the next lane every cycle. The first valid head at
or after the pointer always wins. The arbiter then grants the largest set of
heads that agrees with it and with each other, and among sets of that size
the one that comes first in pointer order. A waiting head therefore wins
within four cycles.

Without contention a lane's request reaches the lane's return register 7
cycles after the lane's request register; the limit is 8.

Resets during a register access
-------------------------------

The host side holds the request in a host-domain register until the core's
completion has crossed back. It then raises ``host_ack`` and withdraws the
request from the core before the core can see it again, so:

===================================================  ==============================================================================
Reset                                                Outcome
===================================================  ==============================================================================
``rst_n`` alone before the core performs the access  the access waits; the core performs it after the reset
``rst_n`` alone after the core performs it           performed once, acknowledged once; ``host_ack`` holds until ``host_req`` falls
``host_rst_n`` alone during an access                ``host_ack`` falls, and the access may or may not have been performed. If it
                                                     is performed, that happens before any later access.
``host_req`` still high when ``host_rst_n`` rises    served as a new access, also if it was performed before the reset
both together                                        ``host_ack`` falls, and the access may or may not have been performed. Start
                                                     it again after both resets.
access in the first cycle after a reset ends         served normally
===================================================  ==============================================================================

Partition ports
---------------

Every partition port is registered on both sides. Credits return with a
one-cycle pulse.

``mcs_lane``
~~~~~~~~~~~~

=================  ===  =====  ==============================================
Port               Dir  Width  Meaning
=================  ===  =====  ==============================================
``clk``            in   1      core clock
``rst_n``          in   1      synchronous reset from the top, active low
``scan_en``        in   1      scan enable, also the clock gates' test enable
``scan_in``        in   4      scan chain inputs
``scan_out``       out  4      scan chain outputs
``req_valid``      out  1      gather request
``req_x``          out  16     log-moneyness *x*
``req_j``          out  6      time index *j*
``req_credit``     in   1      the surface freed one request queue entry
``ret_valid``      in   1      gather return
``ret_node``       in   256    {N11, N01, N10, N00}
``ret_u``          in   16     *u*
``ret_width``      in   16     width
``var_valid``      in   1      one variate
``var_data``       in   32     variate *z*
``var_credit``     out  1      the lane freed one variate FIFO entry
``step_req``       out  1      request for a step row
``step_index``     out  8      row number
``step_valid``     in   1      row delivered
``step_row``       in   128    row
``res_valid``      out  1      one result
``res_data``       out  64     {*a*, *s*}
``res_credit``     in   1      the top freed one result entry
``cfg_start``      in   1      start a run (pulse)
``cfg_last_step``  in   8      ``LAST_STEP``, held during a run
``cfg_spot``       in   32     ``START_SPOT``, held during a run
``cfg_busy``       out  1      the lane has path steps of the run
                               outstanding. Falls at the write-back of the
                               last one, with the last result on
                               ``res_valid``, before its credit returns.
``cfg_step_done``  out  1      one path step written back (pulse)
=================  ===  =====  ==============================================

In each run the lane pulses ``step_req`` for one cycle for each row, rows 0 to
``LAST_STEP`` in order, with the row number on ``step_index``, and has one row
request outstanding at a time. The top answers each with one ``step_valid``
pulse and the row on ``step_row``, in order, after any number of cycles.

The lane starts with 4 request credits, 4 variate credits (the top counts
these) and 8 result credits (the top holds eight results for each lane). It
issues a path only with a request credit, a variate in its FIFO, room in its 4-entry return FIFO for every request
outstanding, a result credit when the step is the last one, and the step's row
in its double-buffered row register.

``mcs_surface``
~~~~~~~~~~~~~~~

=========================  ======  =====  =====================================================
Port                       Dir     Width  Meaning
=========================  ======  =====  =====================================================
``clk``, ``rst_n``         in      1      as for the lane
``scan_en``                in      1
``scan_in``, ``scan_out``  in/out  4
``laneL_req_valid``        in      1      L = 0 to 3
``laneL_req_x``            in      16
``laneL_req_j``            in      6
``laneL_req_credit``       out     1      a request left lane L's queue
``laneL_ret_valid``        out     1
``laneL_ret_node``         out     256
``laneL_ret_u``            out     16
``laneL_ret_width``        out     16
``cfg_valid``              in      1      configuration access (pulse)
``cfg_write``              in      1      1 write, 0 read
``cfg_knot``               in      1      1 knot register, 0 grid node
``cfg_addr``               in      11     knot: [4:0] = k; node: 64 k + t
``cfg_wdata``              in      64     knot: [31:0] = {R, K}; node: the word
``cfg_done``               out     1      access finished (pulse), 4 cycles after ``cfg_valid``
``cfg_rdata``              out     64     read data, valid with ``cfg_done``
``cfg_conflict``           out     1      an arbiter conflict cycle (pulse)
=========================  ======  =====  =====================================================

The top issues configuration accesses only while no run is busy.
