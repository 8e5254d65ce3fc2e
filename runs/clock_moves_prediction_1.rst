Clock moves on predicted arrivals
=================================

This run tried the route ECO's clock moves, judged on predicted arrivals
(flow of ``7e6ad20``), on two detailed routes of the top before any ECO. The
first is run ``top_route_6``'s, on which the list was tuned and from which
run ``top_eco_5`` was made. The second is run ``clean_checkout_2``'s, the
top that ``make signoff`` built from a clean checkout of ``72189d1``, where
the moves made without looking misfired. Each try ran the moves pass alone
(``ECO_PASS=moves``) and stopped after the incremental global route
(``ECO_STOP_AFTER_GLOBAL_ROUTE=1``), so no figure below is routed. It
decides the step's rules and the clock wire scale of the estimates.

Estimates against the extraction
--------------------------------

Each try first times the registers behind every entry of the list on the
extraction, then on Steiner estimates of every net. A prediction adds the
change in the estimates to the extracted arrival, so what matters is how
the estimates follow a change. The scale below multiplies the platform's
clock wire resistance and capacitance. The mean is that of every register
at the slow corner.

=====  ==========================  ==========================
Scale  Mean, ``top_route_6``       Mean, ``clean_checkout_2``
=====  ==========================  ==========================
—      446.8 ps extracted          449.0 ps extracted
1.0    510.2 ps                    522.6 ps
0.75   427.9 ps                    437.9 ps
0.5    357.4 ps                    366.3 ps
0.3    310.9 ps                    318.2 ps
=====  ==========================  ==========================

