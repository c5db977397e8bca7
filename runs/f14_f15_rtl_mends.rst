The mended RTL laid out again (F14, F15)
========================================

Commit 8904514 changes the frozen RTL for the first time since commit 7a9e0d9, to mend three faults that inputs allowed by the interface showed in release 1.0.1 (design review R41 to R43).
The outline, the flow and the constraints stay as they were, except that ``DETAIL_ROUTE_ITERATIONS`` now reads 10, which the detailed-route script had run anyway.
Since every content key from synthesis on changes with the RTL, the block was built from an empty build folder on 12 threads, in one session.
F14 ran every stage to GDS at commit 8904514 and missed hold at one scan input.
F15 repeats F14's stages through the tree under the same keys, and from global routing on runs with the scan inputs topped up (commit 51cfaab).

The RTL change
--------------

.. list-table::
   :header-rows: 1

   * - fault
     - change
   * - A core reset of one cycle let the stream ready and valid registers and the RAM enables act on the units' state from before the reset (R41)
     - those registers take ``port_reset_n``, low while the pin or the registered reset is low
   * - A start taken while an accepted hash clear waited or ran stopped the clear, so the layer read the old table or hung (R42)
     - the core takes no start while ``clear_pending`` is high, and the clear no longer waits for ``layer_busy``
   * - Under output back pressure a pass began on a bank that still held the group of two passes earlier (R43)
     - a bank is ready for a pass from its good packet until a pass begins on it (``bank_loaded``)

Synthesis gives 53,406 standard cells against 53,361 for the frozen RTL, and the floorplan reads 46.0% utilization in the frozen core, as before.

F14
---

F14 ran ``make gds NUM_CORES=12`` at commit 8904514 from an empty build folder (``synth.bb9f13b87c048f76`` on).

.. list-table::
   :header-rows: 1

   * - stage
     - F14
     - F12 (frozen RTL, placement as F9)
   * - detailed placement
     - 53,587 cells, 48.3% utilization; setup -12.3 ps at SS on one endpoint (``core_rst_n`` to ``u_site.site_tready``), hold -14.8 ps at FF before repair
     - 53,543 cells, 48.3%; setup +5.2 ps, hold -14.8 ps
   * - clock tree
     - balance target 555.9 ps, registers 523.5 to 576.1 ps after three rounds, 173 delay and balance buffers of BUFx2 and 31 of BUFx12
     - 519.2 ps, 483.8 to 530.0 ps, 121 of BUFx2 and 29 of BUFx12
   * - repair after the tree
     - setup -1.5 ps, hold +9.5 ps, 2,655 hold buffers
     - setup -7.2 ps, hold +9.8 ps, 2,095 hold buffers
   * - global route, after repair and top-up
     - setup +4.5 ps, hold +5.2 ps, no overflow (20.93% of the resources used), RAM inputs at least 33.1 ps
     - setup +3.7 ps, hold +5.0 ps, no overflow, RAM inputs at least 29.7 ps
   * - detailed route
     - 0 violations after seven iterations, 3,631 s and 29.4 GB
     - 0 after seven, 7,098 s and 29.5 GB

The placement's one setup miss is the new reset gate.
Synthesis put the AND of the pin and the registered reset first in ``site_tready``'s cone, behind an input buffer that drives 26.3 fF, and four gates follow it.
The repair after the tree mended it, and at sign-off ``core_rst_n`` keeps 41.2 ps of setup at SS in F15 (F12: 10.9 ps).

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 18306.
   [INFO DRT-0199]   Number of violations = 2462.
   [INFO DRT-0199]   Number of violations = 1325.
   [INFO DRT-0199]   Number of violations = 48.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.

Detailed routing took about half of F12's time, in the same number of iterations; F12 ran on another machine, so the times do not compare the layouts.

The ECO read the routed database at setup +4.0 ps and hold -15.6 ps, and sign-off's port reference lay 5.8 ps from the flow's at SS and 0.7 ps at FF.
Its Vt swaps left one endpoint under 0 ps that no swap could slow:

