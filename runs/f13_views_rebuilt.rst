Views that rebuild byte for byte, and F12 rebuilt from an empty folder (F13)
============================================================================

Release 1.0 (commit 8b1f8a2) was built again from a clean clone into an empty build folder with ``make signoff SIGNOFF_CORES=12``.
Every content key came out as F12's, from ``synth.19367a9ce573c4ce`` to ``handoff.6b244e42bf44311a``, with the same routing iterations and the same ``runs/signoff.csv``, but the sign-off command ended in SIGNOFF FAIL on one item:

.. code-block:: text

   FAIL  rebuilt      5 of 6 items passed, 0 s
           fail views/cutter_sce_shift.sdc: differs from build/handoff/cutter_sce_shift.sdc

The rebuilt shift-mode SDC holds the same lines as the committed one, but the three ``set_timing_derate`` lines of ``fakeram_256x128`` stand after those of ``fakeram7_256x34`` where the committed file has them before.
Each RAM's three lines also appear twice in both files.
F12's session had compared its views with the ones it had just written, so it could not see this.

Cause
-----

``constraints/func.sdc`` and ``constraints/shift.sdc`` derate the RAMs with ``[get_lib_cells */fakeram*]``.
Both corners read the RAMs' one Liberty file each, so the session holds two lib cells of each name, and ``write_sdc`` writes each one's derates.
It walks them in the order of OpenSTA's map of derated lib cells, which is keyed by the cell's address, so the order follows the layout of the heap.

A probe outside the repository loaded the final database as ``flow/handoff.tcl`` does, with the shift-mode SDC, printed the lib cells and called ``write_sdc``, in ten processes.
Four had the same environment, and six carried one more environment variable of 1 to 3,501 bytes.

.. code-block:: text

   PROBE lib cells matching */fakeram*: 4 (fakeram7_256x34/fakeram7_256x34 fakeram_256x128/fakeram_256x128 fakeram7_256x34/fakeram7_256x34 fakeram_256x128/fakeram_256x128)
   PROBE matches of fakeram7_256x34/fakeram7_256x34: 2

.. list-table::
   :header-rows: 1

   * - extra environment (bytes)
     - order of the four derated lib cells in the written SDC
   * - none (four processes), 1, 2,101, 2,801
     - 256x34, 256x128, 256x34, 256x128
   * - 701, 1,401, 3,501
     - 256x34, 256x128, 256x128, 256x34

So the order repeats in one environment and changes with the checkout's path, the build folder's path or any variable of the session, as it did between F12's session and the clean clone.
One written line, such as ``[get_lib_cells {fakeram7_256x34/fakeram7_256x34}]``, matches both corners' copies when it is read back, so the second copy of each line changes nothing.

Fix
---

``flow/handoff.tcl`` now puts the lib-cell derates of the written SDC in order of the lib cell's name, each line once, where the first of them stood, and keeps each cell's own lines in the order that ``write_sdc`` gives them (commit ea12271).
Every other line is written as before.
Both SDC views lose six lines, and the constraints that the Liberty views are written from lose the same six.

Three sessions
--------------

The fixed hand-off wrote the views of F12's final database (``gds.8cab52e69e915afe``) three times, each in a session of its own into its own folder: from this checkout, from a clone at another path, and from a clone at a longer path with 2,000 more bytes of environment.
All ten views, ``views.txt`` and the two Liberty sessions' constraint files are byte for byte the same in the three.

.. list-table::
   :header-rows: 1

   * - view
     - bytes
     - three sessions
     - against release 1.0
   * - ``cutter_sce.lef``
     - 39,198
     - identical
     - identical
   * - ``cutter_sce_ss.lib``
     - 150,700
     - identical
     - identical
   * - ``cutter_sce_ff.lib``
     - 150,556
     - identical
     - identical
   * - ``cutter_sce_func.sdc``
     - 117,808
     - identical
     - six duplicate derate lines fewer
   * - ``cutter_sce_shift.sdc``
     - 117,149
     - identical
     - six duplicate derate lines fewer, the rest in release 1.0's order
   * - ``cutter_sce_scan.txt``
     - 622,523
     - identical
     - identical
   * - ``cutter_sce.v``, both SPEF, ``cutter_sce.gds``
     - as in release 1.0
     - identical
     - identical

