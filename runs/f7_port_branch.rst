Port-register branch and ``make signoff`` from an empty build folder (F7)
========================================================================

F7 takes the frozen RTL (commit 48630dc) through ``make signoff SIGNOFF_CORES=12 ECO_BUFFERS=0`` from an empty build folder, on a machine that had none of the earlier runs' databases, with the flow of commit a187953.
Against F6 it changes one thing, the clock tree's port-register branch (below); the ECO stage keeps to its Vt swaps (``ECO_BUFFERS=0``, commit 4c180e4), so it routes nothing.

A first try at commit 4c180e4 from the same empty folder rebuilt every stage with the content keys of F6 (detailed routing under key ``43c83c273d47fe84`` again) and F6's global-route figures (setup +5.1 ps, hold +1.2 ps, no overflow), so at a fixed thread count the flow repeats from committed files alone.
It was stopped 35 minutes into detailed routing, once the probe below had found the tree change, and its stages from the clock tree on were built again.
Beside it, ``.ci/run`` on a clean clone of commit 4c180e4 with an empty HOME passed in 33.5 minutes.

The port-register branch
------------------------

F5's sign-off failed port skew on u_requant's control registers, +81.5 ps over the mean clock arrival against 44.4 ps, and F6 kept the same tree.
A probe outside the flow read the tree of this placement (the clock-tree database of the first try, identical to F6's) with the flow's placement parasitics and, after ``global_route`` as in ``flow/global_route.tcl`` without its repair, with global-route parasitics.
Each register's clock latency is the midpoint of its early and late arrival, and the figures are over the mean of the 12,813 ``core_clk`` registers.
The port registers here are the 227 cells that OpenSTA finds as endpoints of paths from an input or as startpoints of paths to an output; sign-off's set (234 at SS in F5) is not the same.

The control registers sit on three leaves, ``clkbuf_leaf_55``, ``_56`` and ``_57`` of ``core_clk_regs``, at the south-east corner. Their parent ``clkbuf_3_5_0_core_clk_regs`` stands at (161.9, 67.0) um and drives seven other loads spread over 83 x 85 um; leaf 57 is 116 um from it.
On the way there the tree takes ten delay buffers from the root gates at (120, 167) um down the centre line, then four tree levels.

.. list-table::
   :header-rows: 1

   * - tree
     - parasitics
     - ``queue_count[0]``
     - ``out_tvalid``
     - ``pop_q``
     - latest other port register
   * - as built (F6)
     - placement
     - +39.7
     - +37.6
     - +33.8
     - +27.7 (``u_site.pin_valid``)
   * - leaves 55 to 57 on a copy of their parent, halfway from the grandparent
     - placement
     - +25.0
     - under +24.8
     - under +24.8
     - +27.8 (``u_site.pin_valid``)
   * - leaf 57 on copies of parent and grandparent (a branch)
     - placement
     - +12.1
     - +35.1
     - +33.8
     - +27.7
   * - leaves 55 to 57 on a branch
     - placement
     - +16.0
     - +13.8
     - +10.1
     - +27.7
   * - as built (F6)
     - global route
     - +48.3
     - not read
     - not read
     - +46.3 (``u_requant.out_tdata[7]``)
   * - leaf 57 on a branch
     - global route
     - +39.1
     - +41.6
     - +40.1
     - +26.2 (``u_site.pin_valid``)
   * - leaves 55 to 57 on a branch
     - global route
     - +28.7
     - +25.9
     - +21.0
     - +38.1 (``u_requant.out_tdata[7]``)
   * - ``flow/cts.tcl`` of commit a187953, run as a stage
     - global route
     - +28.9
     - +26.0
     - +21.2
     - +55.6 (``u_requant.out_tdata[7]``)

A branch is a copy of the leaf's parent and of its grandparent, fed from its great-grandparent and placed at one and two thirds of the way from it to the leaves, so that the stage count stays the same and no wire on the way carries other loads.
``flow/cts.tcl`` now builds one for each leaf whose port registers sit more than 30 ps after the mean on placement parasitics, after the delay-chain step; in this run it found leaves 55, 56 and 57 (+36.5 to +42.4 ps by its own count over 317 port registers at both clocks) and built one branch from ``clkbuf_1_1_0_core_clk_regs``.
The 30 ps comes from this one comparison: the control registers read +34 to +40 ps here and failed at sign-off, the next ones +28 ps and passed.

``u_requant.out_tdata`` moved between +38 and +56 ps in the global-route estimates of four trees whose branch to it was the same, so that estimate of it is not firm.
Its registers hang behind the ``out_clk`` clock gate, whose free-running leaf ``clkbuf_leaf_12_core_clk`` is driven from ``delaybuf_8_core_clk`` 100 um away; the branch rule does not reach them, since their leaf's parents are a buffer and the clock gate, and their placement-parasitic figure, +24.8 ps, is under the 30 ps threshold.
In F5 they passed sign-off's port skew.

A wider rule was then tried in the same probe, not in the flow: every port register more than 20 ps after the mean on placement parasitics has its clock path walked up to the root, and the longest hop (over 60 um) whose load and three drivers above it are buffers gets the branch.
It built two: one for ``clkbuf_leaf_12_core_clk`` (100 um from ``delaybuf_8_core_clk``) and one for leaves 55 to 57; 96 other late registers had no hop over 60 um.

.. code-block:: text

   parasitics      queue_count[0]  out_tvalid  pop_q  out_tdata[7]  latest other
   placement           +16.2         +14.0     +10.3      +2.3      +27.9 (u_site.pin_valid)
   global route        +35.2         +32.6     +27.9     +25.4      +26.6 (u_site.pin_valid)

Between runs of this probe whose trees agree on a branch, the global-route figures of the same registers moved by up to 9 ps (``queue_count[0]`` at +28.7, +28.9 and +35.2 on three trees with the same branch to it), so differences smaller than that are not read as results.

Flow run
--------

Stage times on 12 threads (``build/flow/logs/times.txt``); synthesis to detailed placement come from the first try, whose keys the second kept:

.. code-block:: text

   synth          284 s     floorplan     34 s     pdn        146 s     scan        43 s
   global_place  1044 s     resize       102 s     detail_place 170 s
   cts            151 s     stitch       118 s     post_cts   461 s     global_route 1284 s

- Clock tree (``FLW-0044`` to ``FLW-0048``): leaves 55, 56 and 57 read +36.5 to +42.4 ps over the ``core_clk`` mean, and one branch from ``clkbuf_1_1_0_core_clk_regs`` took them, centroid (221.8, 36.5) um.
- After the tree: setup -127.2 ps and hold -79.0 ps before repair, setup -19.9 ps and hold +7.5 ps after it.
- Global route: no overflow (23.3% of the resources used, M2 at 43.1%), 803,180 um of wire. Before repair setup -78.1 ps and hold -19.0 ps; the repair inserted 148 slew buffers on 72 nets, then for setup resized 410 cells (313 of them by Vt) and inserted 42 buffers, then inserted 184 hold buffers, and left setup +2.3 ps and hold -1.9 ps on one endpoint (F6: +5.1 and +1.2 ps).

- Detailed routing: no violation after seven iterations, 201 minutes of routing and 12,249 s for the stage, 31.9 GB at the peak (F6: 129 minutes).

.. code-block:: text

   iteration            0       1      2    3    4    5     6
   violations      22,044   2,861  1,602   35    1    1     0
   minutes           54.9    66.0   40.4 19.6  5.0  4.6  11.0

  The first four iterations took 1.3 to 1.5 times as long as F6's, which ran on an earlier machine, with about as many violations. That points to the machine rather than the routing, but the machines were not compared otherwise.
- ECO stage (log lines ``FLW-0089`` to ``FLW-0099``): extracted, the routed block read setup +8.1 ps at the slow corner and hold -8.6 ps at the fast one (-221.2 ps in all; F6: +2.7 and -9.6 ps). One pin was within 10% of its slew limit and its driver was not swapped. No endpoint was under the 5 ps setup margin. Hold swaps made 258, then 6, then 0 cells slower (262, 31 and 25 endpoints under 5 ps), and left setup +8.1 ps and hold -2.0 ps (-3.7 ps in all). Which endpoints remain was not read.
- The session's landing limit came while the ECO stage was still running. The next session found the build folder in place, and ``make signoff SIGNOFF_CORES=12`` (commit 386bafb, whose flow is a187953's with ``ECO_BUFFERS=0`` as the default) took the stages up to detailed routing from their content keys and ran the ECO stage again from the routed database: 452 s, with the same figures to the tenth of a picosecond. The final stage took 439 s and the GDS 27 s.
- Which endpoints the swaps left: the final stage's hold report (``build/flow/reports/final_hold.rpt``) names two, ``u_gather.pin_data[72]`` and ``[73]`` to the write-data pins ``wd_in[72]`` and ``wd_in[73]`` of ``u_gather.g_bank[0].u_feature_bank/u_ram``, at -2.0 and -1.7 ps. Every cell on both paths was RVT already, four of them hold buffers from the global route's repair, and the RAM's clock pin arrives 45.6 ps after the launching flop's (295.1 against 249.5 ps at FF), with the RAM's 50 ps hold time.

