Lobelia-MCS specification
=========================

Lobelia-MCS advances Monte Carlo paths of a local-volatility model by Euler
steps in log-spot. Four lanes each interleave 128 paths, 512 paths in all. A
common surface partition finds each path's strike interval and returns the
four grid nodes around it, and the lane blends them into sigma and applies the
step. The block is built in ASAP7 for 937.5 MHz (period 1066.67 ps) at the
slow corner (SS, 0.63 V, 100 C). It is about 126,000 cells and 13 SRAMs as
placed.

What you see at the ports and registers, the number formats and the
arithmetic of a path step are given in the interface specification, and are
not repeated here. The limits named below as the specification's are the
ones that sign-off holds the block to.

Levels, names and instances
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 14 32

   * - Level
     - Module
     - Instances
     - Cell estimate
     - Memories
   * - Lane partition
     - ``mcs_lane``
     - ``u_lane0`` to ``u_lane3``
     - 24,000 each
     - one ``fakeram7_128x64`` (path state)
   * - Surface partition
     - ``mcs_surface``
     - ``u_surface``
     - 20,000
     - eight ``fakeram_256x64`` (node banks 0 to 7)
   * - Top
     - ``lobelia_mcs``
     -
     - 10,000 of its own
     - one ``fakeram_256x128`` (step table)

The four lanes and the surface are hardened partitions, and the top places
them as macros. The cell estimates add up to 126,000 (4 x 24,000 + 20,000 +
10,000). Each level has a sign-off configuration named after its module.

The lane's sizing parameter is ``ISSUE_INTERVAL``, the number of cycles
between two path steps of one lane. It is planned at 4 and may be set from 3
to 6 after trial synthesis, to come nearest the lane's 24,000 cells. It is a
default parameter of ``mcs_lane`` and is never overridden at instantiation.
The value chosen and the cell counts of the trial synthesis are recorded in
the run records (``runs/``).

Clocks, modes and resets
------------------------

Clocks and modes
~~~~~~~~~~~~~~~~

==============  ==========  ============  ==========================================
Clock           Period      Shift period  Domain
==============  ==========  ============  ==========================================
``clk``         1066.67 ps  10 ns         every partition and the top's core logic
``host_clk``    5.0 ns      10 ns         front end of the register port (top only)
==============  ==========  ============  ==========================================

The two clocks are asynchronous. Setup uncertainty is 32 ps and hold
uncertainty is 8 ps in every mode. The modes are ``func`` and ``shift``. In
``shift`` you hold ``scan_en`` at 1 and run both clocks at 100 MHz. The
constraints of each level are written per mode, arranged by clock and
interface, in ps and fF.

Every clock gate sits behind one wrapper. The wrapper's test enable is
``scan_en``, and the gate opens while its local reset is asserted so that a
synchronous reset reaches the flops behind a closed gate.

Resets
~~~~~~

``rst_n`` resets the core domain and ``host_rst_n`` the host domain. Each
passes through a two-stage synchronizer on its own clock, and both the
assertion and the release are synchronized. The ports that signal a
transfer are gated by a synchronizer output:

* ``var_ready`` and ``res_valid`` are gated by the core synchronizer's output.
* ``host_ack`` is gated by the host synchronizer's output.

These outputs therefore change only at their clock's rising edge, and are low
from the second edge after their reset falls. They are not forced low
asynchronously, because a reset that falls between two edges would then move
``var_ready`` inside the generator's setup window.

The synchronized core reset is registered twice more before it reaches the
partitions and the top's own logic. The logic behind a port therefore enters
reset no earlier than the port closes. A transfer that completes on an edge
before the reset takes effect is an ordinary transfer. A result sent then is
delivered, and a variate accepted then is discarded by the reset.

Partitions receive this registered reset as their ``rst_n`` and use it as a
synchronous reset, because no ASAP7 scan flop has an asynchronous reset. Only
control state is reset. Datapath registers and the configuration storage
(knots, grid, step table, ``LAST_STEP``, ``START_SPOT``) carry no reset. What
each reset alone clears, and what it does to a register access in progress,
is given in the interface specification (Clocks and resets, and Resets during
a register access).

The minimum reset lengths follow from what each reset must clear:

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Reset
     - Minimum
     - Derivation
   * - ``rst_n``
     - 24 ``clk`` cycles
     - After the core has acknowledged a register access, the host side takes
       up to three ``host_clk`` cycles to see the acknowledge and clear its
       request flag, and the cleared flag takes up to four ``clk`` cycles to
       reach the core. That is 3 x 5.0 + 4 x 1.06667 = 19.3 ns, or 18.1
       ``clk`` cycles. The core must stay in reset through this window so
       that it never sees an acknowledged request again. Rounded up, this is
       19 cycles, and 24 leaves five cycles for the sampling of ``rst_n`` and
       the partitions' reset registers.
   * - ``host_rst_n``
     - 4 ``host_clk`` cycles
     - One cycle to sample an asynchronous fall, two for the synchronizer and
       one for the host-side registers to take the reset.

Both lengths hold with the clock running. The resets may be asserted and
released in any order.

Scan
~~~~

Every level has full scan with its chains kept inside the level. The
reset synchronizers and the first stage of every other synchronizer are left
out of the chains, so that no chain begins or ends on a synchronizer's first
stage. The SRAMs are not scanned.

==================  ======  ============  ==================  ======================
Level               Chains  Clock         Top ports           Estimated length
==================  ======  ============  ==================  ======================
``u_lane0``         4       ``clk``       ``scan_in[3:0]``    about 1,000 each
``u_lane1``         4       ``clk``       ``scan_in[7:4]``    about 1,000 each
``u_lane2``         4       ``clk``       ``scan_in[11:8]``   about 1,000 each
``u_lane3``         4       ``clk``       ``scan_in[15:12]``  about 1,000 each
``u_surface``       4       ``clk``       ``scan_in[19:16]``  about 790 each
top, core domain    1       ``clk``       ``scan_in[20]``     about 2,650
top, host domain    1       ``host_clk``  ``scan_in[21]``     about 90
==================  ======  ============  ==================  ======================

