Top clock tree trials
=====================

These trials look for the cause of the top's clock slew (286.6 ps at 51 pins
in ``top_route_3``) and of the spread between its gated and free branches
(237 ps on the register file's setup path). Each rebuilt the top's clock tree
stage only (``do-4_1_cts``) from one placed top, the third pass's netlist
placed on the partitions' clock-tree-stage views, on 2 threads, and read the
register arrivals of ``clk`` at the slow corner from placement estimates.

Cause
-----

The tree builder left the last buffers of the top's small gated trees beside
their clock gates. Fourteen clock buffers stood 23 to 139 um from the centers
of the registers that they drive, for example
``clkbuf_3_7__f_u_register_file.surface_clk`` at (196.7, 6.2) um with its 14
surface write registers around (255.5, 85.5) um. Their registers saw up to
221.6 ps of clock slew on estimates.

Trials
------

==============================================  ===========  ========  ===============
Tree                                            Arrivals     Mean      Worst clock
                                                (ps)         (ps)      slew (ps)
==============================================  ===========  ========  ===============
builder, a buffer every 40 um                   452.0-643.2  568.9     221.6
and clk's wide leaves split (30 um)             452.0-757.5  571.7     221.6
and far buffers moved onto their loads          452.0-692.4  570.4     53.0
and each gated tree balanced                    452.0-687.1  586.5     53.0
as above, without the 40 um buffer spacing      452.2-686.6  589.6     53.1
==============================================  ===========  ========  ===============

Splitting ``clk``'s wide leaves put the step table SRAM on a group buffer
placed from the SRAM's origin rather than its clock pin (757.5 ps); the split
now measures from pin boxes. It left the far buffers alone, since their loads
lie close together.

Moving the far buffers onto their loads brought the worst clock slew from
221.6 to 53.0 ps but moved the register file's access registers to 692 ps,
the latest of the top. The balance of each gated tree against the free
registers (``scripts/clock_gate_balance.tcl``: delay buffers ahead of an early
gate, a late gate's clock taken from higher up its chain) took the worst gate
from 61 to 45 ps off in five passes and did not narrow the spread, because the
free registers themselves arrive from 452 ps. The 40 um buffer spacing changed
the arrivals by under 1 ps.

Outcome
-------

The flow moves clock buffers onto their loads at the top
(``CLOCK_LOAD_REACH = 20``). The gate balance is kept as a script and is not
used. The spread of the top's own registers, 235 ps on estimates, stays the
largest term of the skew across levels, and none of these trials reaches it.
Routed figures come with run ``top_route_4``.
