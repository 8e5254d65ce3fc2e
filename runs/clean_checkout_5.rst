Top route ECO with the read data registers delayed
==================================================

This run repaired the detailed route of run ``clean_checkout_2`` again with
the flow of ``e2c56a0`` and one more clock move entry, not committed at the
time of the run, that delays the register file's read data registers toward
the mean (an early entry, ``early_by 15``, up to three delay buffers a leaf).
It ran ``make top-final`` in the clone of run ``clean_checkout_4``, brought to
``e2c56a0`` with the tracked files dated before the copied build, on 14
threads. The partitions and their sign-off reports are those of run
``clean_checkout_3``.

Route ECO
---------

The moves pass kept the collector's chain, undid the word gate, word leaves
and valid and ready entries as in run ``clean_checkout_3``, left the access
gate, and put one delay buffer ahead of each of the read data registers'
five leaves::

    Clock moves: 1 delay buffers ahead of clkbuf_leaf_0_clk_regs/A, 13 registers predicted from 431.8 ps to 456.1 ps
    Clock moves: entry 6 kept, 42 registers predicted from 431.6 ps to 455.8 ps against a mean of 451.8 ps then 452.1 ps, clock slew from 20.2 ps to 17.3 ps at u_register_file.surface_read_data_sampled\[26\]$_DFF_P_/CLK, 5 buffers added

It routed 16 nets in 22 minutes. The repair pass resized 290 cells, added 6
hold buffers and routed 775 nets in 21 minutes, and the closing pass took
three hold buffers off, sized the same drivers as in run
``clean_checkout_3``, put the same four repeaters on their routes and routed
51 nets in 21 minutes. The route ECO's checks:

=============  ================================  ============  ===============
Pass           Setup, slow                       Hold, fast    Slew pins, SS
=============  ================================  ============  ===============
moves          -124.1 ps at 126 endpoints        -33.7 ps      35
repair         -42.5 ps at 8 endpoints           +5.8 ps       35
closing        -66.8 ps at 9 endpoints           +7.2 ps       3
=============  ================================  ============  ===============

After the repair pass ``read_data[17]`` was at -42.5 ps (-76.3 ps in run
``clean_checkout_3``), and after the closing pass it no longer failed. The
closing pass took the step server's ``sram_address[7]`` and ``[1]`` from
-34.7 and -33.4 ps to -66.8 and -65.9 ps, as it did in run
``clean_checkout_3`` (-33.4 to -61.5 ps). The repeater on ``_04616_``, a net
of 143 um between its ends, is the likely cause, since the closing pass made
no other change on those paths that its log shows, but the paths were not
compared before and after. The VT swap ECO swapped 40 cells::

    VT swap ECO: 40 cells swapped, setup WNS -38.80 ps

Sign-off
--------

The top's sign-off ran in the clone with the ``signoff/pending`` of
``e2c56a0``, whose rows are those of run ``top_eco_5``, after the project's
check of the power feed points (all three levels match)::

    SIGNOFF FAIL lobelia_mcs (not signed off): 23 passed; failed: slack, clocks, record; open: ir, electrical, levels; not applicable: lock, frozen, antenna, rebuilt, faults

The misses::

    fail setup/func/SS: -0.02546 ns (at least 0), u_register_file.access_address[10]$_DFF_P_/QN to u_step_server.sram_address[7]$_DFF_P_/D; 5 of 10532 endpoints miss, by 0.04636 ns in all
    fail slew/func/TT: 62.091 ps (at most 60), u_result_collector.gen_queue[1].read_slot[2]$_SDFFE_PN0P_/CLK; 1 of 4118 pins over
    fail port_skew/func/FF/clk: 0.057753 ns (at most 0.053334), u_variate_distributor.valid_sampled$_SDFF_PN0_/CLK at 0.3533, mean 0.2955; 3 of 166 port registers over
    fail slew/func/SS: 3 pins over; worst wire6852/A 0.3332 ns (at most 0.32), host_rdata[16] 0.3247 ns (at most 0.32)
    fail slew/func/FF: 15 pins over; worst _18137_/A 0.3309 ns (at most 0.32), _18992_/A 0.3306 ns (at most 0.32)

with the IR ``tool:`` rows and the surface's open verdict as before, and the
record check on the changed setup and cell area (3,115.3 um2). Hold passed
at +2.55 ps, and DRC, LVS, routing, gate-level simulation and every function
check passed. Against run ``clean_checkout_3``, setup went from -34.5 ps at
3 endpoints to -25.5 ps at 5, the read data paths no longer fail, and the
clock figures stayed (62.1 ps and 57.8 ps). The entry is in the top's list
since this run.

Flat timing and clock figures
-----------------------------

``make -k flat-timing clock-figures`` in the clone, after the sign-off:
func setup -46.4 ps at the slow corner (``scan_out[11]``, ``[13]``, ``[7]``
on their half period budget, then ``sram_address[7]`` at -25.5 ps), func
hold -21.7 ps at the fast corner (``valid_sampled``, as in run
``clean_checkout_3``), 28 and 23 pins over the slew limit at slow and fast,
tap spread 7.8 ps and 13.0 ps, insertion 517.2 ps, and skew across levels
149.5 ps at slow and 122.3 ps at fast. The scan shift, level figures and
IR spread of this top were not run before this record.