The top has 22 scan inputs and 22 scan outputs, and ``scan_out[n]`` ends the
chain that ``scan_in[n]`` starts. Each chain ends in a buffer that drives its
``scan_out`` port. In the lane the buffer stands at the port
(``SCAN_OUT_BUFFER_AT_PORT``). At the chain's last flop it left the lanes'
scan outputs on 2.9 to 5.3 kOhm of lane wire, which the lane's timing views
keep as capacitance alone, and the flat view found 145.3 ps more delay at
``scan_out[11]`` than the top's view (run ``clean_checkout_8``). The lengths are estimates from the flop
counts in `Area estimate`_. The longest chain, the top's core chain, takes
about 26.5 us to load at 100 MHz.

In the functional mode you hold ``scan_en`` and every ``scan_in`` at 0. Every
scan flop then captures its functional input, and no timing check starts at
a scan input. The scan outputs follow the last flop of each chain, which is a
functional register, so they toggle in this mode and keep half a period of
budget (533 ps on ``clk``, 2.5 ns on ``host_clk``) for whatever the chip
connects to them. The flow and sign-off read the same functional SDC, with
these values held by case analysis. The shift paths get their hold repair in
the flow from the shift mode's SDC, which sign-off reads as well. With
``scan_en`` held at 1, the kit's clock gate view passes no clock edge in
OpenSTA, so the flow times its corners with copies of the kit's sequential
views that drop the condition on the clock gates' clock-to-output arcs, and
every gated register is timed in the shift mode. The partitions' timing views are written with ``scan_en`` released, so that the
top's shift mode sees the partitions' scan arcs.

Data flow
---------

A lane reads a path's state, sends the path's log-moneyness to the surface,
receives four grid nodes, blends them into sigma, applies the Euler step and
writes the state back. After the last step of a run it sends the path's
result to the top. The arithmetic of every stage is in the interface
specification (Path step).

Lane frame and issue
~~~~~~~~~~~~~~~~~~~~

A lane runs a frame of ``ISSUE_INTERVAL`` cycles for each path. In each frame
it reads one path's state (log-spot and running average, 32 bits each) from
its 128x64 SRAM and writes back the state of an earlier path. The SRAM is
single ported, so the read and the write take fixed slots of the frame. In
step 0 of a run the lane takes the start state from ``cfg_spot`` and zero in
place of the SRAM word, so no path reads a word that the run has not written.

Every lane sweeps all 128 paths of one step before the next step. A path is
therefore revisited 128 frames later (512 cycles at the planned interval),
far longer than the lane's pipeline.

A lane issues a path only when it holds a request credit, a variate, room in
its return FIFO for every request outstanding, a result credit if the step is
the last one, and the step's row in its row register. The credit counts are
given in the interface specification (``mcs_lane``). A lane that cannot issue
skips the frame, and the path waits for the next one.

Gather pipeline
~~~~~~~~~~~~~~~

The gather loop takes 7 cycles from the lane's request register to node data
in the lane's return register, without contention. The limit is 8. At an
interval of 3 the lane's four return FIFO entries cover only the 7-cycle loop,
so a gather of 8 cycles, or one that waits behind a conflict, lowers the lane
to 80% of peak. At an interval of 4 they cover gathers of up to 9 cycles.

====  ===============================================================  =======
Edge  Register                                                         Level
====  ===============================================================  =======
0     request register                                                 lane
1     request queue head                                               surface
2     knot comparison (thermometer code)                               surface
3     interval, bank residues and bank addresses of each head          surface
4     grant and multiplexed bank address, driving the SRAM pins        surface
5     SRAM read (inside the macro)                                     surface
6     crossbar output register                                         surface
7     return register (node data in the lane)                          lane
====  ===============================================================  =======

The stage from edge 3 to edge 4 holds only the pairwise bank compares, the
grant and the address multiplexer, and is mapped in LVT and SLVT cells. Every
partition port is registered on both sides, so each crossing between levels
is one flop-to-flop path through a channel.

The return bus to each lane carries the four nodes (256 bits), *u* (16 bits)
and the interval width (16 bits), 289 bits with its valid.

Bank mapping and arbiter
~~~~~~~~~~~~~~~~~~~~~~~~

The grid has 32 strikes by 64 times, 2,048 nodes of 64 bits, held in eight
banks of 256 words. Node (*k*, *t*) lies in bank (*k* mod 4) + 4 (*t* mod 2)
at address 32 (*k* div 4) + (*t* div 2). The four nodes of a request, at
strikes *i* and *i* + 1 and times *j* and *j* + 1, differ in *k* mod 4 and in
*t* mod 2, so they always lie in four different banks. Banks 0 to 3 hold the
even time columns and banks 4 to 7 the odd ones.

Each lane has a request queue of four entries in the surface. Each cycle the
arbiter looks at the heads that have finished their interval search. Two
heads conflict when they need the same bank at different addresses. Heads that
need the same bank at the same address are merged, and one read serves them
all. The priority rule, which decides the granted set, is given in the
interface specification (Requests that meet). Returns to one lane stay in
order, so no tag is needed.

Step table
~~~~~~~~~~

The step table in the top holds up to 256 rows of 128 bits, one row per step.
A row holds the time index, three time weights, drift times dt, root-dt, the
log-forward and the averaging weight, 118 bits and 10 spare bits. The lane
forms the second value weight as one minus the first. The format is in the
interface specification (Step row).

Each lane requests the next row from the top before it starts a step and
keeps it in a double-buffered row register. A lane needs one row every 128
frames, so the single-ported table serves all four lanes and the register
port with wide margin.

Top logic
~~~~~~~~~

The top's west band distributes variates from the 64-bit input, two a cycle,
round-robin into a small FIFO in each lane. Its east band holds the step
table and its row server, and collects the results of the four lanes into
the result port.

The register port is a four-phase handshake on ``host_clk``. The host domain
holds the request and its fields in a host-domain flag and registers. The
core sees the flag through a synchronizer, performs the access once and
raises its acknowledge level. The host domain sees that level through a
synchronizer, and in the same edge it raises ``host_ack`` and clears the flag.
``host_ack`` stays high until ``host_req`` falls, whatever the core does. An
acknowledged request is therefore hidden from the core. A request that the
core has not yet performed waits through a core reset and is served after it.

