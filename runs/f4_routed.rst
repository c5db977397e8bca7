First routed block (F4)
=======================

F4 took the frozen RTL (commit 48630dc) from synthesis through detailed routing with ``make signoff`` on 12 threads, at commit 48ad68f.
Its ECO stage did not complete (three attempts at commits 78afaf9, eb2b53e and fc81018, and a fourth at ca8cb7b in the next session), so the routed database went through the final stage, the GDS and the full sign-off run without the ECO, at commit fc81018.
Against F3 it changed the placement and routing settings only (commit 48ad68f): one site of padding on each side of every cell, a target density of 0.50, which the placer raised to 0.54 because the free area allows no less, and global-route adjustments of 0.50, 0.40, 0.25 and 0.15 on M2, M3, M4 and M5 to M7.
The reason was run F2's router, whose first iteration left 28,117 violations, two thirds of them on M2 and M3 beside cell pins, in a logic band packed to 50-77% while the free core was about 37% full.

Stages
------

Times from ``build/flow/logs/times.txt`` (wall clock, 12 threads).

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - synthesis, floorplan, grid, scan swap
     - 449
     - 61,847 cells; die 242.298 x 174.150 um, core 237.978 x 169.830 um
   * - global placement
     - 883
     - movable cells 12,218 um2 with padding, 53.8% of the free area; target density raised to 0.54 (GPL-0302)
   * - resize, detailed placement
     - 194
     - 49% utilization of the core
   * - clock tree, scan stitching
     - 219
     - chains 0 to 7 with 1,601 or 1,602 flops on ``core_clk``, chain 8 with 90 flops on ``ring_clk``
   * - repair after the tree
     - 357
     - 3,248 hold buffers; setup -26.4 ps
   * - global route and repair
     - 838
     - no overflow, 821,946 um of wire; usage M2 43.8%, M3 41.9%, M4 30.6%, M5 15.1%, M6 20.2%, M7 1.5% of the adjusted capacity
   * - detailed route
     - 8,328
     - 1 violation after 30 iterations, 33.7 GB peak
   * - ECO stage, four attempts
     - stopped by hand each time
     - see "ECO stage" below; no ECO database
   * - final stage on the routed database (no ECO), GDS
     - about 420
     - 568,847 filler cells placed; setup -7.8 ps, hold -8.0 ps on extracted parasitics

Timing from the flow's own reports (setup at the slow corner, hold at the fast one, ps):

.. list-table::
   :header-rows: 1

   * - point
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
   * - clock tree built
     - -129.3
     - -15,559.6
     - -68.1
     - -45,272.5
   * - repaired after the tree
     - -26.4
     - -27.5
     - 9.2
     - 0
   * - global route, before repair
     - -59.6
     - -4,781.0
     - -29.0
     - -541.6
   * - global route, repaired
     - -0.6
     - -0.6
     - 4.4
     - 0
   * - routed, extracted (ECO stage, before repair)
     - -7.8
     - -7.8
     - -8.0
     - -246.3
   * - final stage on the routed database (no ECO)
     - -7.8
     - -7.8
     - -8.0
     - -246.3

Spreading the cells cost timing before global routing (setup -26.4 ps after the tree, against +0.5 ps in F3) and 14% more wire (821,946 um against 721,221), but the repair at global route brought setup to -0.6 ps.

Detailed routing
----------------

The router's own table after its first iteration, against F2's 28,117:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 21850.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    266      0    290      0     40      0      7      0
   EOL                  0      0   1013      0     89      0     99      0     13      0      4      0      0
   Metal Spacing      130      0    475      0    983      0    505      0    187      0     42      0      0
   Recheck             12      0   4143      0   2393      0    602      0    273      0    121      0     32
   Short                0      1   1504     56    416     29    399     30    166      7     67      2      3
   eolKeepOut           0      0   6318      0    413      0    618      0     78      0     24      0      0
   [INFO DRT-0267] cpu time = 05:35:18, elapsed time = 00:29:30, memory = 27227.36 (MB), peak = 29531.32 (MB)

Violations by iteration: 21,850, 2,564, 1,469, 45, 7, 7, 1, and 1 from the sixth iteration to the thirtieth, where the stage stops.
The first three iterations took 29, 53 and 25 minutes, and the other 27 about 30 minutes together.
The one violation left is at the north edge:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:ring_in_data[4] net:core_clk
           bbox = (121.1280, 173.9410) - (121.1520, 174.1500) on Layer M5

The floorplan put the pin of ``ring_in_data[4]`` one M5 track (gap 0.024 um) beside the ``core_clk`` pin, and the clock tree's non-default rule gives ``core_clk`` double spacing (0.048 um).
The ECO stage now moves such a pin by whole tracks (commit 78afaf9), here ``ring_in_data[4]`` by 0.048 um to the west.

