Pipelined RTL (P3)
==================

P3 ran the RTL of commit 96971c3, in which the four path groups of P1 and P2 were pipelined, through the same flow to detailed placement on 4 threads.

What changed in the RTL
-----------------------

- ``cutter_pe``: the weight for the next quarter is selected a cycle ahead into its own register, and the 8 x 8 multiply is split into two 8 x 4 partial products and an add, one more stage inside the array.
- ``cutter_gather``: the quarter select is replicated for each bank, and the 128-bit read data is registered in the channel beside its bank before the 4:1 crossbar.
- ``cutter_probe``: each hash bank's read data is compared with the key held beside that bank, so stage 4 holds per-bank results and the return crossbar moves into the table logic, still within the nine stages.
- ``cutter_requant``: the scale multiply is split over more stages.

The bench passes all runs on this RTL, with 35,614 cycles for the sustained test (35,402 before, from the deeper array), and coverage and mutants pass.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - P2
     - P3
   * - synthesized standard cells
     - 62,068
     - 61,680
   * - synthesized cell area (um2)
     - 8,420
     - 8,642
   * - core (um)
     - 236.358 x 168.750
     - 237.708 x 169.830
   * - placed cells (taps and end caps aside)
     - 67,350
     - 60,761
   * - utilization placed
     - 49.3%
     - 48.3%
   * - WNS at SS, global placement
     - -261.5 (P1)
     - -93.1
   * - WNS at SS, detailed placement
     - -352.8
     - -9.1
   * - TNS at SS, detailed placement
     - -90.8 ns
     - -9.1 ps

The worst slack after detailed placement is now inside the 5% of the period (-44 ps) that this stage allows, on one endpoint.
At global placement, before ``repair_design``, 31 endpoints of the gather's channel registers missed by up to 93 ps.

Worst path
----------

.. code-block:: text

   Startpoint: core_reset_n$_DFF_P_
   Endpoint: u_gather.g_bank[2].channel_low[31]$_SDFF_PN0_
        0.0    0.0 ^ core_reset_n$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      29   29.8   87.5   75.8  301.0 ^ place5251/Y (BUFx5_ASAP7_75t_L)
       1   19.3  305.9  186.3  770.2 ^ _096064_/Y (AO32x1_ASAP7_75t_R)
               319.0   35.8  805.9 ^ u_gather.g_bank[2].channel_low[31]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
                             796.9   data required time
                              -9.1   slack (VIOLATED)

The last miss is the registered core reset fanning out to the synchronous reset of the gather's channel registers, with a slow 306 ps slew on the final gate.
Timing repair after the clock tree should close it, but that stage has not run on this RTL yet.

.. image:: images/p3_detail_place.png
   :width: 600

The RAM row runs along the south edge: the two hash stacks at the west, then the feature pairs and the weight pair.
The logic fills the band above it, densest over the feature banks in the centre, as the floorplan plan expects.
