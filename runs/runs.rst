Runs
====

Timing is at the slow corner, hold at the fast corner. Placement runs have
ideal clocks and the stock repair; routed runs are sign-off's figures on
extracted parasitics. Overflow is global routing's total, DRC the sign-off
deck's count on the GDS.

==============================  ==============  ========  ========  ========  ========  =====  ============
Run                             Stage           WNS       TNS       Hold WNS  Overflow  DRC    Area (cells)
==============================  ==============  ========  ========  ========  ========  =====  ============
``synthesis_partitions``        synthesis                                                      see record
``lane_place`` run 1            placement       -6.4 ps   -0.13 ns  +0.3 ps                    6,649 um2
``lane_place`` run 2            placement       -76.0 ps  -28.8 ns  +0.1 ps                    6,951 um2
``surface_place_1``             placement       +5.6 ps   0         -2.0 ps                    4,966 um2
``lane_place_3``                placement       -3.5 ps   -0.02 ns  +1.7 ps                    6,714 um2
``flow_checks``                 checks
``flat_trial``                  flat                                                           see record
``partition_route_1``, lane 1   global route                                  146              stopped
``partition_route_1``, lane 2   global route                                  336              stopped
``partition_route_1``, lane 3   detailed route  -30.8 ps            +10.0 ps  0         4,718  stopped
``partition_route_1``, surface  signed off      -13.2 ps  -0.35 ns  -10.2 ps  0         0      5,332 um2
``top_trial_1``                 clock tree      +0.3 ps             +10.0 ps                   see record
``partition_eco_1``, surface    route ECO                                                      stopped
``partition_eco_1``, lane       route ECO                                                      stopped
``top_route_1`` run A           global route    -38.1 ps  -0.11 ns  -126 ps   0                   stopped
``top_route_1`` run B           global route    +1.7 ps   0         +10.0 ps  0                   see record
``top_signoff_1``               signed off      -35.6 ps  -0.58 ns  -30.4 ps  0                3,048 um2
``top_route_2``, lane           signed off      -27.7 ps  -0.09 ns  +8.4 ps   0         0      7,315 um2
``top_route_2``, surface        signed off      -6.5 ps   -0.09 ns  -1.5 ps   0         0      5,280 um2
``top_route_2``, top            signed off      -51.0 ps  -0.36 ns  -25.5 ps  0         4,100  2,759 um2
``top_ir_1``                    IR analysis                                                    see record
``lane_booth_1``, default       placement       -8.0 ps   -0.07 ns  +1.0 ps                    6,685 um2
``lane_booth_1``, Booth         placement       +31.5 ps  0         +0.3 ps                    6,558 um2
``top_htree_1``, M6 to M7       global route                                  148              stopped
``top_htree_1``, M4 to M7       global route                                  0                see record
``top_eco_1``                   route ECO       +1.5 ps             +4.1 ps             822    stopped
``top_route_3``, surface        signed off      -28.7 ps  -0.08 ns  +6.3 ps   0         0      5,520 um2
``top_route_3``, lane           signed off      +2.4 ps   0         +15.5 ps  0         0      7,386 um2
``top_route_3``, top            signed off      -101 ps   -1.69 ns  -44.8 ps  0                see record
``top_clock_1``                 clock tree                                                     see record
``top_route_4``, lane           signed off      +1.1 ps   0         +16.9 ps  0         0      7,393 um2
``top_route_4``, surface        signed off      +11.5 ps  0         +14.5 ps  0         0      5,556 um2
``top_route_4``, top            global route                                  225              stopped
``top_clock_2``                 clock tree                                                     see record
``top_route_5``, surface        signed off      +5.9 ps   0         +15.3 ps  0         0      5,580 um2
``top_route_5``, top            signed off      -104 ps   -4.16 ns  -34.0 ps  233              see record
``top_route_6``, top            signed off      -75.7 ps  -0.50 ns  -39.4 ps  0                see record
``top_eco_2``, first try        route ECO                                                      stopped
``top_eco_2``, second try       route ECO       -246 ps   -6.68 ns  -162 ps                    see record
``top_eco_2``, top              signed off      -20.9 ps  -0.16 ns  +8.6 ps   0         0      3,028 um2
``top_eco_3``, first try        route ECO       -66.1 ps  -0.17 ns  -46.4 ps                   see record
``top_eco_3``, second try       signed off      -27.9 ps  -0.54 ns  +6.0 ps   0         0      see record
``top_eco_3``, top              signed off      -27.8 ps  -0.55 ns  +5.6 ps   0         0      3,032 um2
``top_eco_4``, second try       route ECO       -24.0 ps  -0.07 ns  +3.9 ps                    see record
``top_eco_4``, top              signed off      -11.4 ps  -0.01 ns  +4.3 ps   0         0      3,029 um2
``clean_checkout_1``, lane      signed off      +1.1 ps   0         +16.9 ps  0         0      7,392 um2
``clean_checkout_1``, surface   signed off      +9.0 ps   0         +15.5 ps  0         0      5,580 um2
``lane_configuration_1``        flat timing     -25.4 ps  -0.06 ns  +6.2 ps                    see record
``partition_slew_1``            placement       +18.0 ps  0                                    see record
``top_eco_5``, top              signed off      +3.2 ps   0         +2.8 ps   0         0      3,047 um2
``clean_checkout_2``, top       signed off      -25.9 ps  -0.09 ns  +1.2 ps   148       0      3,121 um2
``clock_moves_prediction_1``    route ECO                                                      see record
``clean_checkout_3``, top       signed off      -34.5 ps  -0.05 ns  +2.4 ps   148       0      3,114 um2
``clean_checkout_4``, top       route ECO       -373 ps   -8.95 ns  -57.0 ps                    stopped
``clean_checkout_5``, top       signed off      -25.5 ps  -0.05 ns  +2.6 ps   148       0      3,115 um2
``clean_checkout_6``, top       signed off      +4.5 ps   0         +8.9 ps   148       0      3,112 um2
``clean_checkout_7``, top       signed off      +4.5 ps   0         +9.4 ps   148       0      3,114 um2
``clean_checkout_8``, top       signed off      +5.2 ps   0         +9.6 ps   148       0      3,114 um2
``clean_checkout_9``, lane      signed off      +4.1 ps   0         +16.4 ps  0         0      7,415 um2
``clean_checkout_9``, top       signed off      +5.1 ps   0         +9.4 ps   148       0      3,115 um2
``clean_checkout_10``, lane     signed off      +4.1 ps   0         +16.4 ps  0         0      7,415 um2
``clean_checkout_10``, surface  signed off      +9.0 ps   0         +15.5 ps  0         0      5,580 um2
``clean_checkout_10``, top      route ECO       -30.2 ps  -0.06 ns  +6.8 ps   298              failed
``top_slew_1``, first start     route ECO       -25.2 ps  -0.04 ns  +4.2 ps                    failed
``top_slew_1``, top             signed off      -23.8 ps  -0.03 ns  +4.2 ps   298       0      3,080 um2
``top_ports_1``                 route ECO                                                      stopped
``hold_pass_lane_1``            route ECO       -8.9 ps             +19.0 ps                   see record
``clean_checkout_11``, lane     signed off      +4.1 ps   0         +16.4 ps  0         0      7,415 um2
``clean_checkout_11``, surface  signed off      +9.0 ps   0         +15.5 ps  0         0      5,580 um2
``clean_checkout_11``, top      route ECO       -44.8 ps            +6.7 ps   298              stopped
``top_hold_1``, top             signed off      -25.8 ps  -0.03 ns  +8.2 ps   298       0      3,081 um2
==============================  ==============  ========  ========  ========  ========  =====  ============
