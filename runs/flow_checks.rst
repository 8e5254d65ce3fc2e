Checks of the flow on faulty inputs
===================================

The flow through global placement must stop on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro placement and an unconnected
supply. Each fault below was put into the lane's global placement database
(``3_3_place_gp.odb``) in a session of its own, and the flow's own check script
was then sourced as the flow sources it.

======================================  ==========================  ===========================================================
Fault                                   Check                       Result
======================================  ==========================  ===========================================================
``get_ports`` of a port that is absent  ``check_constraints.tcl``   ``[WARNING STA-0366] port 'no_such_port' not found``, then ``Constraint check: the SDC gave 1 warnings``
``res_*`` left without delays           ``check_constraints.tcl``   ``Constraint check: 65 ports have no delay, first res_data[0]``
``u_state`` moved 5 um west of the die  ``check_macros.tcl``        ``macro u_state.u_macro is PLACED`` and ``lies outside the core``
``VDD`` of one cell disconnected        ``check_supply.tcl``        ``[ERROR PSM-0069] Check connectivity failed on VDD``
======================================  ==========================  ===========================================================

The unmodified database passes all four. The first try of the second fault
only unset the output delays of ``res_*``, and ``check_setup`` did not count
them, since it reports inputs without a delay but not outputs. The constraint
check now also reads back the SDC as written and stops on any port without a
delay.

The floorplan check
-------------------

``make -f flow/flow.mk check-floorplan-selftest`` runs
``scripts/check_floorplan.py`` on the placed design, which must pass, then on a
copy of the DEF with one configuration pin moved to the north edge and with
``MAX_ROUTING_LAYER`` set to M6, which must both fail::

    Self-test: a copy with 1 south pin moved to the north edge must fail
      FAIL  cfg_* rst_n scan_* on the south edge: 154 pins, 1 misplaced, first cfg_addr[0]
    Self-test: MAX_ROUTING_LAYER = M6 must fail
      FAIL  MAX_ROUTING_LAYER is M5: MAX_ROUTING_LAYER = M6
    Self-test passed: moved pin caught, changed setting caught