Sign-off run
------------

``signoff run signoff/cutter_sce.toml -j 12 --record`` (signoff 1.6d), in both modes and at SS, TT and FF, as ``make signoff`` runs it, on the final GDS of this run; 1,803 s. The tool's own lines:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 813 s
           fail pending/*: nothing fails under the pending row cutter_sce:electrical: remove the row
   OPEN  slack        34 of 36 items passed, 828 s
           fail hold/func/FF: -0.001977 ns (at least 0), u_gather.pin_data[72]$_DFF_P_/QN to
                u_gather.g_bank[0].u_feature_bank/u_ram/wd_in[72]; 2 of 26956 endpoints miss, by 0.003709 ns in all [open: ...]
           fail hold/shift/FF: (the same two endpoints)
   FAIL  clocks       16 of 17 items passed, 1386 s
           fail pending/*: nothing fails under the pending row cutter_sce:clocks: remove the row
   SIGNOFF FAIL cutter_sce (not signed off): 25 passed; failed: clocks, electrical; open: slack;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

The other 25 checks passed: lock, size, structure, bench, design, coverage, crossings, equiv, grid, gatesim, placement, macros, mutants, lvs, parasitics, corners, power, rtl, exceptions, constrained, sdc, drc, ir, routing and goals.
Items of the three checks above, from the run's ``report.json``:

- Port skew, ``core_clk`` in ``func``: 37.3 ps at SS (``u_site.pin_valid`` at 493.6 ps against a mean of 456.3 ps), 28.4 ps at TT, 24.9 ps at FF, against 44.4 ps; no port register over, of 234. F5 read 81.5 ps at SS. ``ring_clk``: 4.5 ps. Clock-pin slew at TT 51.2 ps at most, against 60 ps.
- Slew: no pin over 0.32 ns at any corner; the worst, 0.305 ns at SS on ``_072860_/A`` (F5: 25 pins over at SS, worst 0.399 ns). Capacitance: 14 fF at most, against 23.04 fF.
- Setup +8.1 ps at SS (``u_probe.key_pending[15]`` to ``u_probe.g_bank[2].s2_tag[27]``), hold at SS and TT +10.5 and +8.0 ps, output hold at FF +97.7 ps in ``func``; hold at FF -2.0 ps on the two endpoints above, in both modes, the flow's own figure to the tenth of a picosecond.

So the three pending rows of F5 no longer hold: clocks and electrical pass, and slack misses only these two endpoints.

Own scripts on the final database
---------------------------------

Run by ``make signoff`` after the sign-off run, on the same final database and netlist:

.. code-block:: text

   scan_shift: PASS, 9 chains, 12903 flops
   TARGET gated_flops 96.2% >=90% PASS
   TARGET vt_share 6.6% <=28% PASS
   TARGET placed_cells 61979 <=72000 PASS
   TARGET utilization_floorplan 46.0% 44..48% PASS
   TARGET utilization_place 48.5% 44..60% PASS
   TARGET four_state_rtl 0 =0 PASS
   TARGET four_state_netlist 0 =0 PASS
   idle_ratio: load window 2063 to 33156 ns, standard cells 20.729 mW
   idle_ratio: idle window 33333 to 36885 ns, standard cells 2.621 mW
   TARGET idle_ratio 12.6% <=15% PASS
   TARGET sustained_netlist 35014 <=42000 PASS

``make clock-report CLOCK_STAGE=final`` at SS, extracted parasitics: ``core_clk`` 249.3 to 359.3 ps at 12,813 registers (109.9 ps of skew), mean 306.9 ps; port registers 266.3 to 359.3 ps, 52.4 ps over that mean; RAM clock pins 361.8 to 370.4 ps; clock-pin slew 25.9 ps at most; ``ring_clk`` 7.2 ps. At FF: registers 142.1 to 213.8 ps, port registers within 37.0 ps of the mean.
These clock-report figures came from the cells alone: the script extracted the routed wires but did not hand them to the timer (``doc/own_checks.rst``). Read again with the extraction in the timer, F8's final database gives ``core_clk`` 389.3 to 498.8 ps at SS (109.5 ps of skew, mean 456.3 ps), port registers within 37.3 ps of the mean and RAM clock pins 476.2 to 503.2 ps, and at FF 216.6 to 312.1 ps with port registers within 24.9 ps, the same port skew as sign-off's (``runs/t1_tree_balance.rst``).
The script's port registers are the 242 flops that any port but the clocks and ``scan_en`` reaches through logic, which takes in the scan chains' first and last flops: sign-off's ``shift`` mode counts 242 as well, under a limit of 0.5 ns, and its ``func`` mode 234. Which of the 242 sits at 359.3 ps was not read.

The layout picture of this final stage is not kept: run F8's (``runs/images/f8_final.png``) shows the same routed block, in which only four cells changed flavour.

Open
----

- Hold at FF, -2.0 and -1.7 ps at two write-data inputs of one feature RAM, left because every cell on their paths was RVT already and the ECO's buffer repair is off. Run F8 (``runs/f8_ram_clock_swap.rst``) adds a swap of that RAM's own clock buffer, and its sign-off run passes.
- ``u_requant.out_tdata``'s registers are still out of the branch rule's reach; sign-off found no port register over the limit, the latest at 37.3 ps.
- ``make signoff`` ran end to end over two sessions: from an empty build folder through detailed routing in the first, and from the routed database's content key in the second.
