Three columns, first full run (F9)
==================================

F9 builds the RTL frozen at three array columns (commit 7a9e0d9) with the flow of commit 33bfb9b, which adds the frozen outline, the read-register placement of run T2 and the clock tree's balance step of run T1.
It ran ``make`` stage by stage on 12 threads from an empty build folder, under the same content keys that ``make signoff SIGNOFF_CORES=12`` uses, and was split between two sessions.
The first built synthesis to global routing (keys ``synth.19367a9ce573c4ce`` to ``global_route.aa6546c2a98a61db`` in ``build/flow/keys``); the second found those keys unchanged and ran detailed routing, the ECO, the final stage, the GDS and the views, then ``make signoff SIGNOFF_CORES=12``.

Figures by stage
----------------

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

Detailed routing
----------------

The first session's detailed routing reached 7 violations after five iterations (2 h 25 min, 27.9 GB) and was stopped in its sixth when that session ended, so it wrote no database.
The next session ran it again from the global route's database under the same key (``make detail_route NUM_CORES=12``).
It repeated the first session's counts exactly and ended clean after nine iterations, in 9,488 s with a peak of 29.9 GB (``build/flow/logs/times.txt``).
The second iteration took 50 minutes, against 34 for the first, while a CI run at the lowest priority shared the machine.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 17154.     34 min
   [INFO DRT-0199]   Number of violations = 2221.      50 min
   [INFO DRT-0199]   Number of violations = 1158.      26 min
   [INFO DRT-0199]   Number of violations = 24.        14 min
   [INFO DRT-0199]   Number of violations = 7.          8 min
   [INFO DRT-0199]   Number of violations = 6.          5 min
   [INFO DRT-0199]   Number of violations = 6.          5 min
   [INFO DRT-0199]   Number of violations = 1.         13 min
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0080] detailed route: 0 violations

ECO
---

The ECO stage ran with buffer repair on (``ECO_BUFFERS`` = 1, commit 8a94a66), for the first time to the router since F6.
On the flow's own extraction of the routed database, setup was +6.3 ps at SS and hold -13.3 ps at FF (TNS -223.9 ps).
The Vt swaps slowed 159 cells and made 4 RAM clock buffers faster, and left hold at -1.5 ps on one RAM input (``u_gather.g_bank[0].u_feature_bank/u_ram/wd_in[68]``), which a design with swaps alone would take into sign-off.
The buffer repair then added 3 slew buffers on 2 nets and 6 hold buffers, and left setup at +3.2 ps and hold at +5.0 ps.

.. code-block:: text

   [INFO FLW-0090] routed: setup WNS 6.3 ps, TNS 0.0 ps at the slow corner; hold WNS -13.3 ps, TNS -223.9 ps at the fast corner
   [INFO FLW-0090] after Vt swaps: setup WNS -964.2 ps, TNS -964.2 ps at the slow corner; hold WNS -1.5 ps, TNS -1.5 ps at the fast corner
   [INFO RSZ-0038] Inserted 3 buffers in 2 nets.
   [INFO RSZ-0032] Inserted 6 hold buffers.
   [INFO FLW-0090] repaired: setup WNS 3.2 ps, TNS 0.0 ps at the slow corner; hold WNS 5.0 ps, TNS 0.0 ps at the fast corner
   [INFO FLW-0103] first-pass check: 1 pins would stop the router
   [INFO FLW-0091] 18 nets to route again
   [INFO FLW-0092] ECO route, call 1: 1068 violations, 71 of them on the 18 nets it routed

The setup figure of -964.2 ps after the swaps is a single endpoint that the slew repair's buffers removed; what it was was not looked into.
The first-pass check found one pin that would have stopped the router (the SE pin of ``u_site.pin_site[2]``), and its net was routed afresh; no DRT-1231 stop occurred.
The router's first call took 33 minutes on 12 threads and up to 30.0 GB.
Of its 1,068 violations, 882 are M1 and M2 spacing against VDD or VSS, the kind that the router counts on reading back a database that detailed routing left clean (``runs/f8_eco_buffers.rst``); 71 touch the ECO's own nets, among them 32 shorts on M2 to M5, and those nets and their neighbours in each violation go to the next call.
The second call routed 34 nets in 32 minutes (peak 31.2 GB) and reported 2,197 violations, 203 of them on its own nets.
A third call would have ended past the session's landing time, and the stage stops with an error if its own nets still carry violations after the third, so the stage was stopped at 06:32.