The register file stages the lower words of a 64-bit node or a 128-bit row
and writes the whole word when its last word arrives, because the macros have
no write mask.

Throughput
----------

Peak throughput is 4 / ``ISSUE_INTERVAL`` path steps per cycle, one per cycle
at the planned interval. The block must sustain 80% of peak on the reference
workload. In that workload the knots are dense near the money, the paths
start at the money and stay near it, and gathers collide.

The common resources carry the peak with this margin:

==========================  ====================  ==============  ==========
Resource                    Demand at peak        Capacity        Use
==========================  ====================  ==============  ==========
variates                    1 a cycle             2 a cycle       50%
bank reads (no merges)      4 a cycle             8 a cycle       50%
step rows                   4 every 512 cycles    1 a cycle       under 1%
results (last step only)    1 a cycle             1 a cycle       100%
==========================  ====================  ==============  ==========

Results are sent only after the last step, so the result port is busy only
at the end of a run. At an interval of 3 the variate and bank use rise to
67%, and the last step's demand for results to 1.33 a cycle. In the last step
each lane also waits for its result credits, because a credit returns about
36 cycles after the path that took it. With every credit returned at once, a
lane's last step takes 564 cycles at an interval of 3 (1.47 step times) and
632 at an interval of 4 (1.23). At peak, every step before the last takes
128 x ``ISSUE_INTERVAL`` cycles, so a run of 256 steps at the planned interval
takes 255 x 512 + 632 = 131,192 cycles (140 us).

The testbench's workload run reads ``PERF_STEPS`` and ``PERF_CYCLES`` at the
end of the run and ``ISSUE_INTERVAL`` from ``PARAMETERS``. It prints
``FIGURE sustained_pct N``, the path steps per cycle as a percent of
4 / ``ISSUE_INTERVAL``, and ``FIGURE issue_interval N``. Sign-off holds the
first to at least 80 and the second to 3 to 6.

Area estimate
-------------

The sizes take 0.3645 um2 for each scan flop (``SDFHx1``) and 0.09 um2 for
each other cell, and count the SRAMs at their outline. Utilization is taken
over the whole core, macros included. The flop counts are estimates, and the
sizes are reworked from the first synthesis before the outlines are fixed at
RTL freeze.

.. list-table:: Flop-count assumptions (estimates)
   :header-rows: 1
   :widths: 14 12 74

   * - Level
     - Flops
     - Made up of
   * - lane
     - 4,000
     - return FIFO 4 x 288 = 1,152, port registers for return, variate, row
       and configuration 289 + 33 + 129 + 41 = 492, row double buffer
       2 x 118 = 236, variate FIFO 4 x 32 = 128, result buffer and port
       2 x 64 + 65 = 193, blend and step pipeline about 1,600, control,
       counters and SRAM wrapper about 200
   * - surface
     - 3,172
     - knots and reciprocal widths 32 x 32 = 1,024, crossbar output
       registers 4 x 289 = 1,156, request queues, search pipeline, grant and
       bank address registers 992
   * - top
     - 2,750
     - variate input and distribution about 280, result registers, entries
       and output about 970, row server and its lane registers about 820,
       register port, register file and counters about 670, reset
       synchronizers about 10

.. list-table:: Area (um2)
   :header-rows: 1
   :widths: 14 22 22 14 14 14

   * - Level
     - Scan flops
     - Other cells
     - SRAMs
     - Total
     - Core at target
   * - lane
     - 4,000 x 0.3645 = 1,458.0
     - 20,000 x 0.09 = 1,800.0
     - 16.72 x 21.6 = 361.2
     - 3,619.2
     - 6,702 at 54%
   * - surface
     - 3,172 x 0.3645 = 1,156.2
     - 16,828 x 0.09 = 1,514.5
     - 8 x 16.72 x 42.0 = 5,617.9
     - 8,288.6
     - 15,940 at 52%
   * - top
     - 2,750 x 0.3645 = 1,002.4
     - 7,250 x 0.09 = 652.5
     - 16.72 x 84.0 = 1,404.5
     - 3,059.4
     - in the bands

The lane needs a square core of 81.87 um at 54%. The surface spans the height
of a lane column and so needs a width of 90.67 um at 52%. The top's own cells
fill 37% of the two bands (3,059.4 of 2 x 22 x 190 = 8,360 um2), which leaves
room in the bands and channels for repeaters, pipeline registers and hold
buffers.