ECO stage
---------

The first ECO attempt (commit 78afaf9) extracted the routed database in the ECO session itself, repaired timing, moved the pin and routed 1,440 nets again; its router reported 988,798 violations at 30% of its first pass with 34 GB in use, and was stopped.
A probe showed why: ``extract_parasitics`` rewrites the wires that it reads, and the routed database's wire entries fell from 3,490,261 to 644,017 (``odb`` ``dbWire count``) after it.
Since commit eb2b53e a separate OpenROAD session extracts the database and writes the SPEF, and the ECO session reads only the SPEF.
The second attempt (commit eb2b53e), with that separate extraction, repaired timing (1 resize, 71 hold buffers), moved the pin and routed 1,440 nets again.
Its router stood at 1,284 violations at 70% of its first pass when it logged DRT-1231 on ``u_accum.g_site[8].row[24]$_DFF_P_/D`` (a pin without access point), a net that the repair had not touched; it was stopped, since the stage would then have routed every net again.
The third attempt, with the repair off (commit fc81018), moved only the pin, and its router logged DRT-1231 on the same pin at 60% of its first pass, 20 minutes in; it was stopped to leave the machine to the sign-off run.
The repair is therefore not the cause of DRT-1231.

A fourth attempt ran in the next session, inside ``make signoff`` on 12 threads, at commit ca8cb7b: the repair back on, and the recovery reading the pin's name from the router's own lines (the error that reaches Tcl carries only its code).
Its repair, on the separately extracted SPEF:

.. code-block:: text

   [INFO FLW-0090] routed: setup WNS -7.8 ps, TNS -7.8 ps at the slow corner; hold WNS -8.0 ps, TNS -246.3 ps at the fast corner
   [INFO RSZ-0034] Found 16 slew violations.
   [INFO RSZ-0038] Inserted 15 buffers in 16 nets.
   [INFO RSZ-0051] Resized 15 instances: 0 up, 0 up match, 0 down, 15 VT
   [INFO RSZ-0046] Found 982 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 964 hold buffers.
   [INFO FLW-0090] repaired: setup WNS 6.1 ps, TNS 0.0 ps at the slow corner; hold WNS 10.0 ps, TNS 0.0 ps at the fast corner
   [INFO FLW-0091] 4431 nets to route again

The hold margin of 10 ps over the flow's extraction took 964 buffers where 70 endpoints missed at sign-off, so the router had 4,431 nets to route again.
It then went through three rounds:

- Round 1 stopped on DRT-1231 at ``u_accum.g_site[8].row[24]$_DFF_P_/D`` 23 minutes into its first iteration, as in the earlier attempts. The recovery destroyed that net's wires (``net4377``) and started the router again.
- Round 2 passed that point: 7,673 violations after its first iteration and 3,912 after the second. At the end of its third iteration it stopped on DRT-1231 at another pin, ``u_requant.write_pointer[1]$_SDFFE_PN0P_/SI``, after about 95 minutes.
- Round 3 starts from the database again, so it repeated the first iteration (8,740 violations) and was stopped by hand during its second iteration, 2 hours 35 minutes into the stage, to leave the machine's memory to run F5's detailed routing (each router takes about 34 GB).

So the recovery works as written, but each DRT-1231 throws away every iteration done so far, and a round costs 25 to 95 minutes at this size.
Run F4 has no ECO database; run F5 (:doc:`f5_grid_and_fixes`) takes its place.

Sign-off of the routed database
-------------------------------

Since no ECO database was made within the session, the routed database went through the final stage unchanged (fill, DEF, netlist, extraction) and through the GDS recipe of ``flow/flow.mk``, in a scratch folder and outside ``make``, at commit fc81018.
``signoff run signoff/cutter_sce.toml -j 14 --record`` then judged it; its own lines for each failure:

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 60 s
           fail unread_input: 8 unread inputs not listed under [[allow]] what = "unread_input": site_tdata[24], site_tdata[25], site_tdata[26], site_tdata[27], site_tdata[28] and 3 more
   FAIL  electrical   7 of 13 items passed, 621 s
           fail slew/func/SS: 63 pins over; worst _096452_/A1 0.3489 ns (at most 0.32), _095674_/A1 0.3488 ns (at most 0.32)
           fail slew/func/FF: 60 pins over; worst u_requant.g_queue[3].entry[15]$_DFF_P_/SE 0.363 ns (at most 0.32), u_requant.held_bytes[1][7]$_DFFE_PP_/SE 0.363 ns (at most 0.32)
   FAIL  slack        31 of 36 items passed, 630 s
           fail setup/func/SS: -0.007794 ns (at least 0), u_probe.g_bank[0].u_hash_bank/u_ram/rd_out[11] to u_probe.g_deferred[2].u_gate/u_icg/ENA; 1 of 26956 endpoints miss, by 0.007794 ns in all
           fail hold/func/FF: -0.008034 ns (at least 0), u_requant.held_bytes[2][3]$_DFFE_PP_/QN to u_requant.g_queue[3].entry[15]$_DFF_P_/SI; 70 of 26956 endpoints miss, by 0.2462 ns in all
   FAIL  drc          3 of 4 items passed, 1113 s
           fail rule/M6.W.2: 80 of 'Max. vertical width of M6 : 640nm' at (89.05, 163.16) in cutter_sce, (94.45, 163.16) in cutter_sce, (126.85, 135.16) in cutter_sce and 77 more; stock blocks have none
           note: the deck ran on 90 of the die's 450 windows; --seed draws others
   FAIL  clocks       14 of 16 items passed, 1239 s
           fail slew/func/TT: 120.14 ps (at most 60), u_requant.write_pointer[1]$_SDFFE_PN0P_/CLK; 1 of 12903 pins over
   FAIL  ir           0 of 2 items passed, 1291 s
           fail drop/VDD: 6.0751 % (at most 2.5), 42.5 mV at hold7920 (9.639, 67.77)
           fail drop/VSS: 15.358 % (at most 2.5), 108 mV at _063192_ (210.465, 158.22)

