First placements (P1, P2)
=========================

P1 and P2 took the first complete RTL through ORFS synthesis and the project's floorplan, grid, scan swap and placement stages with ``make NUM_CORES=8 flow-report``.
P2 used the RTL of commit 19a626e; P1 ran on the working tree shortly before commit a9d9899 and reached global placement only.

Figures of P2
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized standard cells
     - 62,068 (11,699 flops, 130 clock gates)
   * - die, core (um)
     - 238.518 x 170.910, 236.358 x 168.750
   * - placed cells (taps and end caps aside)
     - 67,350
   * - utilization, cells and RAMs over the core
     - 46.0% at the floorplan, 49.3% placed
   * - WNS, TNS at SS
     - -352.8 ps, -90.8 ns
   * - stage times on 8 threads
     - synthesis 284 s, floorplan 29 s, grid 140 s, scan swap 40 s, global placement 740 s, repair 88 s, detailed placement 172 s

The placement looked like that of P3 (picture in :doc:`p3_pipelined_rtl`), with the RAM row along the south edge and the logic in the band above it.

Worst paths
-----------

The violating endpoints fall into four groups, all in the RTL rather than in the placement:

.. list-table::
   :header-rows: 1

   * - group
     - worst slack (ps)
     - cause
   * - ``u_gather.row_data`` (stage 8)
     - -352.8
     - the 4:1 quarter select fans out from one register to 64 multiplexer bits through 400 ps of buffers, then crosses to the array through five wire buffers
   * - ``u_array ... u_pe.product`` (P1)
     - -261.5
     - the quarter tag selects one of four weights in every PE (300 ps of buffering on its fan-out), and the 8x8 multiply follows in the same stage
   * - ``u_probe.voxel``, ``table_hit``, ``table_any_hit`` (stage 4)
     - -232 (P1), -198 (P2)
     - the hash RAM's clock-to-output of 240 ps (with its 10% derate), then the return crossbar, the 24-bit compare and the table write with its clock-gate enable
   * - ``u_requant.product_low1`` (P1)
     - -190
     - the scale multiply in one stage

The tool's own line for the worst path of P2:

.. code-block:: text

   Endpoint: u_gather.row_data[14]$_DFF_P_
   ...
        0.0    0.0 ^ u_gather.stage7[10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       10   37.4  170.3   70.6  174.9 ^ place14608/Y (BUFx3_ASAP7_75t_L)
       15   34.5   27.4  135.2  556.1 v wire16401/Y (BUFx16f_ASAP7_75t_R)
        1    0.6   23.7  151.1  781.0 v _079261_/Y (OA211x2_ASAP7_75t_R)
                43.4   12.7 1191.5 v u_gather.row_data[14]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                            838.6   data required time
                           -352.8   slack (VIOLATED)

Decision
--------

The placement itself is sound: the RAM row, the keep-outs and the pins pass the floorplan check, and the outline follows from 46% utilization at 1.40:1.
The misses are logic depth and select fan-out in four places, so the fix goes into the RTL before any further placement.
The PE takes its weight select off the multiply path, the gather replicates the quarter select, the probe's stage 4 is restructured within its nine stages, and the requantizer's multiply is split.
The synthesized size, 62,068 cells against the plan's 41,000 to 44,000, is reported in the specification with the ``ARRAY_COLUMNS`` decision.
