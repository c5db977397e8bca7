Hold top-up at global route (F10)
=================================

F10 is the second closure attempt on the three-column RTL (commit 7a9e0d9).
F9 missed sign-off on two classes, hold at FF (-1.5 ps at one feature-RAM write-data input) and slew at 8 to 10 pins below ``place3533``, because its ECO stage could swap Vt but not route a buffer (``runs/f9_three_columns.rst``).
F10 puts the margin in before detailed routing instead, so that the ECO's Vt swaps are left with less to mend.
It rebuilt every stage from an empty build folder on 12 threads, and synthesis to the post-tree repair gave F9's keys (``synth.19367a9ce573c4ce`` to ``post_cts.505c17832d450407``) and F9's figures.

Cause and change
----------------

Slew.
The global route stage repairs slew 30% under the limit and then repairs setup, and setup repair clones gates onto nets it finds slow.
In F9 two clones (``clone12630``, ``clone12632``) went onto the tree below ``place3533`` after the electrical repair, and the net grew to 66 pins on a BUFx10.
The stage now runs ``repair_design -slew_margin 30`` a second time after setup and hold repair.
In F10 it found one net over the margin and buffered it (``RSZ-0034 Found 1 slew violations``, ``RSZ-0038 Inserted 1 buffers in 1 nets``).

Hold.
The stage's hold repair met its 5 ps margin on the estimate inside the incremental round, but the estimate after the round's end read one endpoint at -1.5 ps, as in F9.
A second incremental round now gives every endpoint under 5 ps at FF a delay buffer (BUFx2, RVT) at its own input pin, where setup at SS has 25 ps of room, and logs each one.

.. code-block:: text

   [INFO FLW-0070] routed: setup WNS -54.7 ps, TNS -4245.4 ps at the slow corner; hold WNS -6.8 ps, TNS -13.4 ps at the fast corner
   [INFO FLW-0070] repaired: setup WNS 3.8 ps, TNS 0.0 ps at the slow corner; hold WNS -1.5 ps, TNS -1.5 ps at the fast corner
   [INFO FLW-0072] hold top-up: u_load.pin_first$_SDFFE_PN1P_/D from -1.5 to 10.0 ps, setup 63.8 to 34.5 ps
   [INFO FLW-0072] hold top-up: u_load.pin_valid$_SDFF_PN0_/D from 1.5 to 13.2 ps, setup 175.2 to 146.7 ps
   [INFO FLW-0073] hold top-up: 2 delay buffers
   [INFO FLW-0070] topped up: setup WNS 3.8 ps, TNS 0.0 ps at the slow corner; hold WNS 5.1 ps, TNS 0.0 ps at the fast corner

The global route had no overflow (20.5% of the resources used), 62,367 cells after the top-up, and a design area of 19,502 um2 at 52% with the RAMs.

.. list-table::
   :header-rows: 1

   * - figure at global route, after repair
     - F9
     - F10
   * - setup WNS at SS
     - +3.8 ps
     - +3.8 ps
   * - hold WNS at FF
     - -1.5 ps
     - +5.1 ps
   * - slew repairs after setup repair
     - none
     - 1 net, 1 buffer

What this does not settle
-------------------------

The endpoint that F9 missed at sign-off is not the one that the global route's estimate showed.
F9's routed miss is ``u_gather.g_bank[0].u_feature_bank/u_ram/wd_in[68]``, while the estimate at global route names ``u_load.pin_first``, which F9's ECO mended by Vt swaps.
A session on F10's global-route database with placement parasitics found one RAM input under 20 ps of hold at FF (``u_weight.g_bank[0].u_weight_bank/u_ram/addr_in[6]``, 8.5 ps), so the write-data inputs that F9 missed once routed lie more than 20 ps above the margin in the estimate.
What takes them down after routing (the RAM clock branch's extracted delay, or the write-data fan-out's wires) was not found in this run, and the top-up at global route cannot see it.
Whether F10's routed database keeps hold at FF and the slew limit is decided only by its detailed route, ECO and sign-off.

Detailed routing and ECO
------------------------

Detailed routing ran from key ``global_route.2cfe94ce993cfccf`` (``make detail_route NUM_CORES=12``) and ended clean after six iterations, in 5,799 s with a peak of 28.9 GB (F9: nine iterations, 9,488 s).

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 17256.
   [INFO DRT-0199]   Number of violations = 2141.
   [INFO DRT-0199]   Number of violations = 1116.
   [INFO DRT-0199]   Number of violations = 45.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

The ECO stage (Vt swaps only, ``ECO_BUFFERS`` = 0) read the routed database on its own extraction and left one endpoint at -1.3 ps of hold at FF, against F9's -1.5 ps.

.. code-block:: text

   [INFO FLW-0090] routed: setup WNS 9.0 ps, TNS 0.0 ps at the slow corner; hold WNS -12.9 ps, TNS -180.9 ps at the fast corner
   [INFO FLW-0098] Vt swap, hold round 1: 184 endpoints under 5.0 ps, 167 cells made slower
   [INFO FLW-0098] Vt swap, hold round 3: 35 endpoints under 5.0 ps, 0 cells made slower
   [INFO FLW-0100] Vt swap, RAM clock round 2: 3 of 10 RAMs with inputs under 5.0 ps of hold, 0 clock buffers made faster
   [INFO FLW-0090] after Vt swaps: setup WNS -964.5 ps, TNS -964.5 ps at the slow corner; hold WNS -1.3 ps, TNS -1.3 ps at the fast corner

The ECO's log does not name the missing endpoint, and the session ended before the final stage's extraction and the clock report could name it.
Three RAMs still have inputs under 5 ps after the swaps, so the top-up at global route did not reach the routed RAM-input misses, as the estimate above foretold.
The setup figure of -964.5 ps is the same single-endpoint artefact of the ECO session's RAM clock trials that F9 showed, which the final stage's fresh extraction did not repeat in F9.
The final stage, the GDS, the views and the sign-off run did not run in this session, so F10 has no sign-off figure and F9's pending rows stand.
