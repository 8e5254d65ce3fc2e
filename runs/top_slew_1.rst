Slew pass on clock nets, resumed on run clean_checkout_10's route
=================================================================

Run ``clean_checkout_10`` built the top on the mended RTL through the route
ECO's closing pass, and its slew pass stopped on 11 pins over the slew
limit, all on clock nets, with setup at -30.2 ps. This run resumed that
build at the slew pass, with the flow of ``ee74b26``. The messages of
commits ``001a094`` and ``25d7d11`` call that commit ``1e99cef``, its name
before its message was corrected; the two hold the same tree. The slew pass now
splits the clock nets with a load over the limit and, at the top, nets of
several loads, on the route shared by their violating loads
(``route_eco_repeaters.tcl``). The moves, repair and closing passes were
taken as run ``clean_checkout_10`` left them (``ECO_RESUME=slew``), since
the change acts in the slew pass alone.

The build folder was run ``clean_checkout_10``'s, on the same machine. The
checkout's files were dated back before that build, so that make took its
stages as built. Their content differs from ``23b5a90`` only in the route
ECO's scripts and settings and in documents. The command was::

    make -o lane-views -o surface-views top-final ECO_RESUME=slew TOP_CORES=14

First start
-----------

The first start split nets on the route graph that the two-pin repeaters
use. It put ``slew_repeater_0_net8108`` ahead of both loads of the net
that feeds ``res_valid``'s gate, whose hop to ``_19424_/B`` took 89.3 ps of
wire, and ``slew_clock_repeater_0_clknet_3_3_0_clk_regs`` 162 um along the
route from ``clkbuf_3_3_0_clk_regs``, west of the surface, with all ten leaf
buffers behind it. It found no point on ``net6826``, whose graph had broken
into pieces where pin stubs met its wires inside their runs. After a
detailed route of 22 minutes the check read setup -25.2 ps at 4 endpoints,
``res_valid`` -1.5 ps, hold +14.7 ps (slow) and +4.2 ps (fast), and one pin
over the slew limit, ``wire6826/A`` at 531.6 ps, so the pass failed.

Second start
------------

The split now uses a graph that joins each segment end to the segment it
lies on. The pass made three splits::

    slew_repeater_0_net8108 at 335.6 118.7 um, 2 of 2 loads behind it, 98 um of route before it and up to 98 um behind
    slew_clock_repeater_0_clknet_3_3_0_clk_regs at 156.6 190.4 um, 10 of 10 loads behind it, 162 um before and up to 120 um behind
    slew_clock_repeater_1_net6826 at 299.1 110.0 um, 1 of 7 loads behind it, 150 um before and up to 150 um behind

Legalization moved them 0.2, 2.9 and 3.6 um, and one detailed route of
6 nets took 25 minutes and ended with no violation. The check after the pass:

=========================  ==================  ==================
Item                       Closing pass        Slew pass
=========================  ==================  ==================
Setup, slow                -30.2 ps (3)        -23.8 ps (4)
``res_valid``, slow        -30.2 ps            -7.8 ps
Hold, slow / fast          +22.8 / +6.8 ps     +14.7 / +4.2 ps
Pins over 320 ps, slow     11 (531.6 ps)       0 (307.7 ps)
Pins over 320 ps, fast     11 (528.0 ps)       0 (285.8 ps)
=========================  ==================  ==================

The fast hold of 4.2 ps runs from ``u_register_file.last_step[2]``, whose
clock now comes through the new buffer on ``clknet_3_3_0_clk_regs``, so that
subtree arrives a few picoseconds earlier than before (design review
CT12-1). The route ECO wrote its stamp. The VT swap ECO then swapped four
cells, ``wire8109`` on ``res_valid``'s path among them, and stopped with
setup at -24.13 ps and no cell left to swap on the failing paths.

Sign-off
--------

``signoff run signoff/lobelia_mcs.toml -j 14`` said::

    SIGNOFF FAIL lobelia_mcs (not signed off): 27 passed; failed: slack, record; open: ir; not applicable: frozen, antenna, rebuilt, faults

The output setup miss then went into ``signoff/pending``, a run with
``--record`` wrote the run's figures to ``runs/signoff.csv``, and a second
full run on 8 threads, beside the continuous integration run, compared them::

    SIGNOFF OPEN lobelia_mcs (not signed off): 28 passed; open: ir, slack; not applicable: frozen, antenna, rebuilt, faults

The figures below are the same in all three runs.

