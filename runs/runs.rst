Runs
====

Timing is at the slow corner with ideal clocks, after placement and the stock
repair. Hold is at the fast corner. Overflow and DRC counts come with global
and detailed routing, which no run has reached yet.

============================  ==========  ========  ===========  =========  ========  =====  ==============
Run                           Stage       WNS       TNS          Hold WNS   Overflow  DRC    Area (cells)
============================  ==========  ========  ===========  =========  ========  =====  ==============
``synthesis_partitions``      synthesis                                                      see record
``lane_place`` run 1          placement   -6.4 ps   -0.13 ns     +0.3 ps                     6,649 um2
``lane_place`` run 2          placement   -76.0 ps  -28.8 ns     +0.1 ps                     6,951 um2
``surface_place_1``           placement   +5.6 ps   0            -2.0 ps                     4,966 um2
``lane_place_3``              placement   -3.5 ps   -0.02 ns     +1.7 ps                     6,714 um2
``flow_checks``               checks                                                         
``flat_trial``                flat                                                           see record
============================  ==========  ========  ===========  =========  ========  =====  ==============