The flow takes 0.75 (``ECO_CLOCK_MOVE_WIRE_SCALE`` in the top's settings).
Against one another the groups still scatter. At 0.75 on run
``clean_checkout_2``'s tree the collector's registers estimate 80.8 ps
ahead of their extracted arrival and the access registers 17.5 ps behind
it, while the mean estimates 11.1 ps ahead. Each estimate of the whole
design took about 3 s.

Entries on each tree
--------------------

At the scale of 0.75 the five entries of ``flow/lobelia_mcs/clock_moves.tcl``
came out as below. The arrivals are the predicted mean arrival of the
entry's registers at the slow corner, before and after its moves, and the
slew is the worst estimated clock slew at those registers and the moved
pins.

``top_route_6``::

    entry 1 kept, 270 registers predicted from 505.0 ps to 534.3 ps against a mean of 446.8 ps then 449.8 ps, clock slew from 217.0 ps to 54.4 ps at clkbuf_leaf_58_clk_regs/A, 3 buffers added
    entry 2 undone, 64 registers predicted from 510.0 ps to 496.3 ps against a mean of 449.8 ps then 451.3 ps, clock slew from 26.3 ps to 103.1 ps at u_variate_distributor.u_word_gate.u_cell/CLK
    entry 3 kept, 64 registers predicted from 510.0 ps to 494.9 ps against a mean of 449.8 ps then 449.5 ps, clock slew from 18.2 ps to 35.8 ps at u_variate_distributor.word_sampled\[13\]$_DFF_P_/CLK, 0 buffers added
    entry 4 kept, 3 registers predicted from 499.5 ps to 478.6 ps against a mean of 449.5 ps then 449.5 ps, clock slew from 19.7 ps to 26.1 ps at u_variate_distributor.valid_sampled$_SDFF_PN0_/CLK, 0 buffers added
    entry 5 kept, 49 registers predicted from 515.5 ps to 464.4 ps against a mean of 449.5 ps then 448.9 ps, clock slew from 35.9 ps to 44.0 ps at u_register_file.u_access_gate.u_cell/CLK, 0 buffers added

``clean_checkout_2``::

    entry 1 kept, 270 registers predicted from 523.2 ps to 551.0 ps against a mean of 449.0 ps then 451.8 ps, clock slew from 321.1 ps to 57.3 ps at clkbuf_leaf_61_clk_regs/A, 3 buffers added
    entry 2 undone, 64 registers predicted from 479.3 ps to 466.2 ps against a mean of 451.8 ps then 452.8 ps, clock slew from 24.3 ps to 118.0 ps at u_variate_distributor.u_word_gate.u_cell/CLK
    entry 3 undone, 64 registers predicted from 479.3 ps to 479.4 ps against a mean of 451.8 ps then 451.8 ps, clock slew from 19.0 ps to 110.2 ps at u_variate_distributor.word_sampled\[15\]$_DFF_P_/CLK
    entry 4 undone, 3 registers predicted from 489.8 ps to 465.8 ps against a mean of 451.8 ps then 452.1 ps, clock slew from 25.5 ps to 156.6 ps at u_variate_distributor.valid_sampled$_SDFF_PN0_/CLK
    entry 5 stays, its 49 registers predicted at 411.4 ps, -40.4 ps after the mean of 451.8 ps (late_by 30.0)

On run ``clean_checkout_2``'s tree the valid and ready move, undone here on
a predicted 156.6 ps, routed to 214 ps of clock slew in that run. The
access registers there arrive 40 ps before the mean, so their gate stays,
and that run's setup miss into the step server's SRAM address registers
(-80.7 ps) came from seven hold buffers on the path, not from a late launch.

What the tries show
-------------------

The guard is not exact in either direction. On run ``top_route_6``'s tree
the word gate's move, undone here on a predicted 103.1 ps, had routed in
run ``top_eco_5`` without any clock pin over 53.3 ps at the slow corner, so
the estimate of that net is pessimistic. On run ``clean_checkout_2``'s tree
the valid and ready estimate of 156.6 ps fell short of the routed 214 ps.
The guard therefore only keeps a move from being made, and every result
is judged again on the routed moves pass and in sign-off.

The chain's arrival is not judged. With its two delay buffers the estimates
put the collector's registers 80 to 100 ps after the mean, where in run
``top_eco_5`` they routed within the port window of 53.3 ps. Judged on its
arrival, the chain would have been undone on both trees.

Earlier tries of the same day, with the first form of the rules, found two
faults that the flow of ``7e6ad20`` fixes. A chain grown only while its
prediction lay below the target got no driver at all, since the donor's
leaf buffer, left to drive 20 loads, predicted the registers late already.
And ``insert_buffer`` stops on a netlist changed since the last estimate
(EST-0104), so the estimates are made again ahead of each insertion.

Two later forms
---------------

After the sign-off of run ``clean_checkout_3``, two more forms were tried
the same way on run ``clean_checkout_2``'s detailed route. Moving the leaf
buffers of the valid, ready and synchronizer registers up, instead of the
registers' own pins, put all three leaves on one net and was undone::

    Clock moves: entry 4 undone, 9 registers predicted from 489.8 ps to 505.1 ps against a mean of 451.8 ps then 453.0 ps, clock slew from 116.1 ps to 350.5 ps at clkbuf_leaf_21_clk_regs/A

That form was not kept. An early entry for the register file's read data
registers, whose leaves arrive 17 to 19 ps before the mean on this route,
put one delay buffer ahead of each of the five leaves::

    Clock moves: 1 delay buffers ahead of clkbuf_leaf_0_clk_regs/A, 13 registers predicted from 431.8 ps to 456.1 ps
    Clock moves: entry 6 kept, 42 registers predicted from 431.6 ps to 455.8 ps against a mean of 451.8 ps then 452.1 ps, clock slew from 20.2 ps to 17.3 ps at u_register_file.surface_read_data_sampled\[26\]$_DFF_P_/CLK, 5 buffers added

The early entry type is in the flow since ``e2c56a0``. Routed in run
``clean_checkout_5``, the entry took the top's setup from -34.5 to
-25.5 ps, and the top's list has it since then.
