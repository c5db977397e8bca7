First full pass (F1)
====================

F1 took the RTL of commit fc2ecb1 from an empty build folder through every stage of ``flow/flow.mk`` on 8 threads, with the back-end stages run for the first time in order: clock tree, scan stitching, repair after the tree, global route with repair, and detailed route.
It stopped in detailed routing.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - synthesis
     - 269
     - 8,648 um2 of cells, 9,927 um2 of RAMs
   * - floorplan, grid, scan swap
     - 203
     - die 239.922 x 171.990 um, core 237.762 x 169.830 um
   * - global placement, resize, detailed placement
     - 1,215
     -
   * - clock tree
     - 121
     - 231 leaf buffers moved to their flops, 50 of them cut into pieces of 30 um at most; 17 delay buffers taken out; the ten RAM clock pins hung on the nearest register leaves
   * - scan stitching
     - 122
     - chains 0 to 7 with 1,600 or 1,601 flops on ``core_clk``, chain 8 with 88 flops on ``ring_clk``
   * - repair after the tree
     - 362
     - 3,093 hold buffers
   * - global route and repair
     - 1,225
     - no overflow, 714,410 um of wire, 69,246 nets
   * - detailed route
     - 1,037
     - stopped with 24 DRT-0255 errors, 25 GB of memory

Timing at each stage, from the flow's own reports (setup at the slow corner, hold at the fast one, ps):

.. list-table::
   :header-rows: 1

   * - point
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
   * - clock tree built
     - -97.4
     - -1,284.8
     - -81.7
     - -37,369.3
   * - repaired after the tree
     - -10.7
     - -12.3
     - 9.8
     - 0
   * - global route, before repair
     - -40.3
     - -2,543.6
     - -19.6
     - -94.5
   * - global route, repaired
     - 0.0
     - 0.0
     - 5.2
     - 0

Most of the hold misses after the tree were shift paths from one scan flop's output to the next one's scan input, which the flow's SDC leaves free so that they get repaired; the rest were RAM inputs.

Detailed routing
----------------

The router stopped in its first iteration:

.. code-block:: text

   Failed to find a path between pin u_gather.g_bank\[2\].u_feature_bank/u_ram/rd_out[1] and source aps:
   ( 616 133 3 ) (Idx) / ( 123690 1452 ) (coords)
   [ERROR DRT-0255] Maze Route cannot find path of net u_gather.g_bank\[2\].read_data\[1\] in worker of routeBox ( 119700 0 ) ( 123690 3990 ).
   ...
   Error: detail_route.tcl, 12 DRT-0255

All failures were on pins of feature banks 2 and 3, one in each routing box along the channel between them, and one on ``core_clk``.
Every RAM pin is a 24 nm square on M4 whose centre lies 12 nm above a multiple of 48 nm from the macro's origin, and the M4 tracks lie 12 nm above multiples of 48 nm from the die's origin.
With a margin of four rows (1.08 um) between die and core, the RAMs stood 1.08 um above the die's edge, so every pin of the lower row lay half a pitch off its track, and the router had to reach each one off the grid.
Where the most nets leave a channel (the read and write data of banks 2 and 3, whose registers lie far to the east) it found no way in.
The ``core_clk`` pin stood 24 nm outside the die, because ``place_pin`` takes the pin's centre.

Fix
---

- The margin is eight rows (2.16 um), a multiple of the M4 pitch, so every RAM pin on the core's south edge is on a track, and the upper hash banks go on the first row that keeps theirs on track (1.2 um above the lower ones).
- The ``core_clk`` pin is placed one pin width below the die's edge.
- ``scripts/check_floorplan.tcl`` holds the RAM pins to the M4 tracks (item ``ram_pins``); on F1's database it fails with 1,760 of 1,918 pins off track, and on the new floorplan it passes.

Run F2 repeats the pass with these changes.
Not run in F1: detailed routing to the end, the ECO, the final views, GDS and the sign-off run.
