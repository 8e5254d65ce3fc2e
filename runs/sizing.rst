Lane sizing by issue interval
=============================

The lane was synthesized alone for each legal ``ISSUE_INTERVAL`` with the
flow's synthesis settings (Yosys with ``-noabc``, LVT, RVT and SLVT, slow
corner, flops mapped to DFFHQNx1 before the scan swap). The counts are mapped
ASAP7 cells and the area is the cell area without the state SRAM.

==============  ======  ==============  ==================
Interval        Cells   Area (um2)      Against 24,000
==============  ======  ==============  ==================
3               52,840  7,099           2.20 x
4               45,590  6,201           1.90 x
5               45,176  6,130           1.88 x
6               45,312  6,140           1.89 x
==============  ======  ==============  ==================

Interval 5 comes nearest the 24,000-cell estimate, so ``ISSUE_INTERVAL`` is
set to 5 (peak 0.8 path steps a cycle). Only the time blend is shared over
the frame, which is why intervals 4 to 6 differ by less than 1%. At interval 3
the time blend needs a second dot-product unit.

The lane stays about 1.9 times its estimate. The estimate leaves no room for
the exact products that the specification's path step requires: about
eighteen multipliers of 16 x 16 bits or more, among them 21 x 32 for the
variate term and 16 x 32 for the running average, plus 4,300 flops of which
1,150 hold the 4-entry return FIFO of 288 bits. Sharing the Euler update and
strike blend over the frame is the next step that would move the count toward
the estimate. No function was cut or padded to reach it.

The counts were made from the RTL at the commit that introduced this file,
in runs that wrote to ``build/``. After the lane's deep products were split
into pipelined partial products (run record "Lane partition placed after
pipelining the deep products"), the lane synthesized to 48,174 cells and
6,491 um2 at interval 5. The sizing was not repeated for the other
intervals.
