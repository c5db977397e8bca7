Own checks
==========

The ``signoff`` command checks the testbench, equivalence, timing, the physical design and the power grid, but several of the specification's targets lie outside it.
We measure those with short scripts in ``scripts/``.
``make targets`` runs most of them on the flow's outputs, and each prints one line ``TARGET name value limit PASS|FAIL`` and exits non-zero on FAIL.
The scan shift simulation and the clock report run from ``flow/flow.mk`` (``make scan-shift`` and ``make clock-report``) and end with ``NAME: PASS`` or ``NAME: FAIL``.

A check that cannot run fails.
A missing tool or file, a netlist that does not parse, a log without the line the script reads, or a crash gives FAIL and a non-zero exit, never a pass, a zero or a skipped line.

Checks
------

The good inputs below are the outputs of the flow on commit 55fcf39, through scan stitching.

.. list-table::
   :header-rows: 1
   :widths: 18 36 14 32

   * - script
     - what it measures
     - limit
     - good input, as last seen
   * - ``gated_flops.tcl``
     - flops whose clock comes from a clock gate through buffers and inverters alone, on a netlist or a database; a gate with its enable tied high or left open does not count
     - at least 90%
     - 96.3% on the synthesized netlist and on the stitched database (12,409 of 12,891 flops)
   * - ``vt_share.tcl``
     - SLVT cells as a share of the standard cells, fill, decap and tap cells left out
     - at most 28%
     - 11.7% on the synthesized netlist, 7.4% after detailed placement
   * - ``placed_cells.tcl``
     - placed standard cells against the planned 48,000 (reported); a database with any cell unplaced gives no figure
     - at most 72,000 (1.5 times the plan)
     - 60,894 after detailed placement, 1.27 times the plan
   * - ``utilization.tcl``
     - cell and RAM area over the core area
     - 44% to 48% at the floorplan, 44% to 60% after placement
     - 46.0% at the floorplan, 48.4% after detailed placement
   * - ``four_state.sh``
     - control outputs (``load_tready``, ``site_tready``, ``out_tvalid``, ``out_tlast``, ``ring_out_valid``, ``scan_out``) that are unknown on any core cycle from the fourth ring cycle of reset on, in Icarus with every register starting unknown, on RTL or a netlist
     - none, over at least 300 cycles
     - none in 427 cycles on RTL and on the synthesized netlist
   * - ``idle_ratio.py``
     - standard-cell power of the workload's idle window over its full-load window, from the activity of the main testbench on a netlist, at the typical corner
     - at most 15%
     - 6.0% on the synthesized netlist (0.812 mW against 13.469 mW)
   * - ``sustained_netlist.sh``
     - cycles of the sustained test on a netlist, from signoff's gate-level log when it is newer than the netlist, else from its own run of the workload; the log's ``FIGURE column_groups`` must equal ceil(32 / ``ARRAY_COLUMNS``) of the RTL package
     - at most 42,000 x ``G`` / 8 cycles (42,000 at four columns, 57,750 at three)
     - 35,614 cycles on the synthesized netlist
   * - ``scan_shift.py`` with ``tb/scan``
     - each of the nine chains traced from ``scan_in`` to ``scan_out`` through the scan flops, then 256 random bits shifted through all of them at once in Icarus
     - every chain whole, holding every scan flop, and no bit wrong
     - 9 chains, 12,891 flops, no bit wrong on the stitched database
   * - ``clock_report.tcl``
     - clock insertion delay and skew of every register, of the free-running and the gated ones, of the port registers, of the RAMs together and of each RAM, at one corner, with extracted parasitics once the design is routed; it fails when a clock port drives anything but buffers and inverters (no clock tree yet), when a clock net has no parasitics in the timer, or when a clock reaches no register
     - reported (the port budgets and skew at port registers are checked by ``signoff``)
     - after the clock tree at the slow corner, core_clk 439.4 to 555.7 ps over 12,803 registers (116.3 ps skew), ring_clk 6.9 ps skew; run F8's final database at the slow corner, core_clk 389.3 to 498.8 ps (109.5 ps skew), port registers within 37.3 ps of the mean
   * - ``check_views.py``
     - the hand-off views of ``build/handoff``: each port arc of the Liberty views at SS and FF against the same arc of the flat netlist with its SPEF, two engines on a ring timed through the views, the LEF abstract's outline, pins and obstructions, and the scan table (section "Hand-off views")
     - arcs within 1 ps or 1%, whichever is larger; no negative slack between two engines
     - run F8's views: 806 arcs at each corner, 0.879 ps apart at most at SS and 0.874 ps at FF
   * - ``check_floorplan.tcl``
     - on a placed or routed database: utilization (fill and decap left out), aspect ratio, the frozen outline, the RAM row and orientations, RAM pins on M4 tracks, keep-outs, pin sides, scan flops with their enables on the ``scan_en`` tree and the scan ports, the chains (``CHECK_SCAN=unstitched``: every scan input still open; ``stitched``: nine whole chains holding every scan flop) and the routing layers
     - the specification's floorplan and scan targets
     - all passed on run F8's detailed placement database (``unstitched``, as CI runs it) and final database (``stitched``, as ``make signoff`` runs it)