The same failures stand in both modes (``shift`` repeats the slew and hold lines), and electrical and slack fail at TT as well, with 48 slew pins and 4 hold endpoints.
The run's last lines:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 1512 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   figures: ... cell_area_um2=10987 wire_length_um=6.797e+05 power_mw=77.094 period_ns=0.8889 setup_slack_ns=-0.007794 hold_slack_ns=-0.008034 timed_endpoints=54020 ...
   SIGNOFF FAIL cutter_sce (not signed off): 22 passed; failed: structure, ir, drc, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

   real	25m25.455s

The verdict is FAIL rather than OPEN because ``signoff/pending`` did not list these failures when the run started; they stand there now, and structure passes with the new [[allow]] entry.
The routing check passed because it holds nets with a non-default rule to the LEF's spacing, so the router's one violation beside the ``core_clk`` pin is not among its failures; it is in the GDS all the same.
The run wrote its 20 figures to ``runs/signoff.csv`` (copied here from the scratch checkout).
The checks that passed: lock, design, bench (16 items), coverage, mutants, gate simulation (24 items: the bench on the synthesized and the final netlist), size, equivalence (with ``scan_en`` at 0), the RTL match, crossings, placement, macros, grid, LVS (asap7 has no LVS deck, so the GDS's metal and vias were traced to the cells' pins and no device was extracted), parasitics, corners, power, constraints, exceptions, SDC, routing and goals.
Antenna is N/A, since the kit has no antenna rules.
The [[allow]] entry for the padding bits of ``site_tdata`` was added after the run; a structure-only run on the same database then passed (7 of 7 items).

Own scripts on the final netlist
--------------------------------

Run at commit fc81018 on the same database (``make -f scripts/targets.mk``, ``scripts/scan_shift.py``, ``make clock-report``):

.. code-block:: text

   TARGET gated_flops 96.2% >=90% PASS                 (synthesized netlist)
   TARGET gated_flops 96.2% >=90% PASS                 (final database)
   TARGET vt_share 6.3% <=28% PASS
   TARGET placed_cells 61961 <=72000 PASS              (after detailed placement)
   TARGET utilization_floorplan 46.0% 44..48% PASS
   TARGET utilization_place 48.5% 44..60% PASS
   TARGET four_state_rtl 0 =0 PASS
   TARGET four_state_netlist 427 =0 FAIL               (scan_out[7:0] unknown in every cycle)
   TARGET idle_ratio - <=15% FAIL                      (OpenSTA failed on the load window's SAIF)
   TARGET sustained_netlist 35014 <=42000 PASS
   scan_shift: PASS, 9 chains, 12903 flops
   clock_report: PASS, 2 clocks of final at the slow corner

The four-state failure is the scan outputs alone: after stitching, each ``scan_out`` bit is driven by the last flop of its chain, which has no reset, so it is unknown in functional mode; the RTL ties them low.
The idle ratio did not run: OpenSTA's SAIF reader stops at ``(INSTANCE u_accum.g_site[0].u_drain_gate/u_icg`` (error 169), a flattened name with a '/'; escaping the '/' in the SAIF did not help, and the script was left as it was.
The clock report at SS gives ``core_clk`` 264.1 to 378.4 ps at 12,813 registers (114.3 ps skew), the 243 port registers within 51.8 ps of the mean (5.8% of the period), the RAM clock pins at 335.2 to 369.6 ps, and clock pin slew at most 25.9 ps; ``ring_clk`` has 7.4 ps of skew over 90 registers.
