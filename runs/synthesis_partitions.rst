Synthesis of the three levels and the partition outlines
========================================================

Each partition was synthesized alone, and the top with both partitions as black
boxes (``make -f flow/flow.mk lane-synth surface-synth top-synth``). Synthesis
maps at the slow corner (``CORNER = WC``) with LVT, RVT and SLVT, an empty adder
map and ``-noabc``. ``DFFHQx4`` is barred on the make command line, so every
flop maps to ``DFFHQNx1``, which the floorplan step swaps for ``SDFHx1``.

Cells after synthesis
---------------------

=============  ======  ======  ===========  ==========  ==========  =====  ========
Level          Cells   Flops   Clock gates  Cell area   SRAM area   SLVT   Run time
=============  ======  ======  ===========  ==========  ==========  =====  ========
mcs_lane       45,589  4,253   18           5,856 um2   361 um2     23.9%  6.0 min
mcs_surface    37,410  3,869   71           4,505 um2   5,618 um2   14.0%  2.8 min
lobelia_mcs    12,611  4,118   53           1,885 um2   1,404 um2   6.3%   0.7 min
=============  ======  ======  ===========  ==========  ==========  =====  ========

The top's count leaves out the five partition instances. Cell areas are
Yosys's, SRAM areas the LEF sizes. The lane has nearly twice the 24,000 cells that the
plan estimated and is close to its 48,000-cell limit. About 4,600 of its cells
are inverters and 2,200 are buffers.

Partition outlines
------------------

The outlines follow from the synthesized area once every flop is an
``SDFHx1`` (0.3645 um2 in place of 0.2916 um2), at the planned starting
utilization. Each dimension is of the form 0.024 + 0.096n um, a whole number
of 0.054 um sites wide and an even number of 0.270 um rows tall. The core
leaves one row free at the north and south edges, because the outermost rails
get no vias to the M5 straps there (the supply check failed on row 0 when the
core filled the die).

===========  =========  ===========  ==============  ===================  ===========
Level        Cells+SRAM  Target      Core needed     Die                  Core util.
===========  =========  ===========  ==============  ===================  ===========
mcs_lane     6,528 um2  54%          12,088 um2      110.808 x 109.080    54.3%
mcs_surface  10,405 um2  52%         20,010 um2      94.392 x 212.760     51.9%
===========  =========  ===========  ==============  ===================  ===========

The lane stays square. The surface keeps the planned width of 94.4 um, which
leaves two 13.8 um channels for the bank pins between the bank pairs, and takes
the area in height.

Neither partition fits the planned outline (82 x 82 um and 94 x 176 um). The
lane column is now 2 x 109.08 + 12 = 230 um tall, so the top's die of about
350 x 190 um must be planned again before the top floorplan is written.
