RAM-input hold margin and sign-off's port reference (F11)
========================================================

F11 is the third closure attempt on the three-column RTL (commit 7a9e0d9).
F10 had topped hold up to +5.1 ps on the global route's estimate, and still read -12.9 ps once routed, with three RAMs whose inputs the ECO's Vt swaps could not bring to 5 ps (``runs/f10_hold_topup.rst``).
F11 gives the RAM inputs a hold margin at global route that covers their drop to the routed extraction, and its ECO times the port paths against the reference register that sign-off uses.
It rebuilt every stage from an empty build folder on 12 threads, and synthesis to the post-tree repair gave F9's and F10's keys (``synth.19367a9ce573c4ce`` to ``post_cts.505c17832d450407``) and their figures.

RAM inputs at global route
--------------------------

The hold repair at global route now sees each RAM's clock pin with a hold uncertainty of 38 ps (the SDC's 8 ps plus 30 ps) in place of the clock's own, so RAM inputs are repaired to 35 ps on the estimate and every other endpoint to 5 ps.
The pin uncertainty is taken off before the stage's figures.
The 30 ps came from F9 and F10: F10 dropped 18 ps of hold between the estimate and routing, and F9's one routed miss, a feature-RAM write-data input, had stood more than 20 ps above the margin on a placement estimate.

.. code-block:: text

   [INFO FLW-0074] routed, without the RAM margin: RAM inputs' worst hold -6.8 ps, 4 of 1004 under 5 ps
   [INFO FLW-0074] routed, with the RAM margin: RAM inputs' worst hold -36.8 ps, 806 of 1004 under 5 ps
   [INFO RSZ-0032] Inserted 801 hold buffers.
   [INFO FLW-0073] hold top-up: 9 delay buffers
   [INFO FLW-0074] topped up: RAM inputs' worst hold 31.1 ps, 0 of 1004 under 5 ps
   [INFO FLW-0070] topped up: setup WNS 3.8 ps, TNS 0.0 ps at the slow corner; hold WNS 5.1 ps, TNS 0.0 ps at the fast corner

The global route had no overflow (20.5% of the resources used), 63,146 cells against F10's 62,367, and a design area of 19,559 um2 at 52% with the RAMs.
The stage took 1,147 s (F10: about 670 s), most of it in the hold repair.

Detailed routing ran from key ``global_route.d5e155a6c7a1fb70`` and ended clean after five iterations, in 7,056 s with a peak of 29.9 GB (F10: six iterations, 5,799 s), while a CI run at the lowest priority shared the machine for its first 32 minutes.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 17359.
   [INFO DRT-0199]   Number of violations = 2014.
   [INFO DRT-0199]   Number of violations = 1175.
   [INFO DRT-0199]   Number of violations = 23.
   [INFO DRT-0199]   Number of violations = 0.

Where the RAM inputs lose hold
------------------------------

``make ram-hold`` (``scripts/ram_hold.tcl``) times every RAM input at FF on the final extraction, with one corner loaded, and compares it with the global route's listing.
Over the 1,004 inputs the drop is 30.5 ps at worst and 10.5 ps at the median, so the 30 ps margin was just enough, and every RAM keeps at least 13.0 ps once routed.
It gave the same figures on the final database of the first ECO and on the signed-off one.

.. code-block:: text

   # drop over 1004 inputs: worst -30.5, median -10.5, best 9.6
      -30.5     75.8     45.3  u_gather.g_bank[1].u_feature_bank/u_ram/wd_in[4]
      -30.1     74.0     43.9  u_probe.g_bank[2].u_hash_bank/u_ram/wd_in[0]
      -27.6     47.2     19.6  u_gather.g_bank[1].u_feature_bank/u_ram/wd_in[68]

The path reports of both stages show the cause on ``u_gather.g_bank[1].u_feature_bank/u_ram/wd_in[50]``, whose slack fell from 35.1 to 13.0 ps.
The estimate overstates wire delay everywhere, but not by the same amount on every branch.
The launching register's clock (``core_clk`` through the gather unit's data gate and five tree levels) arrives 26.5 ps earlier once routed, the RAM's clock (a chain of delay buffers with short wires, then ``ram_clock_buffer_1``) only 18.5 ps earlier, and the data path, whose last stage drives the write-data net of several RAMs (``wire6487``, BUFx12f), is 14.1 ps faster.
So the RAM's capture edge keeps more of its estimated latency than the launch edge and the data do, and the hold at RAM inputs falls by 22.1 ps where a register-to-register path, whose two branches shrink alike, loses little.

