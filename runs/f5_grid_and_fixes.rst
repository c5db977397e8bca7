Grid, clock pin and scan-out fixes (F5)
=======================================

F5 takes the frozen RTL (commit 48630dc) through the flow again with the changes that run F4's sign-off run called for, on 12 threads.
Synthesis is F4's (same key); every stage from the floorplan on ran again.
The flow is that of commit 0050d60 up to detailed routing, and the ECO stage that of commit ca8cb7b.

Changes against F4
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - F4's failure
     - change
   * - static drop 6.1% (VDD) and 15.4% (VSS); rule M6.W.2, 80 markers
     - ``flow/pdn.tcl``: M8 and M9 straps in VDD/VSS pairs, 1.6 um wide and 1.0 um apart, one M8 pair every 16.2 um in the band that the M6 straps leave free and ten M9 pairs across the core; M5-to-M8 stacks of at most four cut rows (commit 0050d60)
   * - one clock pin at 120 ps of slew (a flop hung on a level-3 tree net, 72 um from its driver)
     - ``flow/cts.tcl``: a flop on a net that also drives tree buffers, more than 20 um from the driver, gets a tree buffer of its own (commit 214d258)
   * - the router's one violation, the ``ring_in_data[4]`` pin one M5 track from ``core_clk``
     - ``flow/floorplan.tcl``: ``place_pins`` keeps 1 um either side of ``core_clk`` free (commit 214d258)
   * - four-state check: ``scan_out[7:0]`` unknown after reset
     - ``flow/stitch.tcl``: each chain's end reaches its ``scan_out`` port through an AND with that flop's scan enable, so the port is 0 outside shift (commit 214d258)
   * - setup -7.8 ps, hold -8.0 ps, 63 slew pins (routed, no ECO)
     - ``flow/eco.tcl``: repair on again, with a DRT-1231 recovery that finds the pin's name (commit ca8cb7b)

Commit 214d258 also had M7 straps join M6 to M8. They were dropped before the run (commit 0050d60) because a cut inside a wide M7 strap breaks V6.M7.AUX.2 and its pairs, 0.4 um apart, broke M8.S.8 and M9.S.8; see "Grid" below.

Grid
----

In F4 the grid reached the M6 straps from M8 through M5-to-M8 stacks, whose M6 pads were as tall as the M8 strap (1.6 um).
pdngen dropped every stack whose M6 pad met an M6 strap of the other net, so half of each net's M8 straps had no stack at all (the two VSS straps nearest the north edge among them), and the block's north half reached VSS only over the M5 and M6 straps.
Counted in the databases after the grid stage (``odb``, special wires by layer):

.. list-table::
   :header-rows: 1

   * - grid
     - M8 straps per net
     - stacks to M8, VDD / VSS
     - M8-M9 vias, VDD / VSS
     - tallest M6 shape
   * - F4
     - 6 (3 of VDD and 3 of VSS without a stack)
     - 176 / 135
     - 48 / 48
     - 1.6 um
   * - F5
     - 11
     - 484 / 495 (every crossing)
     - 110 / 110
     - 0.396 um

Static drop was estimated outside the flow, in OpenROAD (``analyze_power_grid``, typical Liberty, one activity of 0.1 on every input, the kit's resistances as the sign-off run's IR step lists them), on run F4's final database with its grid replaced.
These are estimates, not sign-off figures; on F4's own grid the same setup gave 5.9% on VDD, close to sign-off's 6.1%, and 41.6% on VSS, far above sign-off's 15.4%, for a reason not found.

.. list-table::
   :header-rows: 1

   * - grid on F4's final database
     - worst drop VDD
     - worst drop VSS
   * - F4's grid
     - 41.1 mV (5.9%)
     - 291.1 mV (41.6%)
   * - M7 straps, M8/M9 alternating at half a pitch
     - 11.2 mV (1.6%)
     - 22.9 mV (3.3%)
   * - M7 straps, 7 and 8 pairs 0.4 um apart
     - 10.6 mV (1.5%)
     - 14.9 mV (2.1%)
   * - M7 straps, 9 and 10 pairs 0.4 um apart
     - 9.0 mV (1.3%)
     - 12.7 mV (1.8%)
   * - F5: stacks of four rows, 11 and 10 pairs 1.0 um apart
     - 11.9 mV (1.7%)
     - 11.1 mV (1.6%)

The kit's deck (``asap7.lydrc``), run outside the flow on clipped windows of a GDS of the grid stage, gave for the M7 grid 30 V6.M7.AUX.2 markers in one 38 x 35 um window and 15 in another, and 2 each of M8.S.8 and M9.S.8 in every window.
V6.M7.AUX.2 (a V6 cut as wide as its M7 wire) is not among the rules that F4's sign-off run found stock blocks breaking, so it would be judged.
On two windows of F5's grid the deck gave none of M6.W.2, V6.M7.AUX.2, M8.S.8 and M9.S.8; the other markers there are the rules that F4's sign-off run counts as stock (V2.M3.AUX.2, V4.M5.AUX.2, V5.M6.AUX.2, V7.M8.AUX.2), cell shapes cut at the window's edge, and 28 of V8.W.1 where the window's edge cuts through the vias of an M8 strap.
Sign-off's own deck runs on the final GDS only; F5 has not reached it.