Bad inputs
----------

Every check was run on inputs that it must reject, and the table gives the line it printed.
Each one exited non-zero.
The commands run from the project root with ``FLOW_HOME`` set, as ``make targets`` sets it, and take their good inputs from a flow run in ``build/flow``.
``scripts/own_check_faults.py FAULT INPUT OUTPUT`` writes a faulty copy of a netlist or a Liberty view, and the faults are listed in the script.

.. list-table::
   :header-rows: 1
   :widths: 14 26 30 30

   * - script
     - bad input
     - printed
     - command
   * - ``gated_flops.tcl``
     - synthesized netlist with every clock gate replaced by a buffer
     - ``TARGET gated_flops 0.0% >=90% FAIL``
     - ``scripts/own_check_faults.py gates-bypassed build/flow/synth.v build/faults/bypassed.v; scripts/gated_flops.tcl build/faults/bypassed.v``
   * - ``gated_flops.tcl``
     - synthesized netlist with every gate in place and its enable tied high
     - ``ungated, clock from gate with a tied enable: 12409`` and ``TARGET gated_flops 0.0% >=90% FAIL``
     - ``scripts/own_check_faults.py enables-tied build/flow/synth.v build/faults/tied.v; scripts/gated_flops.tcl build/faults/tied.v``
   * - ``gated_flops.tcl``
     - the first half of the synthesized netlist
     - ``gated_flops: STA-0171`` and ``TARGET gated_flops - >=90% FAIL``
     - ``scripts/own_check_faults.py truncated build/flow/synth.v build/faults/half.v; scripts/gated_flops.tcl build/faults/half.v``
   * - ``vt_share.tcl``
     - synthesized netlist with cells swapped to SLVT up to 35%
     - ``TARGET vt_share 35.0% <=28% FAIL``
     - ``scripts/own_check_faults.py slvt build/flow/synth.v build/faults/slvt.v; scripts/vt_share.tcl build/faults/slvt.v``
   * - ``placed_cells.tcl``
     - the floorplan database, in which no cell is placed
     - ``build/flow/floorplan.odb is not a placed design`` and ``TARGET placed_cells - <=72000 FAIL``
     - ``scripts/placed_cells.tcl build/flow/floorplan.odb``
   * - ``placed_cells.tcl``
     - a small floorplanned database with 72,147 placed cells
     - ``TARGET placed_cells 72147 <=72000 FAIL``
     - ``make own-check-faults``
   * - ``utilization.tcl``
     - the detailed placement database against the floorplan's window
     - ``TARGET utilization_floorplan 48.4% 44..48% FAIL``
     - ``scripts/utilization.tcl build/flow/detail_place.odb floorplan``
   * - ``utilization.tcl``
     - a netlist, which has no core
     - ``has no core area`` and ``TARGET utilization_floorplan - 44..48% FAIL``
     - ``make own-check-faults``
   * - ``four_state.sh``
     - synthesized netlist with ``out_tvalid`` cut from its driver and driven from a flop that no reset reaches
     - ``four_state: out_tvalid is 00000000x at 39.072 ns`` and ``TARGET four_state_netlist 427 =0 FAIL``
     - ``scripts/own_check_faults.py output-unknown build/flow/synth.v build/faults/unknown.v; scripts/four_state.sh build/faults/unknown.v``
   * - ``four_state.sh``
     - the first half of a netlist
     - ``Icarus cannot build the testbench`` and ``TARGET four_state_netlist - =0 FAIL``
     - ``make own-check-faults``
   * - ``idle_ratio.py``
     - synthesized netlist with 4,096 extra flops on the ungated core clock, each toggling on every cycle
     - ``idle window 33866 to 37418 ns, standard cells 5.553 mW`` and ``TARGET idle_ratio 30.5% <=15% FAIL``
     - ``scripts/own_check_faults.py free-running build/flow/synth.v build/faults/free.v; python3 scripts/idle_ratio.py build/faults/free.v``
   * - ``idle_ratio.py``
     - synthesized netlist with every clock gate replaced by a buffer, which breaks the registers whose enable is their gate
     - ``the workload run fails on the netlist`` and ``TARGET idle_ratio - <=15% FAIL``
     - ``python3 scripts/idle_ratio.py build/faults/bypassed.v``
   * - ``idle_ratio.py``
     - the post-tree netlist of runs F9 and F10 with one inverter renamed to ``\fault#cell``, a name that the SAIF grammar does not allow
     - ``Error: 169 build/targets/idle_ratio/load.saif line 214602``, ``OpenSTA failed on the load window`` and ``TARGET idle_ratio - <=15% FAIL``
     - ``scripts/write_netlist.tcl build/flow/post_cts.odb build/targets/post_cts.v; scripts/own_check_faults.py saif-name build/targets/post_cts.v build/faults/saif_name.v; python3 scripts/idle_ratio.py build/faults/saif_name.v``
   * - ``sustained_netlist.sh``
     - synthesized netlist with every clock gate replaced by a buffer, run without a gate-level log
     - ``the workload fails in build/targets/sustained_netlist/workload.log`` and ``TARGET sustained_netlist - <=42000 FAIL``
     - ``scripts/sustained_netlist.sh build/faults/bypassed.v build/no_signoff``
   * - ``sustained_netlist.sh``
     - a gate-level log that reports 45,000 cycles, newer than the netlist
     - ``TARGET sustained_netlist 45000 <=42000 FAIL``
     - ``make own-check-faults``
   * - ``sustained_netlist.sh``
     - gate-level logs with ``BENCH FAIL``, or without ``FIGURE sustained_cycles``
     - ``the workload fails in ...`` or ``no FIGURE sustained_cycles in ...``, then ``TARGET sustained_netlist - <=42000 FAIL``
     - ``make own-check-faults``
   * - ``sustained_netlist.sh``
     - a gate-level log of a workload run with 11 column groups, against a package at four columns
     - ``FIGURE column_groups in ... is '11', the package gives 8``, then ``TARGET sustained_netlist - <=42000 FAIL``
     - ``make own-check-faults``
   * - ``scan_shift.py``
     - stitched netlist with the scan inputs of two flops in different chains swapped
     - ``chain 3 is broken after 2317 flops: [('port', 'scan_out[6]')]`` and ``scan_shift: FAIL``
     - ``scripts/write_netlist.tcl build/flow/stitch.odb build/faults/stitch.v; scripts/own_check_faults.py scan-swapped build/faults/stitch.v build/faults/swapped.v; python3 scripts/scan_shift.py build/faults/swapped.v``
   * - ``scan_shift.py``
     - stitched netlist with one scan input tied low, which cuts its chain
     - ``chain 3 is broken after 1242 flops: []``
     - ``scripts/own_check_faults.py scan-cut build/faults/stitch.v build/faults/cut.v; python3 scripts/scan_shift.py build/faults/cut.v``
   * - ``scan_shift.py``
     - stitched netlist whose chains are whole, with the shift enable of one flop tied low
     - ``chain 3 cycle 1600 reads x, expected 0`` and ``chains 3 shifted wrongly``
     - ``scripts/own_check_faults.py scan-enable-low build/faults/stitch.v build/faults/no_shift.v; python3 scripts/scan_shift.py build/faults/no_shift.v``
   * - ``scan_shift.py``
     - the small netlist with the AND gate in front of ``scan_out[0]`` taking the core reset in place of the scan enable
     - ``chain 0 is broken after 4 flops: []`` and ``scan_shift: FAIL``
     - ``make own-check-faults``
   * - ``clock_report.tcl``
     - the resized database, before the clock tree
     - ``core_clk drives 527 cells directly (ICGx1 SDFHx1 SDFHx2 fakeram7_256x34 fakeram_256x128), so resize has no clock tree`` and ``clock_report: FAIL``
     - ``make clock-report CLOCK_STAGE=resize``
   * - ``check_views.py``
     - run F8's SS view with the clock-to-output delays of ``out_tvalid`` 5% longer
     - ``SS: out_tvalid core_clk max fall is 687.42 ps in the view and 655.00 ps on the flat netlist, 32.43 ps apart, over 6.55`` and ``check_views: FAIL, 2 problems``
     - ``scripts/own_check_faults.py liberty-slowed views/cutter_sce_ss.lib build/faults/slowed_ss.lib; python3 scripts/check_views.py --corner SS --lib-ss build/faults/slowed_ss.lib``
   * - ``check_views.py``
     - run F8's SS view without the pin ``load_tvalid``
     - ``SS: Liberty pins and netlist ports differ: ['load_tvalid']``, ``engine at SS did not finish (check_views: the view has no pin load_tvalid)`` and ``check_views: FAIL``
     - ``scripts/own_check_faults.py liberty-pin-missing views/cutter_sce_ss.lib build/faults/pin_missing_ss.lib; python3 scripts/check_views.py --corner SS --lib-ss build/faults/pin_missing_ss.lib``
   * - ``check_views.py``
     - the same two faults in the SS view of the small netlist
     - ``out_tvalid core_clk max fall is 249.16 ps in the view and 237.29 ps on the flat netlist, 11.86 ps apart, over 2.37``, and ``Liberty pins and netlist ports differ: ['load_tvalid']``
     - ``make own-check-faults``
   * - ``clock_report.tcl``
     - run F8's final database, with the script's read of its own extraction left out (as the script read every routed database before the change below)
     - ``clock_report: 2192 clock nets without parasitics in final, such as clknet_0_accum_clk`` and ``clock_report: FAIL``
     - a copy of the script without its ``read_spef``, run on ``build/flow/final.odb`` at the slow corner as ``make clock-report`` runs it
   * - ``check_floorplan.tcl``
     - run F8's detailed placement database checked as stitched
     - ``FAIL chains: 0 of 9 chains whole, 0 of 12903 flops on them, 12903 scan inputs open``
     - ``make check-floorplan CHECK_SCAN=stitched``
   * - ``check_floorplan.tcl``
     - run F8's final database checked as unstitched
     - ``FAIL chains: 12903 of 12903 scan inputs connected before the stitch stage; scan_in[0] already has loads; ...``
     - ``make check-floorplan CHECK_ODB=build/flow/final.odb CHECK_SCAN=unstitched``
   * - ``check_floorplan.tcl``
     - run F8's stitched database with the scan input of one flop of chain 0 cut
     - ``FAIL chains: 8 of 9 chains whole, 11302 of 12903 flops on them, 1 scan inputs open; chain 0 after 1209 flops``
     - a copy of ``build/flow/stitch.odb`` edited by odb
   * - ``check_floorplan.tcl``
     - a floorplan of run F8's synthesized netlist with a core 240.030 um wide against the frozen 237.978 um
     - ``FAIL outline: core 240.030 x 169.830 um, die 244.350 x 174.150 um, frozen core 237.978 x 169.830 um with eight rows around it``
     - the floorplan stage with ``FROZEN_CORE_WIDTH=240.03`` on make's command line, then ``make check-floorplan``
   * - ``check_floorplan.tcl``
     - no ``CHECK_SCAN``
     - ``FAIL chains: CHECK_SCAN must be stitched or unstitched, not ''``
     - ``CHECK_ODB=build/flow/detail_place.odb openroad -exit -no_init scripts/check_floorplan.tcl``
   * - every script
     - a path that does not exist
     - ``cannot read ...``, or the usage line, then the FAIL line
     - ``make own-check-faults``

