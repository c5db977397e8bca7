Cutter-SCE release 1.0.1
========================

Release 1.0.1 is release 1.0's design, run F12's three-column block, with hand-off views that a clean rebuild gives byte for byte.
Its commit is f4d1050, whose build inputs equal those of commit 7804b26 (see below).

What changed against 1.0
------------------------

Only the order and number of lines in the two SDC views.
``write_sdc`` wrote the RAMs' derates in an order that followed the heap of the session and wrote each line twice, once for each corner's copy of the RAMs' Liberty file.
The hand-off now writes them once each, in order of the lib cell's name (commit ea12271, run record "Views that rebuild byte for byte, and F12 rebuilt from an empty folder (F13)").
The RTL, constraints, flow stages through GDS, the layout, the LEF, both Liberty views, the scan table, the netlist, both SPEF and the GDS are release 1.0's.

Release 1.0, rebuilt from its own commit into an empty build folder, gives F12's design but ends in SIGNOFF FAIL on ``rebuilt``, because the RAM derates of its committed ``views/cutter_sce_shift.sdc`` stand in another order than the rebuilt file's.

What it is built from
---------------------

The RTL is frozen at commit 7a9e0d9 with ``ARRAY_COLUMNS`` = 3.
The release's build inputs are those of commit 7804b26, where run F13 ran ``make signoff SIGNOFF_CORES=12`` from a clean clone into an empty build folder, in one session.
Its content keys run from ``synth.19367a9ce573c4ce`` to ``gds.8cab52e69e915afe`` as in F12, and the hand-off's is ``handoff.9ee0c0be8fea4cd4``.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - command
     - result
   * - F13
     - ``make signoff SIGNOFF_CORES=12`` at commit 7804b26, from a clean clone into an empty build folder, with ``--record``
     - SIGNOFF PASS (29 passed; frozen, antenna, levels, faults and record not applicable), ``runs/signoff.csv`` written again byte for byte, and the scan shift, clock report, floorplan check, views check and every own target pass
   * - release
     - ``signoff run signoff/cutter_sce.toml --release -j 8 --out build/signoff/release`` on F13's database, without ``--record``
     - SIGNOFF PASS (30 passed; frozen, antenna, levels and faults not applicable); the record check compares 25 figures with ``runs/signoff.csv`` and passes
   * - DRC, seeds 4, 5 and 6
     - ``signoff run signoff/cutter_sce.toml --only drc --seed N -j 2 --out build/signoff/drc_seed_N``
     - drc passes on 82 of the die's 408 windows each, 0 violations; 28,320, 28,932 and 28,297 markers in 14 or 15 rules that stock blocks break too, not judged
   * - hand-off in three sessions
     - ``make handoff`` from F12's final database into three folders, from three checkouts at different paths and with different environments
     - all ten views byte for byte the same

The main figures equal F12's: setup +9.9 ps at SS and hold +5.1 ps at FF, no slew, capacitance or fanout miss, 0 routing violations, drop 1.50% on VDD and 1.46% on VSS, 71.4 mW on the sustained test at TT, port registers within 24.4 ps of the mean at SS, 62,762 cells on a die of 39,485 um2.
On the final netlist the idle ratio is 14.6% against 15%, the sustained test takes 47,658 cycles against 57,750, and 95.5% of the flops sit behind clock gates.

Views
-----

``make handoff`` wrote these views from F13's final database into ``build/handoff``, and ``build/handoff/views.txt`` lists them as below.
The first six are committed in ``views/`` and pass sign-off's ``rebuilt`` check, and the last four are rebuilt from the database.
The GDS holds the date on which the GDS stage wrote it, in its library and in each of its 206 cells, so its checksum changes with every build.
F12's GDS (``3d6869ba...``) differs from F13's in those dates alone: with them set to zero both read ``f82b71d839489e3a7fc0834f9b4c2a143db0d6509e7486a498b1999a10c6f355``.
The other nine views repeat byte for byte.

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - ``cutter_sce.lef``
     - 39,198
     - ``e09cf6f8ebc5fa63e622c3ef246463660b43399e90fab066669bcef22975f9dc``
   * - ``cutter_sce_ss.lib``
     - 150,700
     - ``56cb3e208d3d6d43498dd4515b652cbccd3aea31eeb9b577f0799146e83a8871``
   * - ``cutter_sce_ff.lib``
     - 150,556
     - ``52d556062addefb76ccd0b91947dd19df3a5b4de627940479e24aa45e1f4b611``
   * - ``cutter_sce_func.sdc``
     - 117,808
     - ``ccf9c6dbabbe63ee843a93abe90729aaa178b76935618dda63acdb0cc002856f``
   * - ``cutter_sce_shift.sdc``
     - 117,149
     - ``81c609a1f9855e547bd0026f8241fc1f0575c3affebae658370d0ea3fe8eeb02``
   * - ``cutter_sce_scan.txt``
     - 622,523
     - ``008ce9f73cf6e8f0f01796d220ba1abc9925c41a0e44960e19333ae08e56a67c``
   * - ``cutter_sce.v``
     - 8,041,826
     - ``e7a497967b2a8cdb066e569cfd1b6a30c21146ee3027c60e06d23903c6848d7a``
   * - ``cutter_sce_ss.spef``
     - 111,325,646
     - ``b61703c46ae2e8debe0d17514dab0da1cbb54eaf86a870b9be8730b8c05295e1``
   * - ``cutter_sce_ff.spef``
     - 111,325,646
     - ``7a5a0a7a4e74bd49e9c1e6a0c0e3807f7ccde2aa51319af522040f1b45dc4999``
   * - ``cutter_sce.gds``
     - 119,721,682
     - ``cf2e623194ed02c62564f0648b69c96e7b2670091453e56c47c603391e38b0f5``

How to apply the views is in ``views/README.rst``, and the integration notes (``doc/integration.rst``) give the outline, pins, power, clocks, ring and scan with F12's figures, which F13 repeats.

Open in this release
--------------------

Release 1.0's open items stand unchanged:

- The ECO stage's buffer repair is off (``ECO_BUFFERS`` = 0, design review R29, row ``eco_stage`` in ``signoff/pending``), so a later hold or metal-only change can only swap Vt until that is mended.
- The RAMs are timed with their typical views at every corner, and their power is what the kit's model states (sign-off's notes).
- The block places 53,543 cells after detailed placement against the plan's estimate of about 48,000, 11.5% over, at the smallest column count that the requirement accepts.
- The idle ratio passes by 0.4 points, and hold at FF by 0.1 ps over the flow's 5 ps margin.

The README's "Known weaknesses" lists the rest.