.. list-table::
   :header-rows: 1

   * - ``wd_in[50]`` of feature bank 1 at FF
     - global route estimate
     - final extraction
   * - launch clock at ``u_gather.pin_data[50]``
     - 264.7 ps
     - 238.2 ps
   * - data path
     - 141.2 ps
     - 127.1 ps
   * - RAM clock pin
     - 312.7 ps
     - 294.3 ps
   * - hold slack
     - 35.1 ps
     - 13.0 ps

ECO and sign-off's port reference
---------------------------------

The ECO read the routed database at setup +10.5 ps and hold -4.0 ps (F10: +9.0 and -12.9 ps), and its Vt swaps took hold to +2.7 ps with no RAM under 5 ps.
The first sign-off run on that database failed three checks: ``rebuilt`` (the committed views were F9's), and setup at SS by 5.3 ps on an input path that the flow read at +11.2 ps.

.. code-block:: text

   fail setup/func/SS: -0.00528 ns (at least 0), core_rst_n to u_weight.g_bank[1].enable$_SDFF_PN0_/D; 1 of 23104 endpoints miss
   fail pending/hold/func/FF: nothing fails under the pending row cutter_sce:slack:hold/func/FF: remove the row
   fail pending/slew/*: nothing fails under the pending row cutter_sce:electrical:slew/*: remove the row

Every cell and wire delay on that path was the same in the flow and at sign-off.
The difference was the reference register of the port budget, which the SDC takes at the mean clock arrival.
The flow reads the SDC before the parasitics and with both corners loaded, and took a register at 448.4 ps at SS, while sign-off, one corner at a time on its extraction, took ``u_array.quad_low[2][23]`` at 464.9 ps.
Reading the SDC again after the parasitics is no cure, since OpenSTA cannot safely replace an input delay that has a reference pin, and a trial that did so gave a different choice in each session.
The ECO now measures, at each corner, the offset of the register that sign-off would take (the one nearest that corner's mean) from the flow's own, and widens the margins of the port paths that the offset makes worse.
On F11 that offset is 14.7 ps at SS and 10.8 ps at FF, so input paths are repaired to 19.7 ps of setup and output paths to 15.8 ps of hold.

.. code-block:: text

   [INFO FLW-0104] sign-off's core_clk port reference lies 14.7 ps from this session's at the slow corner, 10.8 ps at the fast one
   [INFO FLW-0098] Vt swap, setup round 1: 1 endpoints under 19.7 ps, 1 cells made faster
   [INFO FLW-0098] Vt swap, hold round 1: 0 endpoints under 15.8 ps, 0 cells made slower

The ECO session's own figure after the swaps (setup -3,823.7 ps) is the same kind of artefact of incremental timing after swaps that F9 and F10 showed, and the final stage's fresh extraction reads setup +10.5 ps and hold +2.7 ps.

Sign-off
--------

``make signoff SIGNOFF_CORES=12`` ran at commit d1925fe, whose views are the ones ``make handoff`` built from this final database, and ended in SIGNOFF PASS.
A start just before it on the same database was stopped once ``electrical`` and ``slack`` had failed only on the three pending rows for hold at FF and slew, which nothing failed under any more, and commit d1925fe removed them.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 521 s
   PASS  slack        36 of 36 items passed, 524 s
   PASS  clocks       16 of 16 items passed, 1023 s
   PASS  routing      6 of 6 items passed, 1028 s
   PASS  drc          3 of 3 items passed, 1146 s
   PASS  ir           2 of 2 items passed, 1227 s
   SIGNOFF PASS cutter_sce: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - F11
     - F9
   * - setup WNS at SS
     - +3.8 ps (``load_tlast`` to ``load_tready``)
     - +1.3 ps
   * - hold WNS at FF
     - +3.3 ps (a scan input)
     - -1.5 ps (a RAM input)
   * - worst slew at SS
     - 0.283 ns (limit 0.32 ns)
     - 0.334 ns
   * - cell area
     - 9,409 um2
     - 9,352 um2
   * - wire length
     - 539,957 um
     - 538,832 um
   * - drop on VDD and VSS
     - 1.50% and 1.47%
     - 1.62% and 1.57%
   * - power on the sustained test at TT
     - 71.8 mW
     - 71.8 mW
   * - port registers from the mean at SS (sign-off)
     - 34.3 ps
     - 33.3 ps

The DRC deck ran on 82 of the die's 408 windows (25,705 markers in 14 rules that stock blocks break too, not judged).
The sustained test on RTL gives 0.825 of its scaled target, the die is 39,485 um2 and the core is 1.401 wide over high.

Hold under 5 ps at FF
---------------------

One endpoint keeps less than the flow's 5 ps margin on the final extraction (``make clock-report``, ``build/flow/reports/final_hold_margin_fast.txt``), and sign-off reads the same 3.3 ps on it in both modes.

.. code-block:: text

   Hold slack under 5 ps at the fast corner, func mode, extracted parasitics of final (ps): 1 endpoints
       3.32  u_load.feature_write_row[3]$_DFF_P_/QN -> u_probe.g_bank[2].enable$_SDFF_PN0_/SI

It is a scan input, a path that only the shift mode uses, and the ECO's third hold round found no cell on it left to slow (``Vt swap, hold round 3: 2 endpoints under 5.0 ps, 0 cells made slower``).
A hold buffer would mend it, which needs the buffer ECO that stays off (design review R29).

Clock tree and read registers
-----------------------------

``make clock-report CLOCK_STAGE=final``, extracted parasitics, insertion at the clock pins in ps:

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
     - 397.9, 431.1, 468.5
     - 70.6
     - 230.0, 249.7, 288.0
     - 58.0
   * - free-running
     - 468
     - 426.6, 443.9, 468.5
     - 41.9
     - 246.6, 260.8, 288.0
     - 41.3
   * - gated
     - 10,420
     - 397.9, 430.5, 455.7
     - 57.8
     - 230.0, 249.2, 269.1
     - 39.1
   * - port registers
     - 232
     - 397.9, 438.4, 465.4
     - 67.5
     - 230.0, 256.3, 285.2
     - 55.3
   * - RAMs
     - 10
     - 435.9, 458.0, 479.8
     - 44.0
     - 254.0, 272.0, 293.4
     - 39.3
   * - ``ring_clk`` registers
     - 90
     - 182.1, 187.3, 191.4
     - 9.3
     - 99.5, 102.3, 104.6
     - 5.1

The port registers lie within 34.3 ps of the mean at SS.
F11's placement is F9's (the same keys through the post-tree repair), so the read-register wires are F9's: stage 7 to 8 wires at most 119.8, 110.6, 113.0 and 122.2 um for banks 0 to 3 at global placement, 8 of 512 over 120 um (F8: up to 304 um).

Own scripts
-----------

``make signoff`` then ran the scan shift (nine chains, 10,978 flops, 0 wrong bits), the clock report, the floorplan check on the stitched database (all passed), the views check and the own targets.
The views check found the 790 port arcs of each corner within 0.977 ps of the flat netlist, and two engines on a ring keep at least 72.1 ps of setup at SS and 34.8 ps of hold at FF.
Every own target passed but the idle ratio, so ``make signoff`` ended in an error.

.. code-block:: text

   TARGET gated_flops 95.5% >=90% PASS
   TARGET vt_share 8.2% <=28% PASS
   TARGET placed_cells 53543 <=72000 PASS
   TARGET four_state_netlist 0 =0 PASS
   TARGET idle_ratio 15.7% <=15% FAIL
   TARGET sustained_netlist 47658 <=57750 PASS

The idle ratio reads 2.653 mW of standard-cell power at idle against 16.933 mW at full load on the final netlist, without wire parasitics.
It stands in ``signoff/pending`` as ``idle_ratio``, and no change to cut the idle power was tried in this run.

What was not run
----------------

The ECO's buffer repair stayed off (``ECO_BUFFERS`` = 0), so the scan input at 3.3 ps keeps no 5 ps margin.
The DRC deck ran on sign-off's default windows only, and the further seeds that a release runs were not drawn.