Fault run
---------

``make own-check-faults`` repeats most of the table in about three minutes, without any flow output.
It writes a small netlist of ``cutter_sce`` into ``build/own_check_faults`` (the full port list, nine chains of four scan flops behind one clock gate each, each chain's end through an AND with ``scan_en`` to its port, a buffer at each clock root), floorplans copies of it, and runs 41 cases.
For ``check_views.py`` it also writes views of the small netlist: ``flow/handoff_model.tcl`` writes its Liberty views from a floorplanned copy with supply ports, and the SDC is written by the fault run itself, with one input transition for every port in place of the drivers, so the LEF and the scan table are left out there (``--timing-only``).
Every check must pass on the good small netlist and fail on each fault with the line given for it, so a script that crashes on a fault, or fails it for another reason, is caught as well.
The run writes into the same output folders as the checks, so it never runs beside ``make targets``.
The ``saif-name`` fault is not part of it, because ``idle_ratio.py`` only reaches the SAIF reader after the workload has run on the netlist, which the small netlist cannot do, and on the post-tree netlist that takes about eight minutes.
``make ci`` runs it last.

Script changes
--------------

Two scripts accepted a bad input and were changed, and a third was made to name its cause.

- ``gated_flops.tcl`` counted a flop as gated as soon as an ICG cell drove its clock. With every gate's enable tied high, the synthesized netlist still read ``TARGET gated_flops 96.3% >=90% PASS``. A gate whose enable is driven by a tie-high cell, or by nothing, now counts as no gate.
- ``clock_report.tcl`` printed a full report for any database and had no verdict. On the resized database, before the clock tree, it reported 5,201 ps of setup skew across the single clock net and exited 0. It now fails when a clock port drives anything but buffers and inverters, and when a clock reaches no register, where it used to skip that clock without a word. It ends with ``clock_report: PASS`` or ``clock_report: FAIL``.
- ``scan_shift.py`` rejected a netlist without scan flops, in which each ``scan_out`` is buffered from its ``scan_in``, only because the simulation saw every bit a cycle early. It now fails on such a netlist by name (``the netlist has no scan flop``), and on any chain without a flop. Its simulation also has a time-out of an hour, against about eight minutes on the stitched netlist.

Two later changes follow the flow.
From run F5 on, the stitch stage puts an AND gate with the scan enable in front of each ``scan_out`` port, so that the port is 0 outside shift; ``scan_shift.py`` passes an AND gate whose other input lies on the scan-enable tree (the port and its buffers) and no other, and the small netlist of the fault run has those gates.
``idle_ratio.py`` did not run on run F4's final netlist, since OpenSTA's SAIF reader stops (error 169) on a flattened name with a slash, such as ``u_accum.g_site[0].u_drain_gate/u_icg``. It now simulates and analyses a copy of the netlist in which those names' slashes become underscores (880 names on that netlist), and fails if a renamed name would clash with another. On run F4's final netlist it then read ``TARGET idle_ratio 12.5% <=15% PASS`` (2.595 mW against 20.697 mW).

``clock_report.tcl`` extracted the routed wires but never handed the result to the timer, so every routed figure it gave (runs F4 to F8) came from the cells alone: F8's final database read 249.3 to 359.3 ps and port registers within 52.4 ps of the mean that way, against 389.3 to 498.8 ps and 37.3 ps (sign-off's port skew to the tenth of a picosecond) once the extraction is written and read back.
It now does that, and fails when any clock net is left without parasitics.
On run F15's final database that rule stopped it (``4 clock nets without parasitics in final, such as clonenet_1_gather_clk``), because repair had cloned a submodule's clock gate to the top of the hierarchical database as ``clone_1_u_gather_root_gate/u_icg``, a name that the timer reads as a path through a module.
The report now renames every top-level cell with a slash in its name in its own session, and fails if the new name is taken; on the same database it then passes at both corners. The rule on bare clock nets stands, and it is what caught the clone. The rename itself was not tried on a database whose renamed name is taken.

