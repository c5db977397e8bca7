First routed block (F4)
=======================

F4 took the frozen RTL (commit 48630dc) from synthesis to GDS with ``make signoff`` on 12 threads, at commit 48ad68f for the stages up to detailed routing and at commit eb2b53e for the ECO stage and after.
Against F3 it changed the placement and routing settings only (commit 48ad68f): one site of padding on each side of every cell, a target density of 0.50, which the placer raised to 0.54 because the free area allows no less, and global-route adjustments of 0.50, 0.40, 0.25 and 0.15 on M2, M3, M4 and M5 to M7.
The reason was run F2's router, whose first iteration left 28,117 violations, two thirds of them on M2 and M3 beside cell pins, in a logic band packed to 50-77% while the free core was about 37% full.

Stages
------

Times from ``build/flow/logs/times.txt`` (wall clock, 12 threads).

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - synthesis, floorplan, grid, scan swap
     - 449
     - 61,847 cells; die 242.298 x 174.150 um, core 237.978 x 169.830 um
   * - global placement
     - 883
     - movable cells 12,218 um2 with padding, 53.8% of the free area; target density raised to 0.54 (GPL-0302)
   * - resize, detailed placement
     - 194
     - 49% utilization of the core
   * - clock tree, scan stitching
     - 219
     - chains 0 to 7 with 1,601 or 1,602 flops on ``core_clk``, chain 8 with 90 flops on ``ring_clk``
   * - repair after the tree
     - 357
     - 3,248 hold buffers; setup -26.4 ps
   * - global route and repair
     - 838
     - no overflow, 821,946 um of wire; usage M2 43.8%, M3 41.9%, M4 30.6%, M5 15.1%, M6 20.2%, M7 1.5% of the adjusted capacity
   * - detailed route
     - 8,328
     - 1 violation after 30 iterations, 33.7 GB peak
@ECO_ROWS@

Timing from the flow's own reports (setup at the slow corner, hold at the fast one, ps):

.. list-table::
   :header-rows: 1

   * - point
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
   * - clock tree built
     - -129.3
     - -15,559.6
     - -68.1
     - -45,272.5
   * - repaired after the tree
     - -26.4
     - -27.5
     - 9.2
     - 0
   * - global route, before repair
     - -59.6
     - -4,781.0
     - -29.0
     - -541.6
   * - global route, repaired
     - -0.6
     - -0.6
     - 4.4
     - 0
   * - routed, extracted (ECO stage, before repair)
     - -7.8
     - -7.8
     - -8.0
     - -246.3
@FINAL_TIMING_ROW@

Spreading the cells cost timing before global routing (setup -26.4 ps after the tree, against +0.5 ps in F3) and 14% more wire (821,946 um against 721,221), but the repair at global route brought setup to -0.6 ps.

Detailed routing
----------------

The router's own table after its first iteration, against F2's 28,117:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 21850.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    266      0    290      0     40      0      7      0
   EOL                  0      0   1013      0     89      0     99      0     13      0      4      0      0
   Metal Spacing      130      0    475      0    983      0    505      0    187      0     42      0      0
   Recheck             12      0   4143      0   2393      0    602      0    273      0    121      0     32
   Short                0      1   1504     56    416     29    399     30    166      7     67      2      3
   eolKeepOut           0      0   6318      0    413      0    618      0     78      0     24      0      0
   [INFO DRT-0267] cpu time = 05:35:18, elapsed time = 00:29:30, memory = 27227.36 (MB), peak = 29531.32 (MB)

Violations by iteration: 21,850, 2,564, 1,469, 45, 7, 7, 1, and 1 from the sixth iteration to the thirtieth, where the stage stops.
The first three iterations took 29, 53 and 25 minutes; the rest took 25 minutes together.
The one violation left is at the north edge:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:ring_in_data[4] net:core_clk
           bbox = (121.1280, 173.9410) - (121.1520, 174.1500) on Layer M5

The floorplan put the pin of ``ring_in_data[4]`` one M5 track (gap 0.024 um) beside the ``core_clk`` pin, and the clock tree's non-default rule gives ``core_clk`` double spacing (0.048 um).
The ECO stage now moves such a pin by whole tracks (commit 78afaf9), here ``ring_in_data[4]`` by 0.048 um to the west.

ECO stage
---------

The first ECO attempt extracted the routed database in its own session and then routed 1,440 nets again; its router reported 988,798 violations at 30% of its first pass with 34 GB in use, and was stopped.
A probe showed why: ``extract_parasitics`` rewrites the wires that it reads, and the routed database's wire entries fell from 3,490,261 to 644,017 (``odb`` ``dbWire count``) after it.
Since commit eb2b53e a separate OpenROAD session extracts the database and writes the SPEF, and the ECO session reads only the SPEF.
@ECO_TEXT@