.. code-block:: text

   [INFO FLW-0090] routed: setup WNS 4.0 ps, TNS 0.0 ps at the slow corner; hold WNS -15.6 ps, TNS -16.1 ps at the fast corner
   [INFO FLW-0098] Vt swap, hold round 1: 40 endpoints under 5.0 ps, 40 cells made slower
   [INFO FLW-0098] Vt swap, hold round 2: 4 endpoints under 5.0 ps, 2 cells made slower
   [INFO FLW-0098] Vt swap, hold round 3: 2 endpoints under 5.0 ps, 0 cells made slower
   [INFO FLW-0090] after Vt swaps: setup WNS 9.7 ps, TNS 0.0 ps at the slow corner; hold WNS -12.3 ps, TNS -12.3 ps at the fast corner

``signoff run --only slack,electrical`` on F14's final database passed ``electrical`` and failed ``slack`` on that endpoint alone, in both modes, with setup +9.7 ps at SS:

.. code-block:: text

   fail hold/func/FF: -0.010172 ns (at least 0), scan_in[6] to u_gather.pin_data[14]$_DFF_P_/SI; 1 of 23109 endpoints miss, by 0.01017 ns in all
   fail hold/func/TT: -0.012705 ns (at least 0), scan_in[6] to u_gather.pin_data[14]$_DFF_P_/SI; 1 of 23109 endpoints miss, by 0.0127 ns in all

The path is the port's input buffer and a 10.4 fF wire to the first flop of chain 6, whose clock arrives 42 ps after the reference register's at FF.
The global route stage had left it at 13.5 ps on its estimate, so it lost 25.8 ps to routing, about as much as RAM inputs lose (R30), and the buffer is RVT already.
The second-worst endpoint was the next chain's first flop (``scan_in[5]`` to ``u_load.pin_dest[0]``, +2.5 ps).
``signoff run --only gatesim`` passed on F14's synthesized and final netlists (24 of 24 items).

The change
----------

The global route stage now gives the first flop of each chain delay buffers at its scan input until its estimate holds 35 ps at FF, 30 ps over the stage's margin, as it does for RAM inputs (commit 51cfaab).
The scan inputs keep at least 94 ps of setup at SS in function mode, and shift mode runs at 100 MHz.

F15
---

F15 ran ``make gds NUM_CORES=12`` at commit 51cfaab in the same build folder.
Every key through ``post_cts.918e04ac6a86c29f`` is F14's, and global routing ran again with the scan inputs topped up:

.. code-block:: text

   [INFO FLW-0075] scan top-up: u_gather.pin_data[14]$_DFF_P_/SI from 13.5 to 38.8 ps with 3 delay buffers, setup 122.4 ps
   [INFO FLW-0075] scan top-up: u_load.pin_dest[0]$_SDFFE_PN0P_/SI from 11.0 to 39.3 ps with 2 delay buffers, setup 131.1 ps
   [INFO FLW-0075] scan top-up: u_site.g_fill[6].entry[16]$_DFF_P_/SI from 22.1 to 35.4 ps with 1 delay buffers, setup 133.1 ps
   [INFO FLW-0070] topped up: setup WNS 4.5 ps, TNS 0.0 ps at the slow corner; hold WNS 5.2 ps, TNS 0.0 ps at the fast corner

Nine chains took 15 delay buffers, and the stage's other figures are F14's: no overflow, setup +4.5 ps and hold +5.2 ps on the estimate, RAM inputs at least 33.1 ps.
Detailed routing ended clean after seven iterations (18,336, 2,317, 1,450, 31, 1, 1 and 0 violations) in 3,517 s with a peak of 30.2 GB.
The ECO read setup +10.0 ps and hold -1.9 ps, its Vt swaps slowed 46 cells, and it left every endpoint at 5.0 ps or more.

.. code-block:: text

   [INFO FLW-0090] routed: setup WNS 10.0 ps, TNS 0.0 ps at the slow corner; hold WNS -1.9 ps, TNS -2.2 ps at the fast corner
   [INFO FLW-0104] sign-off's core_clk port reference lies 5.5 ps from this session's at the slow corner, 0.4 ps at the fast one
   [INFO FLW-0098] Vt swap, hold round 1: 46 endpoints under 5.0 ps, 46 cells made slower
   [INFO FLW-0090] after Vt swaps: setup WNS 10.0 ps, TNS 0.0 ps at the slow corner; hold WNS 5.0 ps, TNS 0.0 ps at the fast corner