Sizes after trial synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first synthesis of each level (run records "Synthesis of the three levels
and the partition outlines" and "Lane sizing by issue interval") gave far more
cells than the estimates, because the exact products of the path step and the
wide return path need more logic than 0.09 um2 a cell allows. The outlines
were reworked from the synthesized area with every flop counted as
``SDFHx1``, at the starting utilizations:

==========  ===========  ==========  ==============  ====================  ============
Level       Estimate     Synthesis   Cell area       Outline (um)          Utilization
==========  ===========  ==========  ==============  ====================  ============
lane        24,000       45,176      5,769 um2       110.808 x 109.080     54.3%
surface     20,000       37,410      4,505 um2       94.392 x 212.760      51.9%
top         10,000       12,611      1,885 um2       bands                 not placed
==========  ===========  ==========  ==============  ====================  ============

The surface keeps its planned width, which leaves two 13.8 um channels for the
bank pins, and takes the extra area in height. These outlines replace the
planned ones below until RTL freeze.

Outlines at RTL freeze
~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at the state of the first full pass. These outlines are
fixed from here on. Each core leaves one row free at its north and south
edges.

================  ======================  ======================  ===========  ===========
Level             Die (um)                Core (um)               Die area     Core area
================  ======================  ======================  ===========  ===========
``mcs_lane``      110.808 x 109.080       110.808 x 108.540       12,087 um2   12,027 um2
``mcs_surface``   94.392 x 212.760        94.392 x 212.220        20,083 um2   20,032 um2
``lobelia_mcs``   408.024 x 231.120       408.024 x 230.580       94,303 um2   94,082 um2
================  ======================  ======================  ===========  ===========

After the freeze, an RTL change needs a reason from a report, a review or a
failing test, recorded with the change.

Floorplan
---------

The surface sits at the center of the die, with the lanes in two columns
either side of it. ``u_lane0`` (R0) and ``u_lane2`` (MX) form the west column,
``u_lane1`` (MY) and ``u_lane3`` (R180) the east column. A band of top logic
lies outside each column. North is up::

    +------+----+----------+----+-------------------+----+----------+----+------+
    |      |    | u_lane0  |    | banks 0-3 (north) |    | u_lane1  |    |      |
    | west |    | R0       |    |                   |    | MY       |    | east |
    | band |    |  gather >|    |< search, arbiter >|    |< gather  |    | band |
    |      |    |----------|    |   and crossbar    |    |----------|    |      |
    |      |    |  gather >|    |                   |    |< gather  |    |      |
    |      |    | u_lane2  |    |                   |    | u_lane3  |    |      |
    |      |    | MX       |    | banks 4-7 (south) |    | R180     |    |      |
    +------+----+----------+----+-------------------+----+----------+----+------+

.. list-table::
   :header-rows: 1
   :widths: 20 28 52

   * - Region
     - Planned size
     - Contents
   * - lane outline
     - 110.808 x 109.080 um
     - state SRAM on the outer edge, gather pins on the inner edge
   * - surface outline
     - 94.392 x 212.760 um
     - banks 0 to 3 in a row on the north edge, banks 4 to 7 on the south
       edge, search, arbiter and crossbar between them
   * - west band
     - 22 um wide
     - variate distributor, register port and register file, reset
       synchronizers
   * - east band
     - 22 um wide
     - step table SRAM, row server, result collector
   * - channels
     - at most 12 um
     - the top's repeaters, pipeline registers and hold buffers
   * - die
     - about 408 x 231 um
     - 2 x 22 + 4 x 12 + 2 x 110.808 + 94.392 = 408.0 um wide, and
       2 x 109.080 + 12 = 230.2 um for a lane column

Every channel between two partitions, or between a partition and a band, is
at most 12 um wide. The two lanes of a column are 2 x 109.080 = 218.2 um tall,
and with the 12 um channel between them they span 230.2 um, 17.4 um more than
the surface, which is centered between the column's ends. The surface's
center is the die's center, so the bands are equal. The die of 408.024 x
231.120 um replaces the planned 350 x 190 um. The top's floorplan script puts
the lanes' origins at x = 34.032 and 263.184 um and y = 0.528 and 121.536 um,
the surface's at (156.816, 9.168) and the step table SRAM against the east
core edge at y = 73.536 um.

Macros are placed by script from the data flow, flush with a core edge. An
SRAM's origin is rounded onto the M4 tracks, so that its M4 pins lie on them,
and may then stand up to 0.048 um off the edge. With the pins off the tracks,
the surface's detailed routing found no path to them (DRT-0255). The floorplan script snaps every partition's origin to
the top's placement grid and its M4 and M5 tracks, so a channel may come out
slightly under 12 um.

Outlines and tracks
~~~~~~~~~~~~~~~~~~~

The top's M4 and M5 tracks lie at 0.012 + 0.048 *n* um. A pin at 0.012 +
0.048 *a* um from a lane's edge lands, in a mirrored copy of height *H*, at
*H* − 0.012 − 0.048 *a*, which is on a track only when *H* is 0.024 + 0.048
*m* um. The clock pin at the center, *H* / 2, is on a track only when *H* is
0.024 + 0.096 *n* um. Every partition outline is therefore 0.024 + 0.096 *n*
um in both dimensions:

==============  ==========  ======
Dimension       Value (um)  *n*
==============  ==========  ======
lane width      110.808     1154
lane height     109.080     1136
surface width   94.392      983
surface height  212.760     2216
==============  ==========  ======

Pins
~~~~

Each lane's gather pins (request, credit and return, 313 pins) lie along its
whole inner edge, across a channel from the matching pins on the surface,
which stand on the surface's edge in the half that faces the lane. The plan
put them in the half of the lane's edge nearest the die's horizontal center
line, but packed there they overflowed the lane's global routing along the
edge, so they now take the whole 109 um edge. The lane's other pins sit on the
edge that faces its column partner, across the channel between them.
Mirroring keeps both sets in place for every copy.

The clock pin of every partition is at the partition's center on M5, so that
mirroring keeps it in place and the H-tree tap drops straight onto it.

Layers and power
----------------

Partitions route signals up to M5 and the top up to M7. The top's signals
cross the partitions on M6 (east-west) and M7 (north-south), beside the
H-tree, with repeaters and, where the distance needs them, pipeline registers
in the channels on either side. M8 and M9 carry the top's power mesh.

About 600 M6 tracks over the surface (38.4 um of its height at the 0.064 um
pitch) are kept clear of power via stacks for the buses that cross it. The
signals that cross the surface east-west are counted here from the partition
ports, with the step table's read data sent west once and used by both west
lanes' row registers and the register file:

================================================  =====
Signals crossing the surface                      Wires
================================================  =====
step table read data to the west column           128
row valids and row requests, west lanes           20
step table write from the register file           138
variates and credits to the east lanes            68
results and credits from the west lanes           132
configuration to and status from the east lanes   86
total                                             572
================================================  =====

This leaves 28 of the 600 tracks spare. The count is redone from the top's
RTL at RTL freeze.

The top's mesh reaches the partitions' M5 straps through via stacks at fixed
points. Each partition has M1 and M2 rails, M3 and M5 straps, and supply pins
on M5. The top's mesh is fed at points on M9 at a bump pitch of 50 um for
each rail, given to sign-off as power sources.

Static IR drop is at most 3% per rail. Because the drops of the two levels
add, the limit is divided as 2% in the top and 1% in each partition. A
partition's own IR run is fed only at the points where the top's via stacks
land on its M5 straps, so that the strap between two stacks is counted in the
partition's share. The drop between two stacks grows with the square of their
spacing. In the case of DR-9 in the design review, stacks 20 um apart over a
bank row drop 1.8%, so the stacks over the bank rows must be well under 15 um
apart (20 x sqrt(1 / 1.8) = 14.9 um), and the pitch is set from the
partitions' IR runs.

IR analysis takes these SRAM powers, which are estimates:

======================  =====  ========  ======
SRAM                    Count  Each      Total
======================  =====  ========  ======
``fakeram_256x64``      8      6 mW      48 mW
``fakeram7_128x64``     4      4 mW      16 mW
``fakeram_256x128``     1      9 mW      9 mW
======================  =====  ========  ======

SLVT cells are at most 32% of the cells at each level, with RVT and LVT
making up the rest.

Clock tree
----------

The top's ``clk`` tree is a scripted H-tree, planned on M6 (horizontal) and
M7 (vertical) as the requirements ask. The root runs from the ``clk`` pin at
the middle of the south edge up to the die's center. It splits west and east
to the lane columns, and then north and south to the clock pins at the four
lane centers. The surface's tap at the die's center gets a matched delay so
that it arrives with the lane taps. The bands and the channels hang on
separate balanced branches of their own. The script places the tree's
``BUFx16f`` buffers, taps included, and the tree builder works below the taps
only. ``host_clk`` drives only the west band and has an ordinary tree.

No flow step holds the H-tree's nets to M6 and M7, so the router, whose clock
layers run from M4 to M7, puts parts of them on lower layers. This misses the
requirement that the H-tree run on M6 and M7. ``make htree-layers`` reports
each H-tree net's routed length by layer on the top's final database and fails
on any length off M6 and M7. The overview's table of targets gives the
figure of the top of record.

Inside each level, the tree builder balances the flops alone. The SRAMs'
clock pins leave the tree while it is built and then join the nearest
register leaf of their own clock net, gated or free, one SRAM a leaf, so that
an SRAM arrives with its neighboring flops and keeps its clock gate. An SRAM
with no such leaf within 20 um gets a leaf buffer of its own, driven from the
net above the nearest leaf and placed halfway between that leaf's buffer and
the SRAM's clock pin, so that no clock wire of the branch is longer than half
the distance. The net above is taken only through a buffer, never through a
clock gate, so that an SRAM keeps the gate of its clock net. Hung on leaves 70 to 83 um away, four of the surface's banks
arrived 50 ps after its latest flop. Each level's views record its earliest,
mean and latest register arrival, SRAMs included, at the slow and the fast
corner.

The lane's tree is delayed at its clock pin so that its registers arrive
with the surface's. With matched taps, the lanes' registers arrived 183.8 ps
after their tap and the surface's 242.5 ps after its own in run
``clean_checkout_8``, so the two levels alone spent 58.7 ps of the skew
limit across both levels. Where a level sets an arrival target
(``CLOCK_ROOT_TARGET``, in ps from the clock port at the slow corner, on the
estimates after the tree), the flow puts ``BUFx4_ASAP7_75t_L`` stages at the
clock port between the port and every load of its net, one at a time, until
the mean arrival of the flops and SRAMs lies within half a stage of the
target (``flow/scripts/clock_root_delay.tcl``). The stages are common to
every register of the level, so they add no skew inside it, and the level's
port budgets move with them, since they count from the mean arrival. The
lane's target of 275.6 ps is its estimate after the tree in run
``clean_checkout_8`` (216.9 ps) plus the 58.7 ps, since that run's routed
registers arrived 27.7 ps before the estimate (189.2 ps). In run
``clean_checkout_9`` the rebuilt lane's tree came out at 227.8 ps on
estimates, two stages took it to 276.5 ps, and the routed lane's views give
a mean of 259.3 ps at the slow corner and 143.1 ps at the fast one, against
the surface's 240.9 and 135.8 ps. The estimate's error is not the same from
one tree to the next, so the target is not yet tied to the surface's views.

At the top, the tree builder left the last buffers of the small gated trees
beside their clock gates, up to 138 um from the registers that they drive,
which gave 286 ps of clock slew. After the tree is built and the SRAMs have
joined it, the flow moves each buffer of the builder that drives register
clock pins and stands more than 20 um from the center of its loads onto that
center, before the repairs. The H-tree's buffers and the SRAMs'
own leaf buffers stay where they are.

The builder also balances the clock gates' clock pins as if they were macro
pins, with chains of its own delay buffers, and each gate's delay and the
tree behind it then come on top. At the top this spread the top's registers
over 246 ps on estimates. Where a level asks for it (``CLOCK_BRANCH_BALANCE``,
a quantile), the flow then removes the builder's delay buffers and balances
the branches, pass by pass. The target is the register arrival at that
quantile in the first pass. A branch whose registers all arrive more than
15 ps before the target, and whose parent's do not, gets one delay buffer for
each 40 ps ahead of the buffer or clock gate where it leaves the parent. One
delay then serves every leaf below it, and no register leaves its clock gate.
The top's tree is built so at the 99th percentile in run ``top_route_6``.

The H-tree's branches are matched on estimates, and after routing the taps
still differ, by 63 ps in run ``top_route_6``. The top's route ECO
(``flow/scripts/route_eco.tcl``) therefore trims them on the extracted
delays of the routed top. It times each H-tree buffer that drives partition
clock pins at the slow corner, takes the latest of these taps as the target,
and puts ``BUFx4_ASAP7_75t_L`` delay buffers ahead of each earlier tap
buffer, one at a time, until the tap lies within half a buffer (12.5 ps) of
the target. The buffers stand beside the tap buffer, and the ECO routes the
changed nets and extracts the top again, so that the clock figures measure
the trimmed taps.

The tree builder also leaves branches that cross a partition unbuffered,
since no buffer can stand over a lane or the surface. Such a branch carries
about 100 to 130 ps of wire delay, which stays the same at the fast corner
while the gates around it speed up, so the registers behind it arrive late
against the mean at both corners. Where a level lists them
(``ECO_CLOCK_MOVES``), the route ECO moves such late clock loads onto an
earlier clock net of the same clock
(``flow/scripts/route_eco_clock_moves.tcl``). A move finds its loads by the
names of registers and clock gates, which a rebuild keeps, and its donor in
the clock tree around them, since a rebuild renames the tree builder's
buffers. An up move hands a clock pin to the net ahead of its buffer, or
ahead of every branch balance buffer in a row before it. A leaves move does so for every buffer of a clock gate's tree that drives
registers. A late move takes the leaf buffers of the named registers that
arrive more than a given time after the mean, with the other loads of their
nets, to the nearest buffer of the ungated ``clk`` tree to a given point, and
fails if those loads clock any register that it does not name. Each move
checks the counts that the list gives. The drivers that are left without
loads are removed, and where the donor is early, a driver and delay buffers
stand ahead of the loads. The ECO times a moved net on its pins alone, so
the moves run in a pass of their own, which routes them, and the trim and
the repairs follow in a second pass on that route's extraction. A chain's
length comes from a routed measurement for the same reason. The top moves
five groups (``flow/lobelia_mcs/clock_moves.tcl``). The result collector's
registers that arrive more than 40 ps late, in run ``top_route_6`` its
queue 0 and 1 registers fed from the east channel across the south-east
lane, take the ``clk`` branch that runs down the east band, through two
delay buffers and a driver. The variate word gate takes the net above its
leaf buffer, and the word registers the nets above their leaf buffers. The
variate valid and ready registers and the core reset synchronizer's second
stage take the nets above their own leaf buffers. The register file's access
gate takes the net ahead of its branch balance buffers, or the net one
level up on a tree without them. The balance put two
delay buffers ahead of it on placement estimates, and once routed, behind a
branch that crosses the surface, its 49 access registers arrived 79 to 85 ps
after the mean at the slow corner, which failed setup on their paths to the
step server's SRAM address registers (run ``top_eco_4``). The gate's own
tree stays as built, since moving its leaves up as well put all 49 registers
on one net with 136.6 ps of clock slew. On run ``top_route_6``'s
route the queries find the same 12 donors and the same loads as the list of
names that run ``top_eco_3`` used (resolve-only run of the moves pass).

A rebuild gives another tree, so each entry of the list acts only where its
registers are late, and keeps its moves only where they help. The step
predicts an arrival as the extracted arrival plus the change that Steiner
estimates of every net show since the start of the pass, with the clock
wire's resistance and capacitance at 0.75 of the platform's. At that scale
the estimated mean came 11 to 19 ps ahead of the extracted one on two
routes, where the platform's values put it 63 to 74 ps behind. An entry
acts when its registers are predicted more than its ``late_by`` after the
mean, half the port window of 53.3 ps for the port registers and 30 ps for
the access registers. Its moves stay when they bring the registers earlier,
not more than ``late_by`` ahead of the mean, and leave the clock slew at
the registers and the moved pins within 60 ps at the slow corner or no worse
than before. Otherwise the loads go back and the added buffers are removed.
An early entry puts delay buffers ahead of the leaf buffers of registers
that arrive more than its ``early_by`` before the mean, and is judged the
same way in the other direction. The top delays the register file's read
data registers, whose leaves sat 17 to 19 ps before the mean, one buffer a
leaf, for their setup paths from the step table SRAM across the die (run
``clean_checkout_5``). A chain with its
own count of delay buffers is judged on its slew and on
not landing ahead of the mean, but not on whether it brings its registers
earlier, since the estimates put the collector's registers 80 ps after the
mean where, routed, they came within the port window. On run
``clean_checkout_2``'s tree the moves made without this check took the word
registers 60 ps ahead of the mean and gave the valid and ready registers
214 ps of clock slew. With it, that tree keeps only the collector's chain
of the first five entries,
and run ``top_route_6``'s tree keeps four of the five entries (run
``clock_moves_prediction_1``). The route ECO runs again when the checksum of
its input route, its scripts, the top's settings and constraints, the clock
gate views or the partitions' views changes. Settings given on the make
command line are not counted.
The repair pass times both corners in one session, where their clock
latencies mix, and in run ``top_eco_3`` its hold repair left the variate
input paths with more hold buffers than they needed once their clock had
moved earlier. A closing pass therefore times the hold buffers one corner a
session, as sign-off does, and removes those on paths that fail setup at
the slow corner while the fast corner's hold stays at 5 ps or more
(``flow/scripts/route_eco_unbuffer.tcl``). In run ``top_eco_3`` the moves took the
port skew from 70.1 to 46.2 ps at the slow corner and from 78.8 to 52.0 ps
at the fast one, measured on the routed moves pass.

