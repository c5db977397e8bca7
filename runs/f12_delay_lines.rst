Delay lines of small buffers for the idle power (F12)
====================================================

F11 signed off the three-column RTL (commit 7a9e0d9) with SIGNOFF PASS, and every own target passed but the idle ratio, 15.7% against the specification's 15% (``runs/f11_ram_hold_margin.rst``).
F12 finds where the idle power goes, changes the clock tree's delay lines, and runs the block again from the tree on.
It reuses F11's databases through detailed placement under the same content keys (``synth.19367a9ce573c4ce`` to ``detail_place.7fe605fb44f7c816``, built from an empty folder in F11's session on 12 threads), and runs every later stage in this session on 12 threads from commit 1481c60.

Idle power of F11 by group
--------------------------

``make idle-breakdown`` (``scripts/idle_breakdown.py``) reads the idle-ratio check's netlist and the two windows' activity, times each instance's power at TT in OpenSTA, and sums it by group.
On F11's final netlist:

.. code-block:: text

   group                       cells   idle mW   load mW  of idle
   tree builder's buffers       2501     1.019     3.939    38.4%
   delay lines                   115     0.552     0.819    20.8%
   RAM clock buffers              10     0.202     0.202     7.6%
   other clock-tree buffers        1     0.000     0.000     0.0%
   clock gates                   144     0.026     0.105     1.0%
   gated registers             10483     0.032     4.522     1.2%
   free-running registers        495     0.678     0.690    25.5%
   other logic                 49397     0.145     6.657     5.5%
   standard cells              63146     2.653    16.934    15.7% of load
   # masters of delay lines: BUFx12_ASAP7_75t_L 115

