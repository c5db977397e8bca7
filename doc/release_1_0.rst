Cutter-SCE release 1.0
======================

Release 1.0 is commit 8b1f8a2, the three-column design of run F12, signed off by ``make signoff`` and by a release run of the sign-off command.
Rebuilt from that commit into an empty build folder it gives F12's design, but sign-off's ``rebuilt`` check fails, because the RAM derates of the committed ``views/cutter_sce_shift.sdc`` stand in another order than the rebuilt file's, and release 1.0.1 replaces it (release note "Cutter-SCE release 1.0.1").

What it is built from
---------------------

The RTL is frozen at commit 7a9e0d9 with ``ARRAY_COLUMNS`` = 3.
``make signoff SIGNOFF_CORES=12`` ran at commit 7896fb8 (run F12, run record "Delay lines of small buffers for the idle power (F12)").
Its stages through detailed placement came from F11's session under the same content keys (``synth.19367a9ce573c4ce`` to ``detail_place.7fe605fb44f7c816``, built there from an empty build folder on 12 threads), and every later stage ran in F12's session from ``cts.e04b04e6d8f72255`` to ``handoff.6b244e42bf44311a``.
Commit 8b1f8a2 changes none of that run's build inputs: RTL, ``design.json``, constraints, flow and own scripts, testbench, model, sign-off configuration and committed views equal those of commit 7896fb8, and the commits after it change only documents, run records, ``runs/signoff.csv`` and ``signoff/pending``.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - command
     - result
   * - F12 sign-off
     - ``make signoff SIGNOFF_CORES=12`` at commit 7896fb8, with ``--record``
     - SIGNOFF PASS (29 passed; frozen, antenna, levels, faults and record not applicable), and the scan shift, clock report, floorplan check, views check and every own target pass
   * - release
     - ``signoff run signoff/cutter_sce.toml --release -j 8 --out build/signoff/release`` on the same database, without ``--record``
     - SIGNOFF PASS (30 passed; frozen, antenna, levels and faults not applicable); the record check compares 25 figures with ``runs/signoff.csv`` and passes
   * - DRC, seed 1
     - ``signoff run signoff/cutter_sce.toml --only drc --seed 1 -j 2 --out build/signoff/drc_seed_1``
     - drc passes on 82 of the die's 408 windows, 0 violations; 27,618 markers in 15 rules that stock blocks break too, not judged
   * - DRC, seed 2
     - the same with ``--seed 2``
     - drc passes on 82 windows, 0 violations; 28,462 markers in 14 such rules
   * - DRC, seed 3
     - the same with ``--seed 3``
     - drc passes on 82 windows, 0 violations; 27,207 markers in 15 such rules

Each DRC run draws its own 82 windows.
The sign-off run's default draw and the release run's passed as well, with 25,745 markers in 14 rules not judged.
Which windows the five draws share was not counted, so the share of the die that the deck has seen is not given.

The main figures of the release run: setup +9.9 ps at SS and hold +5.1 ps at FF, no slew, capacitance or fanout miss, 0 routing violations, drop 1.50% on VDD and 1.46% on VSS, 71.4 mW on the sustained test at TT, port registers within 24.4 ps of the mean at SS, 62,762 cells on a die of 39,485 um2.
On the final netlist the idle ratio is 14.6% against 15%, the sustained test takes 47,658 cycles against 57,750, and 95.5% of the flops sit behind clock gates.

Views
-----

``make handoff`` wrote these views from F12's final database into ``build/handoff``, and ``build/handoff/views.txt`` lists them as below.
The first six are committed in ``views/`` and pass sign-off's ``rebuilt`` check, and the last four are rebuilt from the database.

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
     - 118,368
     - ``3a9f4ca5c66724a4b5ab1eece77a8d1fbbe330785b55a3257b93bcabfe506992``
   * - ``cutter_sce_shift.sdc``
     - 117,709
     - ``56ca40bb3cf01dce82224525d18db1d795661151786734b7ea8293c203dda205``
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
     - ``3d6869baa6154a01dbb7b378253a27d72265497ea54c5cfcf63ffb9141aa163a``

How to apply the views is in ``views/README.rst``, and the integration notes (``doc/integration.rst``) give the outline, pins, power, clocks, ring and scan with F12's figures.

Open in this release
--------------------

- The ECO stage's buffer repair is off (``ECO_BUFFERS`` = 0, design review R29, row ``eco_stage`` in ``signoff/pending``). Its router stops of F4 to F6 have their cause found and cleared, but its calls in F9 did not converge, so a later hold or metal-only change can only swap Vt until that is mended. F12 did not need it.
- The RAMs are timed with their typical views at every corner, and their power is what the kit's model states (sign-off's notes).
- The block places 53,543 cells after detailed placement against the plan's estimate of about 48,000, 11.5% over, at the smallest column count that the requirement accepts.
- The idle ratio passes by 0.4 points, and hold at FF by 0.1 ps over the flow's 5 ps margin.

The README's "Known weaknesses" lists the rest.