Each buffer that goes counts against the hold of every other buffer that
goes on the same path. A buffer that stays does not limit the others, since
its own worst hold path need not pass through them. Removing a buffer also
hands its output wire to the driver of its input net, which then drives
that net's other loads more slowly. The pass charges them the driver's
resistance from its Liberty view times the capacitance handed over, and
keeps the buffer where their setup slack would fall under 5 ps. In run
``clean_checkout_5`` the pass took ``hold10864`` off, its driver, an AND4x2,
took over 8 fF of wire, and the step server's ``sram_address`` paths through
the driver's other loads went from -34.7 to -66.8 ps. A hold buffer that
stays on a failing path is sized up instead, to the larger size of its own
threshold voltage that gains the most setup within the hold target. The two
timing sessions time each size in place on the extracted parasitics, the
slow one for the setup change of the path and of the driver's other loads,
the fast one for the loss of early delay. The pass works on the hold
buffers of each failing endpoint's worst setup path. Buffers whose own
worst path ends at the same register but runs in parallel gain that path
nothing, and counting them took the predicted slack of ``sram_address[7]``
to +2.6 ps where the routed trial gave -33.9 ps.

The resizer repairs no clock net, so the ECO can also give a clock net whose
sinks are slower than 256 ps (the slew limit less the flow's 20% margin) a
clock buffer halfway between its driver and those sinks
(``ECO_CLOCK_WIRE``). The top does not use it. Its slow clock nets run from
the center band across the east lane column, where no cell can stand, so
the buffers were legalized back beside their drivers and the routed slew
rose (run ``top_eco_2``).

The moves pass instead splits each two-pin clock net whose load sees more
than 256 ps of slew on the route with a clock buffer placed on that route,
at the free point that divides the distance from driver to load most evenly
(``ECO_CLOCK_REPEATERS``, the step of the data repeaters). In run
``clean_checkout_5`` the west channel's branch, ``clknet_3_2_0_clk_regs``,
ran 233 um around the surface's south end between two BUFx12 with 333 ps of
slew at its load, and the variate valid register behind it stood 57.8 ps
after the mean at the fast corner. The pass also hands each register whose
clock pin sees more than 55 ps at the slow corner to the nearest leaf net
of its own tree within 30 um whose driver arrives no later and at most
30 ps earlier (``ECO_CLOCK_STRAYS``, ``flow/scripts/route_eco_clock_strays.tcl``).
One collector register hung 60 um from its leaf with 62.1 ps of clock slew
at the typical corner, where the limit is 60 ps, and a leaf of the same tree
stood 8 um away. Both steps find their pins on the routed parasitics and act
after the list's entries, which are judged on the tree as routed.

Every register's clock pin, flops and SRAM clock pins alike, in the
partitions and in the top, is held to one arrival target per corner. This is
checked on the registers themselves, not only at the taps, because matched
taps alone leave each partition's own tree and the top's branches free to
differ.

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - Target
     - Limit
     - Plan
   * - tap arrival spread
     - 25 ps
     - H-tree matched by construction, then trimmed
   * - insertion delay to any flop or SRAM clock pin, slow corner
     - 595 ps
     - register arrival target 550 ps, about 250 ps in the top and 300 ps
       inside a partition
   * - register arrival within the target, slow corner
     - ±30 ps
     - every register in the partitions and the top
   * - register arrival within the target, fast corner
     - ±20 ps
     - around the fast corner's own target, set from the first built tree
   * - flop-to-flop skew across both levels
     - 100 ps
     - 60 ps at most from the arrival tolerance
   * - hold on every neighbor-to-neighbor path, fast corner, 5% OCV, flat
       extracted parasitics
     - clean
     - fixed in the receiving partition by budget
   * - hold buffers
     - under 10% of cell area
     - see `Hold buffers`_

The latest register arrives at 550 + 30 = 580 ps, 15 ps inside the insertion
limit. Two registers differ by at most 2 x 30 = 60 ps, 40 ps inside the skew
limit.

Timing budgets
--------------

All budgets count from the register clock arrival target, not from the clock
port.

Top ports
~~~~~~~~~

The top's port budgets are the specification's. Minimum delays are 0. Every
port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with 5 fF, so the RVT
library is loaded at every level.

===============================  ============  ========  ================================
Ports                            Clock         Budget    Left inside the block
===============================  ============  ========  ================================
``var_valid``, ``var_data``      ``clk``       694 ps    1066.67 − 694 − 32 = 340.7 ps
``var_ready``                    ``clk``       694 ps    340.7 ps
``res_valid``, ``res_data``      ``clk``       480 ps    1066.67 − 480 − 32 = 554.7 ps
``res_ready``                    ``clk``       480 ps    554.7 ps
``host_*`` inputs and outputs    ``host_clk``  2.5 ns    5000 − 2500 − 32 = 2468 ps
every port, ``shift`` mode       10 ns         3.0 ns    10000 − 3000 − 32 = 6968 ps
===============================  ============  ========  ================================

The variate ports leave only 340.7 ps, so their registers sit in the west
band at the pins.

Partition ports
~~~~~~~~~~~~~~~

A crossing between two levels is one register-to-register path through a
channel. Its cycle, after the setup uncertainty, is split into three parts:

=====================================================  ==============
Part                                                   Budget
=====================================================  ==============
clock period                                           1066.67 ps
setup uncertainty                                      32 ps
launching side: clock-to-output and wire to its pin    368 ps
channel                                                298 ps
capturing side: wire from its pin and setup            368 ps
spare                                                  0.67 ps
=====================================================  ==============

==================  =======  ================================================
Delay               Value    Derivation
==================  =======  ================================================
input max delay     666 ps   launching side + channel = 368 + 298
output max delay    666 ps   channel + capturing side = 298 + 368
input min delay     −40 ps   −(25 + 15 + 30) + 30
output min delay    0 ps
==================  =======  ================================================

Each partition checks its own registers' actual clock arrival against the
target, so the maximum budgets need no term for the arrival tolerance.

The minimum input delay covers the earliest that data can leave the other
side. Against the capturing side's clock, the launching register's clock can
be early by the tap spread (25 ps), the OCV on the uncommon part of the tree
(15 ps) and the launching register's permitted deviation from the target
(30 ps), 70 ps in all. The data leaves that register no sooner than the
minimum clock-to-output at the fast corner, 30 ps, and the channel wire adds
a delay that is taken as zero. The input min delay is therefore 30 − 70 =
−40 ps. The slow-corner tolerances are used, because they are the larger. The
output min delay of 0 holds the launching side to not changing its pin before
the edge, which, seen from the capturing side, is the same −40 ps after the
tap spread and OCV. Hold on the gather and return buses is fixed in the
receiving partition, where the buffers have room, and flat timing across both
levels checks the result in both modes and at both corners.

Lane configuration
~~~~~~~~~~~~~~~~~~

The register file's start spot and last step registers drive all four lanes'
``cfg_spot`` and ``cfg_last_step`` inputs. They change only by a register
write, and the register file refuses that write while a run is busy. The
write and the start of a run are two separate register accesses, so
``lane_start`` cannot rise at the edge that changes these registers or at
the edge after it. Each lane registers the two values every cycle but uses
them only once its registered start is high. The top's SDC therefore gives
the paths through the lanes' configuration pins two cycles for setup and
keeps their hold check at the launch edge.

A proof by k-induction on the register file (``make formal``,
``tests/formal/lane_configuration.sv``) shows both parts that the register
file owns: the registers change only while no run is busy, and
``lane_start`` stays low at the edge of a change and the edge after it. The
proof fails on a register file without the lock and on one whose start pulse
leaves an edge early (``make formal-selftest``). The top bench counts every
edge at which the values change while a lane reports busy and every start
within two edges of a change, and requires none.

Slew limit
~~~~~~~~~~

The partitions' timing views carry no slew limit on their input pins. Both
top SDCs therefore hold every pin of the top to the library's 320 ps with
``set_max_transition``, so that the top's repairs and sign-off see the long
nets to the partitions' pins as well as to its own cells.

No cell can stand over a partition, so the top's long nets are repaired on
their routes. The repair before routing puts its buffers on Steiner points
over the partitions, and legalization moves each to the nearest channel at
its own height, so a buffer chain across the surface zigzags up and down the
channel. The route ECO's moves pass can place the buffers of each two-pin
data chain that is more than 1.25 times and 40 um longer than the line
between its ends evenly on that line, off the partitions and macros
(``ECO_STRAIGHTEN``, ``flow/scripts/route_eco_straighten.tcl``). The top
does not use it. On run ``clean_checkout_2``'s route it moved 1,079 buffers
of 282 chains, and the straightened route failed setup by 373.3 ps with 206
pins over the slew limit (run ``clean_checkout_4``). Where the line crossed
a lane, the buffers on it were moved to the lane's far edge, and their nets
crossed the lane unbuffered, up to 1,382 ps of slew. The closing pass sizes
up the drivers of
the nets over the limit, output ports among them
(``flow/scripts/route_eco_slew_sizing.tcl``), and splits each two-pin net
that sizing leaves over the limit with a BUFx12f at the point of its own
route, outside the partitions and macros, that divides the route's length
from driver to load most evenly (``flow/scripts/route_eco_repeaters.tcl``).
A net stays as it is where either side would carry more than 80% of the
route. Routing the changed nets again moved their slew by up to 29 ps in
run ``clean_checkout_5``, so the top sizes to 20 ps under the limit and
watches every pin within 20 ps of it. Where the largest size of a driver
of 16 or more loads leaves its net over that margin, a copy of the driver
on the same inputs takes the loads beyond the median along the net's
longer axis. The repeaters also split each two-pin hop of a failing setup
path whose wire takes more than 50 ps at the slow corner
(``ECO_REPEATER_WIRE_DELAY``). In run ``clean_checkout_5`` the step table's
read data crossed the die to the register file in hops of 73 and 89 ps of
wire. The sizing reads an output port's slew as the worse of its rising and
falling edges, since the tool's ``slew_max`` property of a port gives its
falling edge alone (``scan_out[8]`` read 282.6 ps against a 322.0 ps rising
edge in run ``clean_checkout_7``).

The closing pass cannot time the nets that it creates before they are
routed, so a slew pass follows it (``ECO_SLEW_PASS``). On the closing pass's
own route, it sizes and splits again each pin over the limit, with no
watched margin, and routes only those nets. In run ``clean_checkout_7`` the
repeater on ``host_rdata[28]`` stood 211 um along the route from its
driver, and that part came back from routing with 99 um of M3 and 425.4 ps
at the repeater's input.

The slew pass splits clock nets after every hold repair before it, and a
split moves the clock of the registers behind its repeater, earlier where it
cuts a slow wire and later where it adds a stage, against the registers on
the other end of their paths. A hold pass therefore follows it (``ECO_HOLD_PASS``). On the
slew pass's route it repairs hold in the functional and the shift mode to
5 ps (``ECO_HOLD_PASS_MARGIN``) and routes the new buffers' nets
(``flow/scripts/route_eco_hold.tcl``). Its session keeps both corners, since
hold repair puts no buffer where setup would then fail at a loaded corner.

Hold buffers
~~~~~~~~~~~~

Hold buffers must stay under 10% of each level's cell area. At 0.09 um2 a
cell that leaves this room:

=======  ==================  ============  ==================  ===============
Level    Cell area (um2)     10% (um2)     Buffer cells        Input bits
=======  ==================  ============  ==================  ===============
lane     3,258.0             325.8         about 3,600         494
surface  2,670.7             267.1         about 2,970         170
top      1,654.9             165.5         about 1,840         374 (from partitions)
=======  ==================  ============  ==================  ===============

The lane takes the 289-bit return bus and has the least room per input bit,
about seven cells. The hold-buffer share is measured on the routed top.

Verification plan
-----------------

The interface specification and a bit-exact reference model
(``model/mcs_model.py``) come before the RTL. The top-level testbench is
written from the interface specification by another author than the RTL's, is
self-checking against the model, and has these runs:

==================  ===========================================================
Run                 What it does
==================  ===========================================================
``workload``        sustained reference workload, printing the throughput figures
``registers``       writes, rewrites and reads back knots, nodes and rows
``tworuns``         two runs back to back with checked results
``core_reset``      ``rst_n`` alone in mid-traffic, with the FIFOs partly full
``host_reset``      ``host_rst_n`` alone in mid-traffic
``min_resets``      both resets at their minimum length, alone and together,
                    from a random start state
``reset_transfer``  ``rst_n`` and ``host_rst_n`` in each cycle of a register
                    port transfer
``reset_phase``     a reset falling in every phase of a cycle with a transfer
                    pending on each port
``edges``           interval and format limits (*j* = 63, *x* outside and on
                    the knots, swapped knots, a time weight at full scale)
``backpressure``    ``res_ready`` and ``var_valid`` held low for long spells
==================  ===========================================================

Every reset run also makes an access in the first cycle after the reset
ends. The model has its own self-checks, and each partition has a unit test
(``tests/surface`` measures the gather latency without contention). The
project's behavioral models of the three macros write the whole word and give
read data after the clock edge.

Sign-off runs the testbench on the RTL, on the synthesized netlist and on the
final netlist, and also runs coverage and mutants. The project's own scripts
add a scan shift simulation through every chain, a short four-state
simulation in Icarus in which no control output is unknown after reset, the
proof of the lane configuration's two-cycle paths, flat
timing across both levels in both modes and at both corners, and the clock
measurements of the routed top (tap spread, insertion delay, register arrival,
skew and hold-buffer share).

CI runs the sign-off function checks, the flow through global placement, the
early sign-off check of every level, and a floorplan check that holds the
placed design to its utilization, keep-outs, pin sides and tracks, macro
orientation, scan chains and routing layers. The full pass rebuilds every
level to GDS and runs everything above. Results are recorded in the run
records (``runs/``).
