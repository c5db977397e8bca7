Cutter-SCE release 1.0.2
========================

Release 1.0.2 is run F15's block: the three-column RTL with three mends (commit 8904514), laid out again on the frozen outline.
Its commit is 83e2e7a, which adds this note, and its build inputs equal those of commit bb09f25, where ``make signoff`` ran (see below).

What changed against 1.0.1
--------------------------

Release 1.0.1 gave wrong results, or hung, for three inputs that the interface allows (design review R41 to R43):

.. list-table::
   :header-rows: 1

   * - input
     - 1.0.1
     - 1.0.2
   * - a core reset of one cycle
     - the stream ports and RAM enables acted on state from before the reset, so a site taken through it came out in the next layer and every later beat one site late
     - the ports stay low and the next layer is bit-exact, as after a longer reset
   * - a hash clear accepted just before a start
     - the clear stopped for the layer, which read the old table, or hung with ``load_order_error`` when its weights followed the clear
     - the core takes the start once the clear has written its last row
   * - output back pressure over several passes
     - a pass could begin on a bank that still held the group of two passes earlier
     - a bank is ready for a pass only once loaded since it last served one

The interface states the changed outcomes: a start waits for an accepted clear, including the clear that follows a core reset, and a bank is ready for a pass from its packet until a pass begins on it.
The ports, the register map, ``ID``, the outline, the pins and the LEF are release 1.0.1's, so a host cannot tell the releases apart on the ring.
The Liberty views, both SDCs (new reference registers, the same budgets), the scan table (the mended RTL's flops in a new order), the netlist, the SPEF and the GDS are new.
The global route stage now also tops the first flop of each scan chain up to 35 ps of hold on its estimate (commit 51cfaab), and the clock report renames top-level cells whose names hold a slash before it reads its extraction back (commit 130cd46).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - command
     - result
   * - F14
     - ``make gds NUM_CORES=12`` at commit 8904514 from an empty build folder, then ``signoff run --only slack,electrical``
     - routed clean; ``slack`` fails on hold at FF at one scan input (-10.2 ps, ``scan_in[6]``), so F14 was not taken further
   * - F15
     - ``make gds NUM_CORES=12`` at commit 51cfaab in the same folder (F14's keys through the tree), ``make handoff``
     - routed clean; setup +10.0 ps and hold +5.0 ps in the final stage
   * - sign-off
     - ``make signoff SIGNOFF_CORES=12`` at commit bb09f25, with ``--record``
     - SIGNOFF PASS (29 passed; frozen, antenna, levels, faults and record not applicable), ``runs/signoff.csv`` written again byte for byte, and the scan shift, clock report, floorplan check, views check and every own target pass
   * - release
     - ``signoff run signoff/cutter_sce.toml --release -j 12 --out build/signoff/release`` on F15's database, without ``--record``
     - SIGNOFF PASS (30 passed; frozen, antenna, levels and faults not applicable); the record check compares 25 figures with ``runs/signoff.csv`` and passes
   * - DRC, seeds 7, 8 and 9
     - ``signoff run signoff/cutter_sce.toml --only drc --seed N -j 4 --out build/signoff/drc_seed_N``
     - drc passes on 82 of the die's 408 windows each; 28,215, 28,386 and 28,390 markers in 15 or 16 rules that stock blocks break too, not judged

The main figures: setup +10.0 ps at SS and hold +5.0 ps at FF, no slew, capacitance or fanout miss, 0 routing violations, drop 1.49% on VDD and 1.46% on VSS, 71.5 mW on the sustained test at TT, port registers within 16.2 ps of the mean at SS, 62,274 cells on a die of 39,485 um2.
On the final netlist the idle ratio is 14.6% against 15%, the sustained test takes 47,658 cycles against 57,750, and 95.5% of the flops sit behind clock gates.
The run record is "The mended RTL laid out again (F14, F15)".

Views
-----

``make handoff`` wrote these views from F15's final database into ``build/handoff``, and ``build/handoff/views.txt`` lists them as below.
The first six are committed in ``views/`` and pass sign-off's ``rebuilt`` check, and the last four are rebuilt from the database.
The GDS holds the date on which the GDS stage wrote it, so its checksum changes with every build.

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - ``cutter_sce.lef``
     - 39,198
     - ``e09cf6f8ebc5fa63e622c3ef246463660b43399e90fab066669bcef22975f9dc``
   * - ``cutter_sce_ss.lib``
     - 150,706
     - ``51df1cffa97b20b7963e501b4e0657ecb6e10cb74554b32582552d9c2f79585a``
   * - ``cutter_sce_ff.lib``
     - 150,554
     - ``2a50650e4b7bc112f14444abec8a08492a001634349c3bb35b0fb9e2b20ce915``
   * - ``cutter_sce_func.sdc``
     - 122,690
     - ``1a040e70781ea1c544cd2fdde7fbd03b27ff7fb0d0241f7cef6c2551b8c78b6d``
   * - ``cutter_sce_shift.sdc``
     - 116,709
     - ``8e46fc1c5627baa63e4d75cc9fe4812383b0e05fd4c427cd28d5f137ff423f73``
   * - ``cutter_sce_scan.txt``
     - 622,625
     - ``3b8de3aeb373a69ea6d7371366c62e63a144107be1c220f9762edc56a08a0be2``
   * - ``cutter_sce.v``
     - 8,019,504
     - ``6b5e59eee9e7d6925b56bad32c16a18df8dfb3613ee74494f51f3b2d4113ef6f``
   * - ``cutter_sce_ss.spef``
     - 112,562,476
     - ``529bfc0ceb3965c68b8cf0420b03914310652e92dc8ca1af3ae41ab5ebde1f92``
   * - ``cutter_sce_ff.spef``
     - 112,562,476
     - ``98accf5b2d917133456dbdf3b53b35b06510887f071acf32436069803c4f0086``
   * - ``cutter_sce.gds``
     - 120,328,158
     - ``c711bd88d6fbbf98ce36b0afc79864886ab2f561c68cc76ff65732c1ef0333a9``

How to apply the views is in ``views/README.rst``, and the integration notes give the outline, pins, power, clocks, ring and scan with F15's figures.

Open in this release
--------------------

- The ECO stage's buffer repair is off (``ECO_BUFFERS`` = 0, design review R29, row ``eco_stage`` in ``signoff/pending``), so a hold or slew miss after routing that Vt swaps cannot mend needs a new global route, as F14's did.
- Repair cloned the gather's root clock gate under a name with a slash, and the flow's ECO, final and Liberty sessions time that clone's four clock nets without wire parasitics; sign-off, the clock report and the views check read them.
- The RAMs are timed with their typical views at every corner, and their power is what the kit's model states (sign-off's notes).
- The block places 53,587 cells after detailed placement against the plan's estimate of about 48,000, 11.6% over, at the smallest column count that the requirement accepts.
- The idle ratio passes by 0.4 points, and hold at FF by 0.0 ps over the flow's 5 ps margin.
- The one-cycle reset test applies resets of one cycle, and the older tests three cycles and more; resets of two cycles were not simulated.
- Release 1.0.1's build from its own commit was not repeated; F13 had rebuilt it byte for byte.

The README's "Known weaknesses" lists the rest.
