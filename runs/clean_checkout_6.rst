Top route ECO with stray registers and clock repeaters
======================================================

This run repaired the detailed route of run ``clean_checkout_2`` again with
the flow of ``7c2496d``: the moves pass's stray register step and clock
repeaters, and the closing pass's guarded hold buffer removal and hold
buffer sizing. It ran ``make top-final`` in a fresh clone of ``f79a83a``
with the changed files of ``7c2496d`` copied in, the build of run
``clean_checkout_5`` copied over and the tracked files dated before it, on
14 threads, beside run ``clean_checkout_7``. The partitions and their
sign-off reports are those of run ``clean_checkout_3``.

Route ECO
---------

The moves pass judged the list's entries as in run ``clean_checkout_5``
(the collector's chain and the read data delays kept, the word gate, word
leaves and valid and ready entries undone, the access gate left), then
handed the one stray register to a leaf beside it and split the west
channel's branch::

    Clock strays: u_result_collector.gen_queue\[1\].read_slot\[2\]$_SDFFE_PN0P_/CLK (67.3 ps of slew, at 480.6 ps) moves from clknet_leaf_41_clk_regs to clknet_leaf_40_clk_regs, 7.8 um away, driver at 458.8 ps
    Route ECO: repeaters, clock_repeater_0_clknet_3_2_0_clk_regs (BUFx12_ASAP7_75t_SL) at 184.5 2.3 um on clknet_3_2_0_clk_regs, 140 um from driver to load
    Route ECO: clock_repeater_0_clknet_3_2_0_clk_regs legalized at 184.5 2.2 um, 0.1 um from its route

The repeater stands in the 9 um gap between the die's south edge and the
surface, halfway along the branch's 233 um route. It routed 20 nets in 32
minutes. On the moved route, timed at the fast corner, the variate valid
register's clock came 28 ps earlier than on run ``clean_checkout_5``'s
(346.7 against 374.9 ps late arrival, mean 296.2 ps), and the stray
register's clock slew fell from 59.9 to 21.2 ps. The repair pass added 10
hold buffers, resized 359 cells and routed 684 nets in 35 minutes, and the
closing pass took one hold buffer off, sized 18 drivers, put four
repeaters on their routes and routed 49 nets in 37 minutes.

=============  ================================  ============  ===============
Pass           Setup, slow                       Hold, fast    Slew pins, SS
=============  ================================  ============  ===============
moves          -126.9 ps at 128 endpoints        -14.1 ps      34
repair         -21.1 ps at 2 endpoints           +9.1 ps       34
closing        +1.7 ps                           +8.9 ps       1
=============  ================================  ============  ===============

After the repair pass only ``u_lane1/cfg_start`` and ``u_lane3/cfg_start``
failed, through a 256.8 ps hop of ``lane_start``'s tree whose load saw
544.7 ps of slew. The closing pass's repeater on that hop
(``repeater_1_net10359``) took them to a pass. Against run
``clean_checkout_5`` (-42.5 ps at 8 endpoints after the repair pass), the
read data and ``sram_address`` paths no longer fail after the repair pass.
At the fast corner 25 pins stayed over the slew limit, 14 of them the loads
of ``net5817``, a BUFx24 with 76 loads in the east band. The VT swap ECO
swapped 40 cells.

Sign-off
--------

The top's sign-off ran in the clone after the project's check of the
power feed points (all three levels match)::

    SIGNOFF FAIL lobelia_mcs (not signed off): 26 passed; failed: levels, record; open: electrical; not applicable: lock, frozen, antenna, rebuilt, faults

Setup passed at +4.5 ps and hold at +8.9 ps, and the clocks check passed
at every corner, the typical corner's clock slew and the fast corner's
port skew among them. DRC, LVS, routing, gate-level simulation and every
function check passed. The electrical check stayed open on 1, 6 and 25
slew pins at SS, TT and FF (``scan_out[8]`` at 322.4 ps, the rest the loads
of ``net5817``, up to 341.9 ps).

The levels check failed on both partitions: no run of their own had
judged their GDS. ``make top-final`` in the clone had merged the
partitions' GDS again, which gave files whose records match the judged
ones in everything but their dates (a record by record comparison that
leaves out the dates of the library and structure headers, shown to fail
on a file with one byte changed). Without the partitions' own runs the
top counted no partition power, so its power (15.7 mW) and its IR check,
which passed at 1.70% at the step table SRAM, are not figures of this
design and are not recorded. The flat timing and clock figures of this
top were not run.