``check_floorplan.tcl`` had only ever run before the stitch stage, so its chain trace had not met the AND gate in front of each ``scan_out``, nor its layer walk a routed wire, nor its enable trace the scan-enable tree of about thirty buffers that the stitch stage's repair builds. On F8's final database the first two broke every chain and stopped the script. The trace now passes an AND gate whose other input hangs on the ``scan_en`` tree, the layer walk reads each wire with odb's wire decoder, and the enable trace follows up to a hundred buffers.

From the three-column RTL on, the netlist simulation compiles ``rtl/cutter_pkg.sv`` for the array size, and Verilator writes the package as a top-level instance of the SAIF file beside ``power_window`` (lines 9 and 397 of the idle window's file).
OpenSTA's SAIF grammar takes a single top instance, so ``idle_ratio.py`` stopped at line 397 with error 169 on run F9's final netlist.
It now keeps the ``power_window`` instance and drops the others, and it fails when the parentheses of a SAIF file do not balance or when no top instance is named ``power_window``.
On the post-tree netlist that runs F9 and F10 share (``post_cts.505c17832d450407``) it read 64,770 annotated pins over 62,186 cells in each window and ``TARGET idle_ratio 15.7% <=15% FAIL`` (2.649 mW against 16.891 mW), a miss on merit.

With the root gates alone held open, the synthesized netlist gives an idle ratio of 7.0% against 6.0%, so that fault is not a bad input for ``idle_ratio.py`` at this stage.
The synthesized netlist has no clock tree, and the root gates will save more on the final netlist, whose tree lies below them.

Hand-off views
--------------

``make check-views`` runs ``scripts/check_views.py`` on the views in ``build/handoff``.
It reads the flat netlist with its SPEF in OpenSTA at SS and at FF, and a top with one ``cutter_sce`` instance of the Liberty view at the same corner (``tests/cases/views_tops.v``).
Both sides take the clocks, case analysis and loads of the function mode's SDC, and each input gets the transition that the views were written with, which is the one its driver gives the port in the SDC.
Every port then gets a zero delay against its own clock and no uncertainty, so the setup, hold and clock-to-output of each port and edge can be read from its slack, and the two sides are compared arc by arc.
An arc timed on one side only is a failure, and so is any SPEF name that the netlist lacks.
The check also reads the LEF abstract (outline, each signal pin on its edge and layer, VDD and VSS on M9 alone, obstructions over the outline on M1 to M8) and the scan table (nine chains whose lengths match the order), and it checks that the netlist, the LEF and both views have the same pins.

The bound on an arc is 1 ps or 1% of the flat netlist's arc, whichever is larger.
Both sides are timed by the same engine on the same parasitics, so an input's setup and hold differ only by the five decimals of the Liberty file.
The 1 ps floor covers that rounding many times over, and an input arc more than 1 ps off is still caught.
The outputs differ because the view lumps an output's wire at its driver, so it misses the delay that the external load adds through the wire's resistance.
That is at most the wire's resistance times the 5 fF load of the budgets, and the largest output wire in run F8's layout has 339 ohm between its driver and its pin (``site_tready``, summed over its segments), which gives 1.7 ps.
Every clock-to-output arc is over 236 ps (the shortest is ``ring_out_data[7]`` at FF), so 1% covers that term at both corners.
On run F8's views the inputs agreed within 0.001 ps and the outputs within 0.879 ps at SS and 0.874 ps at FF (``site_tready``, a 669 ps and a 385 ps arc).

A view holds the late clock to output only, as ``write_timing_model`` writes it, so outputs are compared with the flat netlist's late arrival.
The early arrival is only reported.
The kit gives each input pin a capacitance range, whose low end OpenSTA takes for early timing, and the early arrival came up to 26.4 ps sooner at SS and 13.7 ps sooner at FF (``load_tready``).

The first runs of the check read the SPEF with '|' as its divider, as sign-off writes its own extraction, and timed the inputs through the views up to 28.6 ps from the flat netlist (``scan_in[7]`` hold at SS).
OpenSTA had found 17,290 of the SPEF's names nowhere in the netlist, those of flattened names that hold a '/', such as ``u_accum.g_site[0].u_drain_gate/u_icg``, so the nets of the clock gates went without their wires.
The hand-off SPEF keeps the final stage's divider '/', with which every name is found, and the check fails on any SPEF name that the netlist lacks.

The second top, ``two_engines``, has two views on one ring, engine 0's ring output driving engine 1's ring input, with shared clocks and resets and each engine's streams and chains at top ports.
The ports get the drivers of the SDC, the specification's uncertainty and no derates, and each budget counts from the engine's clock pin plus the mean clock arrival that the view gives, as the SDC's header tells the integrator.
Every slack there must be positive, and the hold slack across the ring link must also cover the early clock to output above.
On run F8's views the least setup slack was 83.8 ps at SS and the least hold slack 44.2 ps at FF, and across the ring link the hold slack was 367.1 ps at SS and 180.9 ps at FF.

Not checked: the shift mode, which has no Liberty view, the scan ports other than ``scan_in`` (``scan_en`` and ``scan_out`` have no arcs in the function mode), and the error that a top's own driver makes when it drives a view's pin as a lump where the block has a wire.
The whole check takes about 3 minutes on run F8's views, with three OpenSTA sessions of two threads at a time.

Runs on a final netlist
-----------------------

The table's good inputs predate the first final database.
Run F4's final database then went through every final-netlist goal of ``make targets``, ``make scan-shift`` and ``make clock-report`` (``runs/f4_routed.rst``): all passed but ``four-state-final`` (``scan_out[7:0]`` unknown) and ``idle-ratio``, which did not run until the renaming above; with it, the idle ratio of that netlist is 12.5%.
Their bad inputs are the same edits, made on ``build/targets/final.v``, the netlist that ``make targets`` writes from the final database.

Checks inside the flow
----------------------

The ECO stage checks, before each router call, for pins that would stop the router's first pass with DRT-1231: a pin with a routing-layer shape whose net's wire lands on that shape inside a tile of 7 GCells that holds none of the pin's access points (``flow/eco.tcl``, ``FLW-0102`` and ``FLW-0103``).
It destroys the nets of the pins it finds rather than failing, so that the router takes them afresh.
On run F8's routed database it finds no pin for the first pass's tiling.
The same code with the tiles started 2 and 5 GCells further on, the tilings of the router's second and third passes, finds 6 and 16 pins, among them ``u_accum.drain_sites[0]$_DFF_P_/D`` and ``u_accum.drain_scales[14]$_DFF_P_/SI``, whose wires the decoder shows split exactly on such a tile edge over the pin's M2 bar (``runs/f8_eco_buffers.rst``).
That run was a probe with a copy of the procedures, not a script of the repository, and no database with a first-pass stop has been built to test the stage itself.
