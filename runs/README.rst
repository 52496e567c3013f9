Runs
====

Each row is one run that reached a stage worth recording. Slacks are at SS (0.63 V,
100 C) in ps, with OCV (5%, 10% on the typical-only macros), 30 ps setup uncertainty
and scan flops in. Clocks are ideal until the clock tree exists, and wires take the
platform's RC estimate until global routing. A dash means the stage has not produced
the figure yet. The record of each run is the file named in the first column.

==================================  ==========  ========  =======  ======  ========  =====  ==========
Run                                 Stage       WNS       TNS      Hold    Overflow  DRC    Cell area
==================================  ==========  ========  =======  ======  ========  =====  ==========
:doc:`lane_trial_place`             placement   +20.3     0        \-      \-        \-     3,390 um2
:doc:`top_trial_floorplan_ir`       floorplan   \-        \-       \-      \-        \-     \-
:doc:`top_trial_place`              placement   +17.2     0        -5.3    \-        \-     4,147 um2
:doc:`lane_route_signoff`           sign-off    -2.4      -3.6     -76.2   0         0      3,493 um2
:doc:`lane_eco_trial`               ECO route   \-        \-       \-      \-        \-     \-
:doc:`top_cts_grt_trial`            global rt.  -18.3     -31.2    -8.1    17,197    \-     4,181 um2
:doc:`top_band`                     global rt.  \-        \-       \-      347       \-     4,179 um2
:doc:`lane_route_signoff_2`         sign-off    +7.0      0        -13.3   0         0      3,522 um2
:doc:`top_route_trial_2`            global rt.  -6.1      -23.4    -17.1   4,121     \-     4,205 um2
:doc:`top_route_3`                  global rt.  -157.4    -34,295  -107.5  32        \-     4,271 um2
:doc:`lane_hold_trials`             ECO         -63.8     \-       +9.2    \-        \-     3,546 um2
:doc:`top_route_4`                  sign-off    -176.0    -31,826  -87.3   25        165    4,273 um2
:doc:`top_tree_trials`              global rt.  -73.9     -2,405   -10.8   94        \-     4,449 um2
:doc:`clean_signoff`                sign-off    -212.7    -31,706  -22.6   45        163    4,272 um2
:doc:`top_bank_lines`               global rt.  -159.7    -1,955   \-      47        \-     \-
:doc:`top_box_spread`               global rt.  -53.5     -168.5   \-      31        \-     \-
:doc:`lane_budget_signoff`          sign-off    +2.8      0        +6.6    0         0      3,505 um2
:doc:`top_route_5`                  sign-off    +6.3      0        -293.5  94        267    4,496 um2
:doc:`top_test_balance`             tree        +2.8      0        +12.7   \-        \-     4,449 um2
:doc:`top_route_6`                  sign-off    -83.7     -3,531   -77.9   114       286    4,507 um2
:doc:`top_route_7`                  sign-off    -50.7     -153     -26.5   125       239    4,527 um2
:doc:`top_route_8`                  sign-off    -27.7     -256     -33.5   98        97     4,656 um2
:doc:`top_route_9`                  sign-off    -74.6     -1,992   -32.8   44        54     4,596 um2
:doc:`top_route_10`                 sign-off    -31.0     -161     -28.1   37        2      4,593 um2
:doc:`top_route_11`                 sign-off    -33.5     -59      -36.2   266       18     4,649 um2
:doc:`top_route_12`                 sign-off    -12.3     -21      -34.8   131       5      4,689 um2
:doc:`release_1_0`                  sign-off    -69.4     -207     -23.3   285       17     4,649 um2
:doc:`top_pin_edge_trial`           global rt.  -75.5     -2,297   -76.0   293       \-     4,566 um2
:doc:`release_1_1`                  sign-off    -3.7      -4       -44.1   367       11     4,632 um2
:doc:`top_eco_close`                ECO route   -554.3    -9,527   -32.8   \-        \-     \-
:doc:`top_supply_eco`               sign-off    -3.7      -4       -44.1   367       11     4,632 um2
:doc:`top_held_eco`                 sign-off    -10.7     -16      -23.9   367       51     4,636 um2
:doc:`top_held_eco_2`               sign-off    -12.5     -20      -18.1   367       2      4,635 um2
==================================  ==========  ========  =======  ======  ========  =====  ==========

Function runs
-------------

==================================  ================================================================
Run                                 Result
==================================  ================================================================
:doc:`rtl_bench_mutants`            12 bench runs pass on the RTL; tuples_per_kcycle 8000,
                                    gather_latency_cycles 10; coverage and mutants pass
==================================  ================================================================
