Size candidates (P5 to P7)
==========================

The frozen four-column RTL places 61,979 cells (run F8), 29% over the plan's 48,000.
The earlier column decision compared 48,259 cycles at three columns with 42,000, but the cycle target scales with the column groups, to 57,750 at three columns, so three columns were never out of range.
We therefore built three candidates side by side from commit 271fd52, each in its own build folder with the flow as it stood, through detailed placement and ``make flow-report``:

* P5: ``ARRAY_COLUMNS`` = 3, the synthesis recipe of ``flow/config.mk`` (Yosys's ``-noabc`` pass list, an empty adder map, ABC's speed script, LVT first), 4 threads.
* P6: four columns with the kit's adder map (``FAx1``, ``HAxp5``) in place of the empty one, 3 threads.
* P7: three columns with P6's recipe, 4 threads.

The deep paths of P3 and P4 were the reset fan-out, the gather crossbar wires and the RAM clock-to-output, not the adders, so the recipe for P6 was picked to cut cells in the adder trees of the array and accumulators.
Two more recipes were screened at synthesis only and dropped there, because both gave more cells than the present one: ABC's area script (63,574 cells at four columns) and the area script with the kit's adder map (65,118).

Figures
-------

Setup is at SS with placement parasitics, after ``repair_design`` and detailed placement, with scan flops, clock gates, 5% derates and the specification's uncertainty, on ideal clocks.
Cycles come from the testbench's ``workload`` run on RTL at each column count.

.. list-table::
   :header-rows: 1

   * - figure
     - F8 (frozen, P4)
     - P5
     - P6
     - P7
   * - columns, recipe
     - 4, present
     - 3, present
     - 4, kit adders
     - 3, kit adders
   * - synthesized standard cells
     - 61,847
     - 54,043
     - 60,308
     - 52,263
   * - synthesized cell area (um2)
     - 8,663
     - 7,488
     - 8,183
     - 7,076
   * - placed cells
     - 61,979 (F8)
     - 54,168
     - 61,221
     - 52,984
   * - core at 46% (um)
     - 237.978 x 169.830
     - 230.256 x 164.430
     - 234.792 x 167.670
     - 227.394 x 162.540
   * - die (um2)
     - 42,196
     - 39,585
     - 41,125
     - 38,664
   * - setup WNS, TNS at SS (ps)
     - +12.0, 0 (P4)
     - -4.3, -4.3
     - -98.0, -1,697
     - -51.9, -66.1
   * - violating endpoints
     - 0
     - 1
     - 58
     - 3
   * - hold WNS at FF, before repair (ps)
     - -13.7 (P4)
     - -12.6
     - -14.1
     - -13.4
   * - sustained cycles, target
     - 35,014 of 42,000
     - 47,658 of 57,750
     - 35,014 of 42,000
     - 47,658 of 57,750

The kit's adder map saves 1,500 to 1,800 cells, but ``FAx1`` is slow at SS, and P6 misses on 40 array endpoints and 16 gather endpoints.
P7's second and third misses are array products through ``FAx1`` chains.

The one miss of P5, and the worst of P7, is the same port path: ``core_rst_n`` enters on the west edge and clears ``out_tvalid`` at the east edge in the same cycle, so that the output stream stops sending in the first cycle of a reset.
With 440 ps of input delay that leaves about 390 ps for a wire across the die.

.. code-block:: text

   Endpoint: u_requant.out_tvalid$_SDFFE_PN0P_ (P5)
                      440.0  440.0 ^ input external delay
     4   20.4  137.0   58.5  502.7 ^ input6072/Y (BUFx2_ASAP7_75t_L)
    10   16.0  104.7  114.5  617.3 ^ _88150_/Y (BUFx2_ASAP7_75t_L)
     5    4.9   32.7   38.1  655.3 ^ _88160_/Y (BUFx2_ASAP7_75t_SL)
     6   24.5   71.0   43.4  698.8 ^ load_slew632/Y (BUFx6f_ASAP7_75t_R)
     1   12.1   32.2   85.1  783.9 ^ wire631/Y (BUFx6f_ASAP7_75t_L)
     1    0.6   18.5   53.3  837.2 ^ _90526_/Y (OA21x2_ASAP7_75t_R)
                             833.0   data required time
                              -4.3   slack (VIOLATED)

In P4 this path met, and F8's sign-off gave it +10.9 ps, the tightest port setup of the block.
P5's next endpoint, the gather's bank 2 read register (``u_gather.g_bank[2].channel_low[0]``), has +18.9 ps.

Decision
--------

P5 is taken: three columns with the present recipe.
Its 54,168 placed cells are 7,811 fewer than F8's and 13% over the estimate of 48,000, it meets its cycle target with 18% to spare, and its die of 39,585 um2 is within the 42,200 um2 that the specification allows.
P7 is 1,184 cells nearer the estimate, but it misses by 51.9 ps on three endpoints, two of them in the slow adder cells, so its recipe is not used.

P5 does not meet the bar of 0 ps at this stage that we set for the candidates: it misses by 4.3 ps on one endpoint, the reset pin's wire across the die.
We take it anyway, because the sizing parameter must come as near the planned size as its range allows, and the one miss is a buffered wire that met with the same flow at four columns on a die 7.7 um wider.
The miss is listed in the README until a routed run of the three-column design has closed it.

What was not run
----------------

The candidates were not taken beyond detailed placement, and hold was not repaired at this stage.
The cell counts at the other column count with P5's recipe come from the runs above, not from an estimate.
The bench figures at three columns come from the testbench on RTL; gate-level simulation, coverage and mutants at three columns are run with the frozen RTL (``README.rst``).

.. image:: images/p5_detail_place.png
   :width: 600

P5 after detailed placement: the RAM row along the south edge, the logic band above it.