The two SDC views were committed from the first session (commit 7804b26).
The flow's keys through ``gds.8cab52e69e915afe`` are F12's, since the hand-off script is an input of the hand-off alone, whose key changes from ``handoff.6b244e42bf44311a`` to ``handoff.9ee0c0be8fea4cd4``.
Sign-off's ``rebuilt`` check passed on the first session's folder (6 of 6 items) before the clean run was started.

F13: make signoff from an empty build folder
--------------------------------------------

F13 ran ``make signoff SIGNOFF_CORES=12`` at commit 7804b26, from a clean clone into an empty build folder, in one session on 12 threads, and took 243 minutes.
Every content key from ``synth.19367a9ce573c4ce`` to ``gds.8cab52e69e915afe`` is F12's, and the hand-off's is ``handoff.9ee0c0be8fea4cd4``.
The synthesized netlist and the databases after detailed placement and after the clock tree are byte for byte those of F12's build folder, and detailed routing ran the same seven iterations (17,586, 2,121, 1,139, 26, 5, 5 and 0 violations).

.. code-block:: text

   synth: 211.73 s          global_route: 1272.61 s      detail_route: 7154.85 s, 29473928 kB
   eco: 374.79 s            final: 396.74 s              handoff_ss: 141.95 s
   PASS  rebuilt      6 of 6 items passed, 0 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cutter_sce: 29 passed; not applicable: frozen, antenna, levels, faults, record

``runs/signoff.csv`` was written again byte for byte, with setup +9.9 ps at SS, hold +5.1 ps at FF and 71.391 mW.
The scan shift (nine chains, 0 wrong bits), the clock report (45.4 ps of skew at SS, port registers within 24.4 ps of the mean, no hold endpoint under 5 ps at FF), the floorplan check on the stitched database, the views check (790 arcs within 0.777 ps at FF, hold across two engines 29.9 ps at least) and every own target passed with F12's figures.

.. code-block:: text

   TARGET gated_flops 95.5% >=90% PASS
   TARGET vt_share 8.5% <=28% PASS
   TARGET placed_cells 53543 <=72000 PASS
   TARGET utilization_floorplan 46.0% 44..48% PASS
   TARGET idle_ratio 14.6% <=15% PASS
   TARGET sustained_netlist 47658 <=57750 PASS

All views but the GDS equal those of the three sessions above.
The GDS differs from F12's in 1,242 bytes, the dates of its library and of its 206 cells, which the GDS stage writes.
With those dates set to zero both files have the SHA-256 ``f82b71d8...c6f355``, so the layout is the same, but the GDS view's checksum changes with every build (release note "Cutter-SCE release 1.0.1").

Release runs
------------

On F13's database, ``signoff run signoff/cutter_sce.toml --release -j 8 --out build/signoff/release``, without ``--record``:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1806 s
   PASS  drc          3 of 3 items passed, 1824 s
   PASS  rtl          6 of 6 items passed, 1827 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS cutter_sce: 30 passed; not applicable: frozen, antenna, levels, faults

Its record check passed on the 25 figures of ``runs/signoff.csv``, and its default DRC draw, the same as F12's, passed with 25,745 markers in 14 rules not judged.

The DRC check ran three more times, ``--only drc --seed N -j 2`` each with its own ``--out``, beside F13's sign-off run.

.. list-table::
   :header-rows: 1

   * - seed
     - windows
     - result
     - markers in rules that stock blocks break too, not judged
   * - 4
     - 82 of 408
     - pass, 0 violations (3,604 s)
     - 28,320 in 15 rules
   * - 5
     - 82 of 408
     - pass, 0 violations (3,635 s)
     - 28,932 in 15 rules
   * - 6
     - 82 of 408
     - pass, 0 violations (3,624 s)
     - 28,297 in 14 rules

How many windows these draws share with each other and with release 1.0's was not counted.

What was not done
-----------------

The GDS stage writes the date into the GDS, so the GDS view does not rebuild byte for byte.
Writing it without dates changes the GDS stage and its key, which this release keeps as F12's, so it is left for a later change.
``write_sdc`` also walks derates on instances and nets and clock uncertainty on pins by address. The written SDCs of both modes hold none of them, so the fix covers lib-cell derates only, and a constraint that sets one of the others would bring the problem back.
