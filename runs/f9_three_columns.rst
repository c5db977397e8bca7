Three columns, first full run (F9)
==================================

F9 builds the RTL frozen at three array columns (commit 7a9e0d9) with the flow of commit 33bfb9b, which adds the frozen outline, the read-register placement of run T2 and the clock tree's balance step of run T1.
It runs ``make`` stage by stage on 12 threads from an empty build folder, under the same content keys that ``make signoff SIGNOFF_CORES=12`` uses, so that the next session picks it up at the first stage whose database is missing.

Figures so far
--------------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis
     - 53,361 standard cells, 7,443 um2, beside 9,927 um2 of RAMs (272 s)
   * - floorplan
     - core 230.040 x 164.160 um frozen, 46.0% of cells and RAMs, width over height 1.401; die 234.360 x 168.480 um (39,485 um2)
   * - global placement
     - every feature read register beside its RAM pins; stage 7 to 8 wires at most 119.8, 110.6, 113.0 and 122.2 um for banks 0 to 3, 8 of 512 over 120 um
   * - detailed placement
     - 53,543 placed cells, 48.3% utilization, setup WNS +5.2 ps and TNS 0 at SS, hold WNS -14.8 ps at FF before repair
   * - clock tree
     - balance target 513.0 ps, registers 466.1 to 531.7 ps after three rounds (59 balance buffers, 5 branches moved up, 1 delay buffer taken out)
   * - repair after the tree
     - setup WNS -7.0 ps, TNS -14.5 ps at SS; hold WNS +8.5 ps at FF (from -92.3 ps and -72.6 ps as built)
   * - global route
     - no overflow (M2 40.8%, M3 39.3%, M4 27.1% used); setup WNS -54.7 ps, TNS -4,245 ps and hold WNS -6.8 ps as routed, then +3.8 ps, TNS 0 at SS and hold -1.5 ps on one endpoint at FF after the repair (670 s)

The detailed placement meets the bar of 0 ps that the size candidates were held to, where P5, the same RTL before the assertion change on 4 threads without the read-register placement, missed it by 4.3 ps on the reset pin's wire (``runs/p5_p7_size_candidates.rst``).

What was not run
----------------

Detailed routing started at the global route's database on 12 threads and took up to 27.9 GB.
It was stopped in its sixth iteration when the session ended, after 2 h 25 min, so it wrote no database, and it runs again from its start in the next session.

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 17154.
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 2221.
   [INFO DRT-0195] Start 2nd optimization iteration.
   [INFO DRT-0199]   Number of violations = 1158.
   [INFO DRT-0195] Start 3rd optimization iteration.
   [INFO DRT-0199]   Number of violations = 24.
   [INFO DRT-0199]   Number of violations = 7.

The first iteration left fewer violations than F4's (21,850) and took about 40 minutes, against 37 to 55 for F6 and F7.
The ECO, the final stage, the GDS, the hand-off views and the sign-off run of F9 are not run yet.
The committed views in ``views/`` are still those of run F8 (four columns), so sign-off's ``rebuilt`` check will fail on F9 until ``make handoff`` has written F9's views and they are committed.