``make handoff NUM_CORES=12`` wrote the views, which were committed at af551e0.
The LEF is byte for byte F12's, since the outline and pins are unchanged.

Sign-off
--------

``make signoff SIGNOFF_CORES=12`` at commit af551e0 found every stage and the views built under their keys, and the sign-off command ended in SIGNOFF PASS.
Every own script passed but the clock report:

.. code-block:: text

   SIGNOFF PASS cutter_sce: 29 passed; not applicable: frozen, antenna, levels, faults, record
   clock_report: 4 clock nets without parasitics in final, such as clonenet_1_gather_clk
   clock_report: FAIL

Repair before the tree had cloned the gather's root clock gate to the top of the hierarchical database as ``clone_1_u_gather_root_gate/u_icg``.
The timer reads that name as a path through a module ``clone_1_u_gather_root_gate``, which has no such cell, so the SPEF that the report writes and reads back missed the clone's pins.
The ECO and final sessions give the same 28 warnings (STA-1648, STA-1650), so they timed the clone's four clock nets without wire parasitics.
Sign-off annotates every routed net, and its ``parasitics``, ``slack`` and ``clocks`` checks pass.
The clock report now renames every top-level cell with a slash in its name in its own session (commit 130cd46), and on the same database it passes at both corners.
``make signoff SIGNOFF_CORES=12`` then ran again at commit bb09f25, whose build inputs are those of 130cd46: SIGNOFF PASS again, with ``runs/signoff.csv`` written byte for byte as before, and every own script passed, the clock report among them.

.. list-table::
   :header-rows: 1

   * - figure
     - F15
     - F12
   * - setup WNS at SS
     - +10.0 ps (``u_probe.key_home[80]`` to ``u_probe.g_bank[1].address[2]``)
     - +9.9 ps (``load_tlast`` to ``load_tready``)
   * - hold WNS at FF
     - +5.0 ps (``u_site.g_fill[12].entry[5]`` to ``u_site.tile_coords[293]``)
     - +5.1 ps
   * - worst slew at SS
     - 0.242 ns (limit 0.32 ns)
     - 0.288 ns
   * - worst clock-pin slew at TT
     - 45.2 ps (limit 60 ps)
     - 40.9 ps
   * - port registers from the mean at SS
     - 16.2 ps (limit 44.4 ps)
     - 24.4 ps
   * - cell area
     - 9,331.3 um2
     - 9,366.9 um2
   * - wire length
     - 549,770 um
     - 539,060 um
   * - drop on VDD and VSS
     - 1.49% and 1.46%
     - 1.50% and 1.46%
   * - power on the sustained test at TT
     - 71.5 mW
     - 71.4 mW
   * - cells in the final database
     - 62,274
     - 62,762

The clock report reads 446.2 to 495.0 ps at SS (48.8 ps of skew over 10,890 registers) and 253.2 to 286.3 ps at FF (33.1 ps), and no endpoint under 5 ps of hold at FF.
The tree's mean lies 31.0 ps later than F12's, since the balance target rose from 519.2 to 555.9 ps.
The scan shift passed through all nine chains (10,980 flops, 0 wrong bits), and the views check found 790 arcs at each corner within 0.655 ps of the flat netlist.
The own targets: 95.5% of flops gated, an SLVT share of 9.0%, 53,587 placed cells, 46.0% utilization at the floorplan and 48.3% at placement, no unknown control output in 427 cycles on RTL and netlist, the idle ratio at 14.6% (2.421 against 16.635 mW) and the sustained test at 47,658 cycles on the final netlist.
``signoff run --release`` on the same database ended in SIGNOFF PASS (30 passed; frozen, antenna, levels and faults not applicable), with the record check passing on 25 figures.

Not checked
-----------

``make ram-hold`` and ``make idle-breakdown`` were not run on F14 or F15; sign-off reads every RAM input at 26.2 ps of hold or more at FF.
The flow's own sessions time the cloned gate's clock nets without parasitics, as above, and the flow neither renames nor forbids such clones yet.
