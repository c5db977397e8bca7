Frozen RTL to global route (F3)
===============================

F3 took the frozen RTL (commit 48630dc) with the floorplan that puts ``core_clk`` on an M5 track (commit dc26c3d) through global routing on 6 threads, beside the end of F2.
It was meant to reach global routing only, so that the next run of the frozen RTL starts its detailed routing from a database whose timing is known.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - synthesis, floorplan, grid, scan swap
     - 438
     - 61,847 cells of 8,663 um2; die 242.298 x 174.150 um, core 237.978 x 169.830 um
   * - global placement, resize, detailed placement
     - 925
     - 48.9% utilization (the CI flow's figure on the same RTL, where placement gave +12.0 ps, run P4)
   * - clock tree, scan stitching
     - 242
     - 272 leaf buffers moved to their flops, 63 cut into pieces; 13 delay buffers taken out; nine chains
   * - repair after the tree
     - 347
     - 1,799 hold buffers
   * - global route and repair
     - 1,260
     - no overflow, 721,221 um of wire, 70,668 nets

.. list-table::
   :header-rows: 1

   * - point (ps)
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
   * - clock tree built
     - -160.7
     - -7,361.2
     - -85.1
     - -50,928.2
   * - repaired after the tree
     - 0.5
     - 0
     - 9.8
     - 0
   * - global route, before repair
     - -66.9
     - -4,333.9
     - -9.0
     - -25.1
   * - global route, repaired
     - -1.0
     - -1.9
     - 5.2
     - 0

Unlike F2, the repair after the tree met both setup and hold, with 1,799 hold buffers instead of F2's unfinished repair.
The frozen RTL therefore reaches global routing within 1 ps of the clock, as the older RTL did, and detailed routing is the next step for both.
Not run in F3: detailed routing and everything after it.