The two calls' reports (kept outside the repository) explain part of the rise.
Every one of the first call's 1,068 markers appears again in the second call's report with the same type, box and nets, and 1,003 of the second report's entries repeat another entry exactly.
So the router's marker list carries over from call to call within one session, and the stage's count of violations on its own nets after the second call includes the first call's markers on those nets, whether or not the second call cleared them.
Whether the ECO's wires were in fact clean after the second call was not checked, since the stage was stopped before it wrote a database.
A count taken from markers that the call itself wrote, or a fresh DRC check of the routed nets' boxes, would judge each call by what it left, and that is the next step for the buffer ECO (design review R29).

The ECO was then run again with buffer repair off (``ECO_BUFFERS`` = 0, commit a1307e9).
Its Vt swaps give the same figures as above, and with nothing to route the stage no longer clears the one pin that its first-pass check finds; the earlier stage had cleared it, which would have cost a whole-die router call for one net.
It took 390 s.

.. code-block:: text

   [INFO FLW-0090] repaired: setup WNS -964.2 ps, TNS -964.2 ps at the slow corner; hold WNS -1.5 ps, TNS -1.5 ps at the fast corner
   [INFO FLW-0093] detailed route left 0 violations
   [INFO FLW-0091] 0 nets to route again

The final stage extracts the ECO's database afresh and reads setup +6.3 ps at SS and hold -1.5 ps at FF, so the ECO session's -964.2 ps is an artefact of that session's timing after the RAM clock swaps that it tried and took back, and not a path of the layout (``build/flow/reports/final_figures.txt``).

Hold under 5 ps at FF
---------------------

``make clock-report CLOCK_STAGE=final`` lists every endpoint at the fast corner whose hold slack is under the flow's 5 ps margin, on the final database's extraction (``build/flow/reports/final_hold_margin_fast.txt``):

.. code-block:: text

   Hold slack under 5 ps at the fast corner, func mode, extracted parasitics of final (ps): 6 endpoints
      -1.46  u_gather.pin_data[68]$_DFF_P_/QN -> u_gather.g_bank[0].u_feature_bank/u_ram/wd_in[68]
       3.33  u_load.feature_write_row[3]$_DFF_P_/QN -> u_probe.g_bank[2].enable$_SDFF_PN0_/SI
       3.51  u_load.feature_write_data[82]$_SDFF_PP0_/QN -> u_load.voxel[5]$_SDFFE_PN0P_/SI
       3.86  u_probe.pin_data[0]$_DFF_P_/QN -> u_probe.g_bank[0].u_hash_bank/u_ram/wd_in[0]
       4.06  u_gather.pin_data[68]$_DFF_P_/QN -> u_gather.g_bank[1].u_feature_bank/u_ram/wd_in[68]
       4.34  u_probe.pin_data[0]$_DFF_P_/QN -> u_probe.g_bank[1].u_hash_bank/u_ram/wd_in[0]

Four of the six are RAM write-data inputs, driven by one write-data register that fans out to several RAMs of its group, and two are scan inputs, timed in the function mode because the flow's SDC leaves ``scan_en`` free.
The Vt swaps kept no further swap on these paths (their third hold round slowed no cell, and the second RAM clock round made no clock buffer faster), since each candidate swap broke another check's margin or was already at the slowest flavour.
Each needs a hold buffer, which the ECO's buffer repair placed (6 buffers) but could not route, as above.

Clock tree on the routed block
------------------------------

``make clock-report CLOCK_STAGE=final``, extracted parasitics, insertion at the registers' clock pins in ps:

.. list-table::
   :header-rows: 1

   * - branch
     - registers
     - SS min, mean, max
     - SS skew
     - FF min, mean, max
     - FF skew
   * - all ``core_clk`` registers
     - 10,888
     - 398.1, 430.6, 466.6
     - 68.5
     - 230.1, 249.5, 286.7
     - 56.6
   * - free-running
     - 468
     - 426.1, 443.1, 466.6
     - 40.5
     - 246.3, 260.3, 286.7
     - 40.4
   * - gated
     - 10,420
     - 398.1, 430.0, 455.1
     - 57.0
     - 230.1, 249.0, 268.6
     - 38.5
   * - port registers
     - 232
     - 398.1, 437.5, 463.9
     - 65.8
     - 230.1, 255.7, 284.4
     - 54.3
   * - RAMs
     - 10
     - 434.7, 452.2, 473.1
     - 38.3
     - 253.8, 269.3, 287.8
     - 34.0
   * - ``ring_clk`` registers
     - 90
     - 182.1, 187.4, 191.5
     - 9.3
     - 99.7, 102.3, 104.6
     - 4.9

