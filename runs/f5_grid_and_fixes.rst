Grid, clock pin and scan-out fixes (F5)
=======================================

F5 takes the frozen RTL (commit 48630dc) through the flow again with the changes that run F4's sign-off run called for, on 12 threads.
Synthesis is F4's (same key); every stage from the floorplan on ran again.
The flow is that of commit 0050d60 through global routing, and of commit 6302ece for detailed routing, which ran twice: stopped in its seventh iteration at the end of one session, and run to its end in the next.
The ECO stage (commit f39dbb1) did not complete, so the routed database went through the final stage, the GDS and one full sign-off run without the ECO, as F4 did (see "Sign-off run" below).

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
     - 8,601
     - 0 violations after seven iterations, 32.9 GB peak (the first attempt was stopped in its seventh iteration at a session's end)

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

The router's own counts, against F4's (the run to the end, commit 6302ece; its first six iterations repeated the stopped attempt's counts exactly):

.. list-table::
   :header-rows: 1

   * - iteration
     - F5 violations
     - F5 time (min)
     - F4 violations
   * - 1
     - 21,762
     - 34.8
     - 21,850
   * - 2
     - 2,580
     - 48.3
     - 2,564
   * - 3
     - 1,371
     - 27.1
     - 1,469
   * - 4
     - 62
     - 15.9
     - 45
   * - 5
     - 3
     - 4.2
     - 7
   * - 6
     - 3
     - 2.8
     - 7
   * - 7
     - 0
     - 7.4
     - 1

The three violations that the sixth iteration left were M3 wires meeting the M3 pads of the grid's M2-to-M5 stacks (a VSS spacing at (99.7, 150.6) and VDD shorts at (153.8, 127.7) and (29.6, 139.6)); the seventh iteration, on the stubborn tiles, cleared them, and the router stopped there with none.
``check_antennas`` found nothing, as it must without antenna rules in the technology LEF.

ECO stage
---------

The ECO stage of commit f39dbb1 ran on the routed database (log lines ``FLW-0090`` to ``FLW-0097``):

- Extracted in its own session, the routed block read setup +1.6 ps at the slow corner and hold -8.8 ps at the fast one (-239.5 ps in all).
- Repair: 22 slew violations at a 10% margin, 2 setup endpoints (two Vt swaps), 324 hold endpoints and 309 hold buffers; afterwards setup +7.8 ps and hold +5.0 ps on the same parasitics.
- 72,942 unchanged cells were locked while the new ones were legalized, so only 693 nets lost their wires (F4's fourth attempt: 4,431).
- The router's first iteration left 1,987 violations in 39.7 minutes, the second 1,019 in 38.8 minutes. At the start of the third it stopped with DRT-1231 on two pins at once: ``u_accum.g_site[13].row[37]$_DFF_P_/SI`` and ``u_array.g_row[6].g_column[0].u_pe.product_high[8]$_DFF_P_/D``.
- The recovery destroyed the wires of the five nets on each of those cells, two clock nets among them (``clknet_3_6_0_u_accum.g_site[13].row_clk`` and ``clknet_leaf_17_u_array.g_row[0].g_column[0].u_pe.product_clk``). It then started the router over from its first iteration.
- The stage was stopped by hand in that round, about 95 minutes in. The router would have needed at least two more hours, and the session then had no room left for the sign-off run.

A probe outside the flow repeated the stage's repair and legalization on the same database. For the two cells named by DRT-1231 it listed every cell within 0.6 um that shares a row edge with them. The lists were the same before and after the ECO's legalization, so no new or moved cell stood beside either pin. Each pin had one preferred access point in the database.
So this DRT-1231 does not come from the ECO's placement, and its cause was not found.
The router has met none in detailed routing from scratch (F4, F5), only when routing on top of existing wires (F4's ECO attempts and this one).

Sign-off run
------------

As in F4, the routed database went through the final stage (``flow/final.tcl`` with the detailed-route database as its input), the GDS recipe of ``flow/flow.mk`` and one full ``signoff run signoff/cutter_sce.toml -j 12`` (signoff 1.6d), in a separate checkout of commit f39dbb1. The run took 1,598 s.
The final stage's own figures: setup +1.6 ps at the slow corner, hold -8.8 ps at the fast corner (``final_figures.txt``).

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 695 s
           fail slew/func/SS: 25 pins over; worst u_gather.g_bank[2].channel_low[4]$_DFF_P_/D 0.399 ns (at most 0.32), _072393_/Y 0.3866 ns (at most 0.32)
   OPEN  slack        34 of 36 items passed, 700 s
           fail hold/func/FF: -0.008836 ns (at least 0), u_gather.pin_data[50]$_DFF_P_/QN to u_gather.g_bank[1].u_feature_bank/u_ram/wd_in[50]; 95 of 26956 endpoints miss, by 0.2171 ns in all
   OPEN  clocks       13 of 16 items passed, 1328 s
           fail port_skew/func/SS/core_clk: 0.081499 ns (at most 0.044445), u_requant.read_pointer[1]$_SDFFE_PN0P_/CLK at 0.5348, mean 0.4533; 7 of 234 port registers over
   FAIL  drc          3 of 4 items passed, 1334 s
           fail pending/*: nothing fails under the pending row cutter_sce:drc: remove the row
           note: the deck ran on 90 of the die's 450 windows; --seed draws others
           note: 30756 markers lie in 14 rules that stock blocks break too, and are not judged
   FAIL  ir           2 of 3 items passed, 1399 s
           fail pending/*: nothing fails under the pending row cutter_sce:ir: remove the row
   PASS  routing      6 of 6 items passed, 1598 s
   FAIL  record       21 of 22 items passed, 0 s
           fail wire_length_um: 6.6596e+05, recorded as 6.797e+05 (within 1.36e+04)
   SIGNOFF FAIL cutter_sce (not signed off): 23 passed; failed: ir, drc, record; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The same slew, hold and port-skew items fail in the ``shift`` mode, and slew and port skew at TT and FF as well (20 and 23 slew pins; port skew 71.6 and 65.6 ps).
Every other check passed: lock, size, structure, design, bench, coverage, crossings, equiv, placement, mutants, gatesim, grid, lvs, parasitics, corners, macros, power, rtl, exceptions, constrained, sdc, routing and goals.

Against F4:

- ir and drc pass. The new grid mended the drop and rule M6.W.2, in the 90 windows that the deck ran on, and their rows have left ``signoff/pending``.
- The clock pin at 120 ps of slew is gone (the buffer of its own from ``flow/cts.tcl``). In its place, port skew fails: u_requant's control registers (``read_pointer``, ``write_pointer``, ``out_tvalid``, ``stage_valid``, ``queue_count``, 21 sinks in all) are clocked about 80 ps after the reference register, at 0.535 ns.
  In OpenSTA on the final database with its SPEF at SS (a probe outside the flow), the wire from ``clkbuf_3_5_0_core_clk_regs`` (8 loads, 47.6 fF) to their leaf buffer ``clkbuf_leaf_57_core_clk_regs`` takes 51.1 ps, and it reaches the leaf's input with 174.2 ps of slew, so the leaf itself takes 49.8 ps for a 5.7 fF load. The tree's other stages on that path take 21 to 39 ps each, wire included.
  The leaf sits at (224.6, 14.0) um in the die, east of the RAM row and near the ``out_*`` ports on the south edge, while its driver stands at (161.9, 67.0) um in the channel between the feature RAM of bank 3 and the first weight RAM, about 116 um away (Manhattan).
  In the final stage's SPEF the resistance from that driver's output to its three leaves in the south-east (``clkbuf_leaf_55``, ``_56``, ``_57``) is 2.4, 2.8 and 3.3 kOhm, against 0.07 to 1.4 kOhm to its other five loads.
  So the tree builder hung a far cluster of port registers on a level-3 buffer placed between the RAMs; no fix has been made yet.
- Hold fails at the same size as F4's (-8.8 against -8.0 ps) but at other endpoints. 39 are feature RAM inputs, 21 weight RAM inputs, 20 ``u_gather`` ``channel_low`` flops, 10 ``u_site`` ``tile_coords`` flops and 5 in ``u_requant`` and ``u_array``.
  On the worst path, the global-route estimate gave the launching clock 283.9 ps and the RAM's clock 321.5 ps, and routed they are 256.6 and 300.7 ps. The data path got 9 ps faster as well.
- Slew fails on 25 pins at SS, against 63. The worst, 399 ps, is on a net that the global-route estimate put at 295 ps.
- record fails since ``runs/signoff.csv`` holds F4's figures; this run was not given ``--record``, so F4's figures stand there until ``make signoff`` records a run.

Figures of the run (``report.json``): power 76.958 mW, wire length 665,960 um, cell area 10,919 um2, setup slack +1.643 ps, hold slack -8.836 ps, 54,011 timed endpoints.

Layout picture: ``runs/images/f5_final.png``, written by ``flow/final.tcl`` in this final stage.

Own scripts on the final netlist
--------------------------------

``scripts/scan_shift.py`` on the final netlist and ``make -f scripts/targets.mk targets`` (with the sign-off run's folder as ``SIGNOFF_OUT``), in the same checkout:

.. code-block:: text

   scan_shift: PASS, 9 chains, 12903 flops
   TARGET gated_flops 96.2% >=90% PASS                 (synthesized netlist and final database)
   TARGET vt_share 6.6% <=28% PASS
   TARGET placed_cells 61979 <=72000 PASS              (after detailed placement)
   TARGET utilization_floorplan 46.0% 44..48% PASS
   TARGET utilization_place 48.5% 44..60% PASS
   TARGET four_state_rtl 0 =0 PASS
   TARGET four_state_netlist 0 =0 PASS
   TARGET idle_ratio 12.6% <=15% PASS                  (2.606 mW idle against 20.664 mW at full load; 752 names renamed)
   TARGET sustained_netlist 35014 <=42000 PASS

The four-state check on the final netlist passes now that each ``scan_out`` passes an AND with the scan enable (F4's failed on ``scan_out[7:0]``), and its pending row is gone.
``make clock-report CLOCK_STAGE=final`` at the slow corner, extracted parasitics: ``core_clk`` 249.4 to 359.3 ps at 12,813 registers (109.9 ps of skew), port registers 266.3 to 359.3 ps and within 52.4 ps of their mean, the ten RAM clock pins at 363.6 to 370.4 ps, clock pins' slew at most 25.9 ps; ``ring_clk`` 125.0 to 132.2 ps (7.2 ps).
Sign-off's port skew (81.5 ps) and the script's spread (52.4 ps) are measured differently: the script's way is written in ``scripts/clock_report.tcl``, and how sign-off takes its mean was not looked into. Both lie above the limit of 44.4 ps.

Global-route margins for the next run
-------------------------------------

F5's routed database, extracted, read worse than the same run's global-route estimate: hold at the fast corner 13.6 ps worse (-8.8 against +4.8 ps), and slew up to 35% higher (``_072393_/Y`` 290 ps estimated, 387 ps extracted).
On the worst hold path the estimate gave the launching clock 283.9 ps and the RAM's clock 321.5 ps, and routed they were 256.6 and 300.7 ps; the data path was 9 ps faster as well.
``flow/global_route.tcl`` therefore repairs with margins over its estimate, run on F5's databases up to the clock tree (their content keys unchanged):

- A first try (commit 613ae86) kept slew 30% under the limit, a setup margin of 5 ps and a hold margin of 22 ps. Slew repair found 106 violations and inserted 188 buffers; setup repair reached +5.1 ps at 254 endpoints (413 cells resized, 63 buffers).
  The hold margin put 12,719 endpoints under repair, and 200 iterations later the worst stood at +6.75 ps on the way to 22 ps, so that run was stopped.
- The hold margin is back at 5 ps, with the slew and setup margins kept, and the routed hold misses are left to the ECO stage.

Run with these margins (commit 9da581d) from F5's databases up to the clock tree, on 12 threads beside a CI run, the stage took 982 s and wrote its database without overflow.
Slew repair inserted 188 buffers on 90 nets, setup repair resized 413 cells (+5.1 ps), and hold repair found 132 endpoints and inserted 107 buffers.
After the incremental route the estimate read setup +5.1 ps and hold +1.2 ps, and the design area was 21,103 um2 (52% of the core).
That database stands under its content key for the next detailed routing; it has not been routed, so whether its slew margin holds once routed is not known, and its hold, 3.6 ps below F5's at this stage, will leave the ECO more to repair.

Checks before the run
---------------------

- ``make own-check-faults`` on the new scripts: 36 cases, all as required, among them the new fault that feeds one ``scan_out`` gate from the core reset (``chain 0 is broken after 4 flops``).
- ``scripts/idle_ratio.py`` with its renaming, on run F4's final netlist: ``TARGET idle_ratio 12.5% <=15% PASS`` (2.595 mW idle against 20.697 mW at full load).
- ``scripts/scan_shift.py`` with the AND pass, on run F4's final netlist: ``scan_shift: PASS, 9 chains, 12903 flops``.
- ``signoff run --early`` on F5's detailed placement (with the M7 grid of commit 214d258): lock, placement, exceptions, constrained and SDC pass.
- ``.ci/run`` on a clean clone of commit b0f9d35 (the M7 grid), with an empty HOME: passed, in about 35 minutes with the machine shared.
- After the run: ``.ci/run`` on a clean clone of commit 6abd36a, with an empty HOME: passed, in about 28 minutes beside the global-route run.

Open
----

- ``make signoff`` end to end: the ECO stage has not completed on a routed database in five attempts (F4's four, F5's one), each stopped by DRT-1231 or by hand.
- Hold (-8.8 ps, 95 endpoints), slew (25 pins) and port skew (81.5 ps, u_requant) at sign-off.
- The cause of DRT-1231 on pins beside which nothing changed.
