Runs
====

Every flow run that decided something has a record in this folder.
The table gives each run's last stage and its figures at that stage, setup at SS (0.63 V, 100 C) and hold at FF, both with the specification's uncertainty and 5% derates, placement parasitics estimated from the layout.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - P1
     - working tree before a9d9899
     - global placement
     - -261.5
     - -147.8
     - -11.8
     - not routed
     - not routed
     - 9,756
     - :doc:`p1_p2_first_placement`
   * - P2
     - 19a626e
     - detailed placement
     - -352.8
     - -90.8
     - -13.3
     - not routed
     - not routed
     - 9,746
     - :doc:`p1_p2_first_placement`
   * - P3
     - 96971c3
     - detailed placement
     - -9.1
     - -0.009
     - -13.1
     - not routed
     - not routed
     - 9,572
     - :doc:`p3_pipelined_rtl`

   * - P4
     - 48630dc (frozen)
     - detailed placement
     - 12.0
     - 0
     - -13.7
     - not routed
     - not routed
     - 9,614
     - this table (the CI flow on 4 threads)
   * - P5
     - three columns (0422d4e)
     - detailed placement
     - -4.3
     - -0.004
     - -12.6
     - not routed
     - not routed
     - 8,369
     - :doc:`p5_p7_size_candidates`
   * - P6
     - 48630dc, kit adder map
     - detailed placement
     - -98.0
     - -1.697
     - -14.1
     - not routed
     - not routed
     - 9,266
     - :doc:`p5_p7_size_candidates`
   * - P7
     - three columns, kit adder map
     - detailed placement
     - -51.9
     - -0.066
     - -13.4
     - not routed
     - not routed
     - 7,989
     - :doc:`p5_p7_size_candidates`
   * - F1
     - fc2ecb1
     - global route (detailed route stopped)
     - 0.0
     - 0
     - 5.2
     - 0
     - not routed
     - 10,836
     - :doc:`f1_first_full_pass`
   * - F2
     - fc2ecb1
     - global route (detailed route unfinished)
     - -0.9
     - -0.002
     - 5.0
     - 0
     - 28,117 after the router's first iteration
     - 10,845
     - :doc:`f2_detailed_route`
   * - F3
     - 48630dc (frozen)
     - global route
     - -1.0
     - -0.002
     - 5.2
     - 0
     - not routed
     - 10,961
     - :doc:`f3_frozen_rtl`
   * - F4
     - 48630dc (frozen)
     - final, without the ECO (sign-off run)
     - -7.8
     - -0.008
     - -8.0
     - 0
     - 1 after the router's 30th iteration; M6.W.2 in the kit's deck
     - 10,987
     - :doc:`f4_routed`
   * - F5
     - 48630dc (frozen)
     - final, without the ECO (sign-off run)
     - 1.6
     - 0
     - -8.8
     - 0
     - 0 after the router's seventh iteration; the sign-off deck judged none in 90 windows
     - 10,919
     - :doc:`f5_grid_and_fixes`
   * - F6
     - 48630dc (frozen)
     - ECO (Vt swaps, flow's extraction); its sign-off run was cut off
     - 5.3
     - 0
     - -1.6
     - 0
     - 0 after the router's seventh iteration (before the ECO)
     - not read
     - :doc:`f6_vt_swap_eco`
   * - F7
     - 48630dc (frozen)
     - final, with the ECO's Vt swaps (sign-off run)
     - 8.1
     - 0
     - -2.0
     - 0
     - 0 after the router's seventh iteration; the sign-off deck judged none in 90 windows
     - 10,945
     - :doc:`f7_port_branch`
   * - F8
     - 48630dc (frozen)
     - final, with the ECO's Vt and RAM clock swaps (sign-off run: SIGNOFF PASS)
     - 8.1
     - 0
     - 0.4
     - 0
     - F7's routed block; the sign-off deck judged none in 90 windows
     - 10,945
     - :doc:`f8_ram_clock_swap`
   * - F9
     - 7a9e0d9 (frozen, three columns)
     - sign-off (SIGNOFF FAIL: hold at FF and slew)
     - 1.3
     - 0
     - -1.5
     - 0
     - 0
     - 9,352
     - :doc:`f9_three_columns`
   * - F10
     - 7a9e0d9 (frozen, three columns)
     - ECO stage (Vt swaps; detailed route clean in six iterations)
     - 9.0 (as routed)
     - 0
     - -1.3
     - 0
     - 0
     - 9,575 (report_design_area 19,502 less 9,927 of RAMs)
     - :doc:`f10_hold_topup`
   * - F11
     - 7a9e0d9 (frozen, three columns)
     - sign-off (SIGNOFF PASS)
     - 3.8
     - 0
     - 3.3
     - 0
     - 0
     - 9,409
     - :doc:`f11_ram_hold_margin`
   * - F12
     - 7a9e0d9 (frozen, three columns)
     - sign-off (SIGNOFF PASS)
     - 9.9
     - 0
     - 5.1
     - 0
     - 0
     - 9,367
     - :doc:`f12_delay_lines`
   * - F13
     - 7a9e0d9 (frozen, three columns)
     - sign-off (SIGNOFF PASS), F12 rebuilt from an empty build folder at 7804b26
     - 9.9
     - 0
     - 5.1
     - 0
     - 0
     - 9,367
     - :doc:`f13_views_rebuilt`
   * - F14
     - 8904514 (three mends)
     - ``slack`` of sign-off alone on the final database: FAIL on one hold endpoint (``scan_in[6]``), ``electrical`` passes
     - 9.7
     - 0
     - -10.2
     - 0
     - 0
     - not read
     - :doc:`f14_f15_rtl_mends`
   * - F15
     - 8904514 (three mends)
     - sign-off (SIGNOFF PASS), F14 through the tree, global route with scan inputs topped up (51cfaab)
     - 10.0
     - 0
     - 5.0
     - 0
     - 0
     - 9,331
     - :doc:`f14_f15_rtl_mends`
   * - T1
     - 48630dc (frozen)
     - repair after the clock tree, from F8's detailed placement database (tree balance)
     - -8.2
     - -0.016
     - 8.3
     - not routed
     - not routed
     - 11,024
     - :doc:`t1_tree_balance`
   * - T2
     - 48630dc (frozen)
     - detailed placement, from F8's scan database (read registers held beside their banks)
     - -62.3
     - -0.070
     - -14.4
     - not routed
     - not routed
     - 9,691
     - :doc:`t2_read_registers`
   * - F8 ECO
     - 48630dc (frozen)
     - ECO with buffers on F8's routed block (4 threads), stopped from outside in the router's second pass
     - 8.1 (estimate before routing)
     - 0
     - 5.0 (estimate before routing)
     - 0
     - 1,041 by the router after its first pass (no DRT-1231); no report written
     - not read
     - :doc:`f8_eco_buffers`

Up to P4, hold is read with ideal clocks before the clock tree, so it says little.
F1 to F15 give their figures at the last stage reached (F4, F5, F7, F8, F9, F11, F12, F13 and F15 from their sign-off runs, F14 from sign-off's ``slack`` check alone, F6 from its ECO stage), with the global route's parasitics at global route and extracted ones after detailed routing.
P4 is the four-column frozen RTL's placement, taken from the flow that CI runs, read with ``make flow-report``.
P5 to P7 are the size candidates, each from its own build folder with ``make flow-report`` (P5 and P7 on 4 threads, P6 on 3).
The T runs are trials of single flow changes from one of F8's databases on 3 threads, each beside a rerun of the same stages with the scripts before the change, read on placement parasitics.
runs/signoff.csv is written by ``signoff run --record`` (``make signoff``).