F8's final database read 389.3 to 498.8 ps at SS (109.5 ps) with the same script, so the balance step of run T1 has taken the routed spread at SS from 109.5 to 68.5 ps on a core 8 um narrower and 6 um lower.
The port registers lie within 33.3 ps of the mean at SS.
The latest registers are free-running ones, whose leaves the balance step does not pull earlier.


Sign-off
--------

``make signoff SIGNOFF_CORES=12`` ran at commit 00aa7af, with F9's views committed at cad5b84 (``rebuilt`` compares them with the ones just built).
A first start at commit cad5b84 was stopped after five checks, when ``structure`` failed on the eight top bits of ``out_tdata``, which are zero at three columns by the interface's output beat; commit 00aa7af lists them under ``[[allow]]`` with that reason, and the run was started again.

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 539 s
           fail slew/func/SS: 8 pins over; worst clone12632/A 0.3336 ns (at most 0.32), clone12630/A 0.333 ns (at most 0.32)
           fail slew/func/FF: 10 pins over; worst clone12632/A 0.3521 ns (at most 0.32), clone12630/A 0.3514 ns (at most 0.32)
   FAIL  slack        34 of 36 items passed, 543 s
           fail hold/shift/FF: -0.001456 ns (at least 0), u_gather.pin_data[68]$_DFF_P_/QN to u_gather.g_bank[0].u_feature_bank/u_ram/wd_in[68]; 1 of 23104 endpoints miss
           fail hold/func/FF: -0.001456 ns (at least 0), u_gather.pin_data[68]$_DFF_P_/QN to u_gather.g_bank[0].u_feature_bank/u_ram/wd_in[68]; 1 of 23104 endpoints miss [open: ...]
   SIGNOFF FAIL cutter_sce (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, levels, faults, record

Every other check passed: routing with 0 violations, opens and shorts, the DRC deck on 82 of the die's 408 windows (25,694 markers in 14 rules that stock blocks break too, not judged), LVS, drop 1.62% on VDD and 1.57% on VSS against 2.5%, power 71.8 mW on the sustained test at TT (F8: 77.0 mW), the clocks with port registers within 33.3 ps of the mean at SS, and the goals (sustained test 0.825 of its scaled target, die 39,485 um2, core width over height 1.401).

.. list-table::
   :header-rows: 1

   * - figure
     - F9
     - F8
   * - setup WNS at SS
     - +1.3 ps (``load_tlast`` to ``load_tready``)
     - +8.1 ps
   * - hold WNS at FF
     - -1.5 ps (one RAM input)
     - +0.4 ps
   * - placed cells, sign-off's count
     - 62,364
     - 73,151
   * - cell area
     - 9,352 um2
     - 10,945 um2
   * - utilization of the core
     - 51.6%
     - 52.2%
   * - wire length
     - 538,832 um
     - 663,977 um
   * - power on the sustained test at TT
     - 71.8 mW (leakage 1.40 mW)
     - 77.0 mW (leakage 1.40 mW)
   * - clock skew at SS (sign-off)
     - 68.5 ps
     - 109.5 ps

Sign-off's setup figure at SS (+1.3 ps) is an input-port path from ``load_tlast`` under its 440 ps budget; the flow's extraction gave +6.3 ps for its register paths, and the flow does not time the port budgets the same way.
Sign-off wrote these figures to ``runs/signoff.csv`` (``--record``).

The two failures have one cause.
The slew misses are the inputs of the buffer tree below ``place3533`` (``net3532``, 66 pins, and its neighbours), where the ECO's Vt swaps found no driver to make faster; the buffer repair mended them with 3 buffers on 2 nets.
The hold miss is the RAM input above, where the buffer repair placed hold buffers.
Both wait on an ECO whose buffers route (design review R29 and R30), and stand as pending rows in ``signoff/pending`` for the next run.