=================================  ============================================
Item                               Result
=================================  ============================================
Setup, SS, inside the design       +4.0 ps
Output setup, SS                   -23.8 ps at ``scan_out[7]`` from
                                   ``u_lane1/scan_out[3]``, and -1.5 ps at
                                   ``scan_out[15]``, 2 of 121 endpoints
Output setup, TT and FF            +99.2 ps and +152.0 ps
Hold, SS / TT / FF                 +14.7 / +9.3 / +4.2 ps
Data slew, worst                   307.7 / 288.2 / 285.8 ps at SS / TT / FF
Clock slew, TT                     55.5 ps at
                                   ``u_register_file.surface_write_data[5]``
Port skew, ``clk``                 28.2 / 25.8 / 26.4 ps at SS / TT / FF
Port skew, ``host_clk``            138.6 ps (limit 250 ps)
Routing, DRC, LVS                  0 violations, 0 deck violations, match
Power                              155.24 mW
Record                             setup -23.8 ps against the recorded +5.1 ps
                                   in the first run, then recorded anew
IR drop                            13.18% VDD, 14.38% VSS, the ``tool:`` rows
=================================  ============================================

The failing output runs from lane 1's scan output to the top's
``scan_out[7]`` through three buffers: 22 um from the lane's pin into the
channel between lanes 1 and 3, 80 um down the east channel, 80 um to the
die's south-east corner and 130 um along the south edge to the port, 348 um
of route where the channels give 230 um. The port's functional budget is
half the period. ``make htree-layers`` read 249.5 um of the H-tree's nets off
M6 and M7, with the trim buffers' nets counted, and failed as before.

Project figures
---------------

================================  ==========================================
Figure                            Result
================================  ==========================================
Utilization with macros           77.7% (``make figures-lobelia_mcs``)
SLVT share, hold-buffer share     10.1%, 5.34%
Scan shift                        all 22 chains at the top's ports
                                  (``make scan-shift-lobelia_mcs``)
IR drop, partitions spread        1.51% VDD, 1.47% VSS (``make ir-spread``)
H-tree off M6 and M7              249.5 of 951.3 um (``make htree-layers``)
Flat timing, func, slow           setup -14.26 ps at 12 endpoints, hold
                                  +14.67 ps, 14 pins over the slew limit
                                  (worst 409.2 ps)
Flat timing, func, fast           setup +166.56 ps, hold +4.19 ps, 1 pin
                                  over the slew limit (335.5 ps)
Flat timing, shift                hold +14.67 / +4.19 ps, the lanes' input
                                  budgets exceeded as before
Tap spread, slow / fast           14.5 / 25.3 ps (limit 25 ps)
Insertion, slow                   521.7 ps
Skew across levels, slow / fast   163.0 / 146.9 ps (limit 100 ps)
================================  ==========================================

The flat check's worst setup paths end at the variate distributor's input
registers (``valid_sampled`` -14.26 ps, ``word_sampled[40]`` -13.10 ps),
whose input budgets count from the mean of all 28,424 registers in the flat
view, and at ``scan_out[7]`` (-5.55 ps). The top's own registers now span
358.6 to 516.3 ps at the slow corner, where run ``clean_checkout_9``'s
spanned 389.6 to 513.7 ps. The split of ``net6826`` put one buffer ahead of
32 of its 117 sinks (design review CT12-2), and the tap trim of run
``clean_checkout_10`` delays the lanes against the top (CT11-4). Which
registers are earliest was not traced.

Ports pass, run top_ports_1
---------------------------

A ports pass after the slew pass (``route_eco_port_chains.tcl``) lays the
buffer chain of each output port that fails setup along the shortest path
through the channels and routes its nets again. Two starts resumed the
route ECO at that pass on this run's slew pass output. Both moved the three
buffers of ``scan_out[7]``'s chain (348 um of route, 230 um of channel
path) and left the other two failing outputs, whose routes lay within 20%
of their paths.

=========  =====================================  ===============================
Start      Buffers                                Detailed route, violations
=========  =====================================  ===============================
first      on the channels' edges, beside lane    223, 71, 69, 61, 61, then 60
           1's pin row and the surface            from the 5th iteration to the
                                                  10th, 42 GB, stopped
second     at the channels' middles (6 um         188, 62, 62, 61, 61, stopped
           clearance)                             after the 4th iteration
=========  =====================================  ===============================

The router's report of where the violations lay was not written, since
both routes were stopped. The pass stays in the flow, left out
(``ECO_PORT_PASS = 0``), and the build was put back to this run's
databases, which are the top of record.

.. image:: top_slew_1_final.png
   :width: 100%

The picture is the top's final database drawn by
``flow/scripts/layout_image.tcl``.