Stages
------

Times from ``build/flow/logs/times.txt`` (wall clock, 12 threads; the stages up to global routing shared the machine with run F4's ECO stage and a CI run).

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - floorplan, grid, scan swap
     - 191
     - as F4; pins: none within 1 um of ``core_clk`` (nearest 1.0 um)
   * - global placement
     - 1,009
     - target density raised to 0.54 again (GPL-0302)
   * - resize, detailed placement
     - 234
     - 49% utilization of the core
   * - clock tree, scan stitching
     - 263
     - 2 flops on trunk nets given a buffer of their own (54.7 and 25.0 um from their drivers); chains 0 to 7 with 1,601 or 1,602 flops, chain 8 with 90
   * - repair after the tree
     - 650
     - 2,827 hold buffers
   * - global route and repair
     - 1,131
     - no overflow, 806,884 um of wire; usage M2 43.4%, M3 41.2%, M4 30.2%, M5 15.0%, M6 19.5%, M7 1.1%
   * - detailed route
     - stopped by hand in its seventh iteration, 2 h 23 min in, at the session's end
     - 3 violations after the fifth and sixth iterations, 32.9 GB peak; no database written

Timing from the flow's own reports (setup at the slow corner, hold at the fast one, ps):

.. list-table::
   :header-rows: 1

   * - point
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
   * - clock tree built
     - -127.2
     - -15,743.4
     - -79.0
     - -46,182.6
   * - repaired after the tree
     - -36.5
     - -94.9
     - 9.2
     - 0
   * - global route, before repair
     - -68.6
     - -4,987.1
     - -30.6
     - -213.4
   * - global route, repaired
     - 0.1
     - 0
     - 4.8
     - 0

Detailed routing
----------------

The router's own counts, against F4's:

.. list-table::
   :header-rows: 1

   * - iteration
     - F5 violations
     - F5 time (min)
     - F4 violations
   * - 1
     - 21,762
     - about 31
     - 21,850
   * - 2
     - 2,580
     - 46.5
     - 2,564
   * - 3
     - 1,371
     - 30.3
     - 1,469
   * - 4
     - 62
     - 18.0
     - 45
   * - 5
     - 3
     - 6.0
     - 7
   * - 6
     - 3
     - 4.0
     - 7

The three left after the sixth iteration, from the router's report at the fifth:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:VSS net:clknet_0_u_accum.g_site\[6\].row_clk
           bbox = (99.7050, 150.6430) - (99.7200, 150.6770) on Layer M3
   violation type: Short
           srcs: net:VDD net:net7558
           bbox = (153.8070, 127.6930) - (153.8100, 127.7270) on Layer M3
   violation type: Short
           srcs: net:_033456_ net:VDD
           bbox = (29.6070, 139.5730) - (29.6100, 139.6070) on Layer M3

All three meet the grid's M3 shapes, the pads of the M2-to-M5 stacks, which F5 did not change.
The router was set to 30 iterations, and its stubborn-tile passes took 4 to 6 minutes each, so the 24 left would have taken about two hours more than the session had; it was stopped, and no routed database was written.
Since commit 6302ece the router stops after ten iterations (``flow/detail_route.tcl``), and the ECO stage takes what is left.
The first two iterations shared the machine with a CI run.

Checks before the run
---------------------

- ``make own-check-faults`` on the new scripts: 36 cases, all as required, among them the new fault that feeds one ``scan_out`` gate from the core reset (``chain 0 is broken after 4 flops``).
- ``scripts/idle_ratio.py`` with its renaming, on run F4's final netlist: ``TARGET idle_ratio 12.5% <=15% PASS`` (2.595 mW idle against 20.697 mW at full load).
- ``scripts/scan_shift.py`` with the AND pass, on run F4's final netlist: ``scan_shift: PASS, 9 chains, 12903 flops``.
- ``signoff run --early`` on F5's detailed placement (with the M7 grid of commit 214d258): lock, placement, exceptions, constrained and SDC pass.
- ``.ci/run`` on a clean clone of commit b0f9d35 (the M7 grid), with an empty HOME: passed, in about 35 minutes with the machine shared.

Open
----

Detailed routing to its end (at most ten iterations now), the ECO stage, the final stage, the GDS and the full sign-off run of F5, and with them every figure above that is only an estimate (drop, DRC) or a flow figure (timing).
The databases through global routing stand under their content keys; detailed routing must run again.
