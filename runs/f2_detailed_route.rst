Second full pass (F2)
=====================

F2 repeated F1 on the same RTL (commit fc2ecb1) with the floorplan fix that put every RAM pin on an M4 track (commit 2bfa475), from the floorplan on, on 8 threads.
The RAM pins routed, but detailed routing did not finish within the session.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - floorplan, grid, scan swap
     - 230
     - die 242.082 x 174.150 um, core 237.762 x 169.830 um, 1,918 of 1,918 RAM pins on M4 tracks
   * - global placement, resize, detailed placement
     - 1,203
     - 61,103 cells in rows, 49.0% utilization
   * - clock tree
     - 108
     - 278 leaf buffers moved to their flops, 49 of them cut into pieces; 18 delay buffers taken out; RAM clock pins on register leaves
   * - scan stitching
     - 135
     - chains 0 to 7 with 1,600 or 1,601 flops on ``core_clk`` (4,676 to 9,560 um of chain wire each), chain 8 with 88 flops on ``ring_clk``
   * - repair after the tree
     - 300
     - hold repair stopped with RSZ-0064 at -38.5 ps
   * - global route and repair
     - 1,049
     - no overflow, 715,072 um of wire, 69,267 nets
   * - detailed route, first try
     - 1,526
     - stopped with DRT-0255 on ``core_clk``
   * - detailed route, second try
     - about 4,600, stopped by hand
     - 28,117 violations after the first iteration (47 minutes), 21,157 at 30% of the second, up to 29 GB of memory

Timing from the flow's own reports (setup at the slow corner, hold at the fast one, ps):

.. list-table::
   :header-rows: 1

   * - point
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
   * - clock tree built
     - -121.6
     - -6,653.8
     - -86.0
     - -41,557.1
   * - repaired after the tree
     - -18.4
     - -18.4
     - -38.5
     - -426.6
   * - global route, before repair
     - -117.6
     - -5,042.1
     - -38.7
     - -451.5
   * - global route, repaired
     - -0.9
     - -2.1
     - 5.0
     - 0

Global route used 32% of M2, 30% of M3, 25% of M4, 10% of M5, 17% of M6 and under 1% of M7, with no overflow on any layer (``runs/images/f2_global_route_congestion.png``).

Detailed routing
----------------

The first try stopped on the ``core_clk`` pin alone, which the floorplan had placed by its centre on the M5 pitch, 12 nm off the M5 tracks:

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net core_clk in worker of routeBox ( 119700 171570 ) ( 123690 174150 ).
   Error: detail_route.tcl, 12 DRT-0255

The detailed-route stage now moves any pin that lies off its layer's tracks onto the nearest one (commit 69f1409 moved ``core_clk`` by 12 nm), and the floorplan of the frozen RTL puts the pin on a track itself.
The second try started again from the global route.
Its first iteration took 47 minutes and left 28,117 violations, most of them on M2 and M3:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    339      0    222      0     25      0      5      0
   EOL                  0   1534      0    289      0    142      0     18      0     10      0      1
   Metal Spacing      142    680      0   1554      0    513      0    111      0     45      0      2
   Recheck             30   4510      0   2964      0    705      0    113      0     45      0     17
   Short                0   2791    137    783     14    472     18     91      0     19      0      1
   eolKeepOut           0   7950      0   1059      0    658      0     78      0     27      0      3

The second iteration had brought the count to 21,157 at 30% of its windows after 19 minutes, when the run was stopped: at that pace the router would have needed several more hours, which the session did not have, and no database is written before it ends.

The layers above M4 carry little (M5 10%, M7 under 1%), while M2 and M3 hold the pin access of 61,000 cells at 49% utilization and most of the violations.
The router writes its markers only at the end, so where the violations lie is not known yet.
A count of the cell area in 10 um bins of F2's global-route database shows how the logic is packed: the RAM row fills the south half of the core, and the band above it holds its cells at 50% to 77% of the bin area (136 of the 326 bins at 50% or more, 8 above 70%, the densest at x 150 to 160 um, y 150 to 160 um, near the root clock gates, and along the west edge beside the 179 input pins).
The placement density was set to 0.60, and the tree, the hold buffers and repair added the rest.
The next run should read the router's marker report and the M2 congestion against this density map before changing the layer adjustments (the platform's 0.25 on M2 to M7), the placement density or the padding of the dense cells.

Not run in F2: the end of detailed routing, the ECO, the final views, the GDS, the sign-off run and the own scripts on a final netlist.
The pin fix of the first try and the margin fix of F1 are in the flow that the frozen RTL takes next.