The clock gates work: behind them the 10,483 gated registers draw 0.032 mW at idle against 4.522 mW at full load.
What runs at idle is the free-running part of the tree (the root tree up to the gates, the free-running registers and the RAMs' clock pins), the 495 free-running registers themselves, and the delay lines.
The tree builder pads the free-running branches with chains of its tree buffer to the latency of the gated ones, and the balance step adds more of the same cell, so 70 of the 115 BUFx12 on delay lines toggle at idle.
Most of a BUFx12's power is its own internal power, and a buffer inside a delay line drives one or two inputs a few micrometres away, so it needs delay and not drive.

With the masters of 110 of those buffers swapped to BUFx2 in F11's final netlist and the same activity, before any layout was built, the ratio read 13.7% (2.242 against 16.361 mW), and with BUFx4 14.1%.

The change
----------

The clock-tree stage (``flow/cts.tcl``, section "Delay lines") makes every delay or balance buffer that drives only tree buffers or clock gates, at most three of them and within 15 um, a BUFx2_ASAP7_75t_L, and one whose loads outgrow that a BUFx12 again.
It does so right after the tree is built, before the delay chains are trimmed, and before each balance round, so that the trimming and the balance measure the delays that these cells give.
Balance buffers are created as BUFx2, except the last of a register group's own chain, which drives registers and stays BUFx12.
The RTL, the clock gates, the tree builder's settings and every other stage are unchanged (design review R40).

.. code-block:: text

   [INFO FLW-0057] delay lines, after the tree: 44 delay and balance buffers of BUFx2_ASAP7_75t_L, 30 of BUFx12_ASAP7_75t_L
   [INFO FLW-0052] 15 delay buffers taken out of the tree
   [INFO FLW-0056] balance round 1: target 519.2 ps, registers 437.1 to 563.8 ps, 6 branches moved up, 1 delay buffers taken out, 65 buffers of 26.9 ps inserted
   [INFO FLW-0057] delay lines, before balance round 2: 94 delay and balance buffers of BUFx2_ASAP7_75t_L, 29 of BUFx12_ASAP7_75t_L
   [INFO FLW-0056] balance round 2: target 519.2 ps, registers 479.8 to 524.8 ps, 0 branches moved up, 0 delay buffers taken out, 27 buffers of 26.9 ps inserted
   [INFO FLW-0057] delay lines, before balance round 3: 121 delay and balance buffers of BUFx2_ASAP7_75t_L, 29 of BUFx12_ASAP7_75t_L
   [INFO FLW-0056] balance round 3: target 519.2 ps, registers 483.8 to 530.0 ps, 0 branches moved up, 0 delay buffers taken out, 10 buffers of 27.2 ps inserted

A BUFx2 stage gives 26.9 ps at SS on placement parasitics against 29.9 ps for a BUFx12, so the delay lines hold 160 buffers against F11's 115.
After the third round the registers' latencies span 483.8 to 530.0 ps (F11: 466.1 to 531.7 ps).
The 29 delay buffers that stay BUFx12 drive wires longer than 15 um or more than three loads.

The post-tree netlist gave a first reading of the target, through the same script as the final one: 14.6% (2.413 mW against 16.529 mW), with the delay lines at 0.334 mW at idle.

.. code-block:: text

   group                       cells   idle mW   load mW  of idle
   tree builder's buffers       2501     1.002     3.912    41.5%
   delay lines                   160     0.334     0.471    13.8%
   RAM clock buffers              10     0.202     0.202     8.4%
   free-running registers        495     0.678     0.690    28.1%
   standard cells              61865     2.413    16.529    14.6% of load
   # masters of delay lines: BUFx2_ASAP7_75t_L 131, BUFx12_ASAP7_75t_L 29

Tree repair and global route
----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - F12
     - F11
   * - after the tree, before repair
     - setup -81.0 ps, hold -57.9 ps
     - setup -92.3 ps, hold -72.6 ps
   * - after the post-tree repair
     - setup -7.2 ps, hold +9.8 ps, 2,095 hold buffers
     - setup -7.0 ps, hold +8.5 ps, 2,350 hold buffers
   * - global route, after repair and top-up
     - setup +3.7 ps, hold +5.0 ps, no overflow
     - setup +3.8 ps, hold +5.1 ps, no overflow
   * - RAM inputs at global route
     - at least 29.7 ps
     - at least 31.1 ps
   * - design area at global route
     - 19,517 um2
     - 19,559 um2

The global route took 1,123 s and left 20.48% of the routing resources used, with no overflow on any layer.

Detailed route, ECO and final stage
-----------------------------------

Detailed routing ran from key ``global_route.4ae118fe37a76d1c`` and ended clean after seven iterations, in 7,098 s with a peak of 29.5 GB (F11: five iterations, 7,056 s).

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 17586.
   [INFO DRT-0199]   Number of violations = 2121.
   [INFO DRT-0199]   Number of violations = 1139.
   [INFO DRT-0199]   Number of violations = 26.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.

The ECO read the routed database at setup +10.2 ps and hold -1.3 ps (F11: +10.5 and -4.0 ps).
Sign-off's port reference lay 15.4 ps from the flow's at SS and 10.4 ps at FF (F11: 14.7 and 10.8 ps).
The Vt swaps slowed 65 cells for hold, made two drivers faster for slew and one cell faster on a port path, and left one endpoint under 5 ps that no swap could slow.

.. code-block:: text

   [INFO FLW-0090] routed: setup WNS 10.2 ps, TNS 0.0 ps at the slow corner; hold WNS -1.3 ps, TNS -2.4 ps at the fast corner
   [INFO FLW-0104] sign-off's core_clk port reference lies 15.4 ps from this session's at the slow corner, 10.4 ps at the fast one
   [INFO FLW-0098] Vt swap, hold round 1: 65 endpoints under 5.0 ps, 62 cells made slower
   [INFO FLW-0098] Vt swap, hold round 2: 4 endpoints under 5.0 ps, 3 cells made slower
   [INFO FLW-0098] Vt swap, hold round 3: 1 endpoints under 5.0 ps, 0 cells made slower
   [INFO FLW-0100] Vt swap, RAM clock round 1: 0 of 10 RAMs with inputs under 5.0 ps of hold, 0 clock buffers made faster
   [INFO FLW-0098] Vt swap, setup round 1: 1 endpoints under 20.4 ps, 1 cells made faster

The ECO session's own setup figure after the swaps (-4,180.8 ps) is the artefact that F9 to F11 showed as well, and the final stage's fresh extraction reads setup +10.2 ps at SS and hold +2.1 ps at FF (``build/flow/reports/final_figures.txt``).

Sign-off
--------

``make signoff SIGNOFF_CORES=12`` ran at commit 7896fb8, whose views are the ones ``make handoff`` built from this final database, and the sign-off command ended in SIGNOFF PASS.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 617 s
   PASS  slack        36 of 36 items passed, 620 s
   PASS  power        4 of 4 items passed, 692 s
   PASS  routing      6 of 6 items passed, 1165 s
   PASS  clocks       16 of 16 items passed, 1230 s
   PASS  drc          3 of 3 items passed, 1241 s
   SIGNOFF PASS cutter_sce: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - F12
     - F11
   * - setup WNS at SS
     - +9.9 ps (``load_tlast`` to ``load_tready``)
     - +3.8 ps (the same path)
   * - hold WNS at FF
     - +5.1 ps (``u_site.fill_count[4]`` to ``u_site.tile_sites[4]``)
     - +3.3 ps (a scan input)
   * - worst slew at SS
     - 0.288 ns (limit 0.32 ns)
     - 0.283 ns
   * - worst clock-pin slew at TT
     - 40.9 ps (limit 60 ps)
     - 41.6 ps
   * - port registers from the mean at SS
     - 24.4 ps (limit 44.4 ps)
     - 34.3 ps
   * - cell area
     - 9,366.9 um2
     - 9,409.0 um2
   * - wire length
     - 539,060 um
     - 539,957 um
   * - drop on VDD and VSS
     - 1.50% and 1.46%
     - 1.50% and 1.47%
   * - power on the sustained test at TT
     - 71.4 mW (clock network 5.7 mW)
     - 71.8 mW

Sign-off reads hold at FF 3 ps better than the flow's own extraction of the final database (+2.1 ps), on another endpoint.
Every endpoint keeps at least 5.1 ps of hold at FF at sign-off, in both modes, so the flow's 5 ps margin holds there.
The DRC deck ran on 82 of the die's 408 windows (25,745 markers in 14 rules that stock blocks break too, not judged).

Clock tree on the routed block
------------------------------

``make clock-report CLOCK_STAGE=final``, extracted parasitics, one corner loaded at a time, insertion at the clock pins in ps:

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
     - 416.2, 437.2, 461.6
     - 45.4
     - 234.2, 250.1, 268.1
     - 33.9
   * - free-running
     - 468
     - 422.6, 436.8, 451.2
     - 28.5
     - 235.3, 245.8, 267.6
     - 32.3
   * - gated
     - 10,420
     - 416.2, 437.2, 461.6
     - 45.4
     - 234.2, 250.3, 268.1
     - 33.9
   * - port registers
     - 232
     - 428.6, 440.8, 461.6
     - 33.0
     - 241.3, 253.3, 265.2
     - 23.9
   * - RAMs
     - 10
     - 434.7, 446.5, 462.6
     - 27.9
     - 243.6, 254.6, 273.2
     - 29.6
   * - ``ring_clk`` registers
     - 90
     - 182.3, 187.5, 191.8
     - 9.5
     - 99.6, 102.4, 104.8
     - 5.2

The spread at the registers fell from 70.6 to 45.4 ps at SS and from 58.0 to 33.9 ps at FF against F11, and the port registers lie within 24.4 ps of the mean at SS (F11: 34.3 ps).
F11's latest registers were free-running ones behind BUFx12 delay lines (up to 468.5 ps at SS); here the free-running registers span 422.6 to 451.2 ps.
The balance step's delay unit is smaller (26.9 against 29.9 ps a buffer), and its third round inserted ten more buffers where F11's inserted none; which of the two narrowed the spread was not separated.
The clock pins' slew is 47.4 ps at most at SS on the flow's extraction, and sign-off reads 40.9 ps at TT against its 60 ps limit.

No endpoint has less than 5 ps of hold at FF on the final extraction with one corner loaded (``build/flow/reports/final_hold_margin_fast.txt``), and sign-off reads 5.1 ps at worst.
The final stage's own figure, +2.1 ps, is taken with both corners loaded in one session.
F12's placement is F9's (the same keys through detailed placement), so the read-register wires are F9's: stage 7 to 8 wires at most 119.8, 110.6, 113.0 and 122.2 um for banks 0 to 3 at global placement.

RAM inputs once routed
----------------------

``make ram-hold`` compares each RAM input's hold at FF on the final extraction with the global route's listing.
Over the 1,004 inputs the drop is 26.7 ps at worst and 8.7 ps at the median (F11: 30.5 and 10.5 ps), and every RAM keeps at least 18.6 ps (F11: 13.0 ps).

.. code-block:: text

   # drop over 1004 inputs: worst -26.7, median -8.7, best 10.8
      -26.7    103.2     76.5  u_gather.g_bank[0].u_feature_bank/u_ram/wd_in[4]
      -25.6     89.8     64.2  u_gather.g_bank[2].u_feature_bank/u_ram/wd_in[67]

Own scripts
-----------

``make signoff`` then ran the scan shift (nine chains, 10,978 flops, 0 wrong bits), the clock report, the floorplan check on the stitched database, the views check and the own targets, and every one passed, so ``make signoff`` ended without an error.
The views check found the 790 port arcs of each corner within 0.777 ps of the flat netlist, and two engines on a ring keep at least 72.2 ps of setup at SS and 29.9 ps of hold at FF (F11: 72.1 and 34.8 ps).

.. code-block:: text

   TARGET gated_flops 95.5% >=90% PASS
   TARGET vt_share 8.5% <=28% PASS
   TARGET placed_cells 53543 <=72000 PASS
   TARGET utilization_floorplan 46.0% 44..48% PASS
   TARGET utilization_place 48.3% 44..60% PASS
   TARGET four_state_rtl 0 =0 PASS
   TARGET four_state_netlist 0 =0 PASS
   TARGET idle_ratio 14.6% <=15% PASS
   TARGET sustained_netlist 47658 <=57750 PASS

On the final netlist the idle ratio reads 2.419 mW at idle against 16.571 mW at full load, without wire parasitics, 0.4 points under the limit.
By group (``make idle-breakdown`` on the final netlist) it is the post-tree reading within a few microwatts: the delay lines draw 0.334 mW at idle, and the free-running tree (1.002 mW) and the free-running registers (0.677 mW) are now most of it.
The 29 delay buffers that stay BUFx12 and the RAMs' own clock buffers (0.202 mW) are what a further change to the tree could still cut.

Release runs
------------

On the same database, ``signoff run signoff/cutter_sce.toml --release -j 8 --out build/signoff/release``, without ``--record``, ended in SIGNOFF PASS, and its record check found the run's figures within 2% of ``runs/signoff.csv``.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1656 s
   PASS  drc          3 of 3 items passed, 1688 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS cutter_sce: 30 passed; not applicable: frozen, antenna, levels, faults

The DRC check ran three more times, ``--only drc --seed N -j 2`` each with its own ``--out``, beside the release run.

.. list-table::
   :header-rows: 1

   * - seed
     - windows
     - result
     - markers in rules that stock blocks break too, not judged
   * - default (sign-off run)
     - 82 of 408
     - pass, 0 violations
     - 25,745 in 14 rules
   * - 1
     - 82 of 408
     - pass, 0 violations (2,969 s)
     - 27,618 in 15 rules
   * - 2
     - 82 of 408
     - pass, 0 violations (2,939 s)
     - 28,462 in 14 rules
   * - 3
     - 82 of 408
     - pass, 0 violations (2,884 s)
     - 27,207 in 15 rules

How many windows the draws share was not counted.

What was not run
----------------

The ECO's buffer repair stayed off (``ECO_BUFFERS`` = 0); the Vt swaps left one endpoint under 5 ps in the ECO's own session, which sign-off and the clock report read at 5 ps or more.
Which part of the narrower spread comes from the smaller delay unit and which from the extra balance buffers was not separated by a run.
