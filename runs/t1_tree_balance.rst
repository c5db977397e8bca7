Clock tree balance (T1, T3)
===========================

T1 took run F8's detailed placement database (the frozen RTL, commit 48630dc) through the clock tree, scan stitching and the repair after the tree on 3 threads, once with ``flow/cts.tcl`` before the change and once after it, into folders of their own.
The run with the earlier script gave F8's own tree (built on 12 threads) to the tenth of a picosecond, and the same figures after repair, so it stands for F8 below.
T3 took T2's placement (``runs/t2_read_registers.rst``) through the new clock tree stage alone.
Every figure is from ``scripts/clock_report.tcl``: the midpoint of the early and late arrival at each clock pin, with placement parasitics at these stages and extracted ones on a routed database.

Where the spread came from
--------------------------

On F8's final database, with the extraction in the timer (the report had read routed databases without it, ``doc/own_checks.rst``):

.. code-block:: text

   clock      group             count      min     mean      max     skew   off mean
   core_clk   registers         12813    389.3    456.3    498.8    109.5       67.0
   core_clk   free-running        467    458.2    474.6    493.6     35.4       37.3
   core_clk   gated             12346    389.3    455.6    498.8    109.5       67.0
   core_clk   port registers      242    431.8    476.3    493.6     61.7       37.3
   core_clk   RAMs                 10    476.2    488.2    503.2     27.0       46.9

The spread lies between the clock-gate branches rather than within them: grouped by the gate nearest to each register, the branch means scatter by 16.6 ps (one standard deviation) and the registers around their branch mean by 4.6 ps.
The tree builder pads each branch with delay buffers on its own estimate of the branch's insertion, and that estimate was off both ways:

- Early: the array's input gate (332 registers, 417.9 ps on average, 389.3 at the earliest, no delay buffer above it) and the gather channel gates (64 registers each, 422 to 427 ps, none or one delay buffer).
- Late: u_weight's read gate (495.3 ps, six delay buffers), the requantizer's gates (482 to 489 ps, seven) and u_site's fill gates (481 to 489 ps, five or six).
- By gating level, registers behind a root and a leaf gate averaged 453.1 ps, behind a leaf gate alone 464.6 ps, and the free-running ones, behind a line of ten delay buffers from the pin, 474.6 ps.
- Each RAM hangs on a buffer of its own beside the nearest leaf of the free-running register tree, so the RAMs follow that tree's lateness, 20 to 47 ps after the mean.
- The port-register branch of commit a187953 built one branch in F8 and held the port registers within 37.3 ps of the mean.
- The tree builder moves every clock gate to the centre of its loads, the root gates too, which ``flow/cts.tcl`` had set below the ``core_clk`` pin.

At the clock tree stage the pattern is the same, 424.8 to 551.3 ps.
There the latest leaves (537 to 551 ps) are pieces of bank 2's low-half leaf, which the leaf step cut apart and feeds from up to 100 um away, because those read registers were spread over the die (T2).

Change
------

``flow/cts.tcl`` ends with a balance step, after the RAM clock buffers.
Its target is the late arrival at the slow corner under which 95% of the registers lie (548.3 ps in T1).
Every group of registers on one clock net, and every RAM pin, that sits earlier gets tree buffers (BUFx12) in front of it, placed as high in the tree as all the groups below can take them, so that a whole branch is delayed at its gate; registers on a net that also feeds tree buffers get buffers of their own for the rest.
A branch later than the target by more than half a delay buffer moves up the delay line that feeds it, and a delay buffer left without loads goes.
Three rounds correct what the new buffers' wires add:

.. code-block:: text

   [INFO FLW-0056] balance round 1: target 548.3 ps, registers 456.2 to 585.0 ps, 0 branches moved up, 0 delay buffers taken out, 124 buffers of 29.3 ps inserted
   [INFO FLW-0056] balance round 2: target 548.3 ps, registers 492.2 to 585.0 ps, 0 branches moved up, 0 delay buffers taken out, 35 buffers of 32.6 ps inserted
   [INFO FLW-0056] balance round 3: target 548.3 ps, registers 506.9 to 585.0 ps, 0 branches moved up, 0 delay buffers taken out, 9 buffers of 31.8 ps inserted

The port-register branch step no longer stops when a late leaf's parent is a clock gate (``tree_driver`` of a missing pin); a trial with the root gates held in place through the tree met that case, and left u_load's port registers about 50 ps after the mean before any balancing, so the gates stay where the tree builder moves them.

Figures
-------

Latency in ps at the clock tree stage; the port registers are the 227 that reach a port before the chains are stitched.

.. list-table::
   :header-rows: 1

   * - group
     - F8's script, SS
     - T1, SS
     - F8's script, FF
     - T1, FF
   * - registers (min to max, skew)
     - 424.8 to 551.3, 126.5
     - 484.0 to 551.3, 67.3
     - 233.6 to 344.9, 111.3
     - 272.2 to 344.9, 72.7
   * - mean
     - 484.3
     - 506.3
     - 275.8
     - 289.1
   * - free-running (467)
     - 490.8 to 519.7, 28.8
     - 490.8 to 519.7, 28.8
     - 278.7 to 298.3, 19.6
     - 278.7 to 298.3, 19.6
   * - gated (12,346)
     - 424.8 to 551.3, 126.5
     - 484.0 to 551.3, 67.3
     - 233.6 to 344.9, 111.3
     - 272.2 to 344.9, 72.7
   * - port registers, furthest from the mean
     - 35.0
     - 13.1
     - 22.6
     - 9.3
   * - RAMs, furthest from the mean
     - 47.6
     - 25.7
     - 29.2
     - 15.9

The latest registers, and with them the maximum, are the pieces of bank 2's low-half leaf in both runs.
After stitching and the repair after the tree (``flow/post_cts.tcl``), with 242 port registers:

.. list-table::
   :header-rows: 1

   * - after the repair
     - F8's script
     - T1
   * - skew at SS, FF
     - 126.4, 111.3
     - 67.3, 72.7
   * - port registers, furthest from the mean at SS, FF
     - 35.0, 40.8
     - 17.7, 27.5
   * - before repair: setup WNS, TNS at SS; hold WNS, TNS at FF
     - -127.2, -17,228; -79.0, -46,352
     - -126.8, -6,201; -66.7, -26,157
   * - after repair: setup WNS, TNS; hold WNS
     - -19.9, -32.6; +7.5
     - -8.2, -15.5; +8.3
   * - hold buffers
     - 7,255 (528.9 um2)
     - 5,286 (385.3 um2)
   * - balance buffers
     - none
     - 168
   * - design area with RAMs
     - 21,056 um2
     - 20,951 um2

T3, on T2's placement, inserted 135 buffers, moved 11 branches up their delay lines and took out 4 delay buffers: registers 499.9 to 564.7 ps at SS (64.8 ps of skew, mean 523.5 ps) and 285.2 to 339.6 ps at FF (54.4 ps), port registers within 28.3 ps of the mean at SS.
Its latest registers are now pieces of the requantizer's stage leaves and of one array leaf, 60 to 94 ps from the parents that the leaf step left them on; before the balance step its pin gates sat 86 ps late behind a tapped line of eleven delay buffers, the case that the moves up the line were written for.

Not run
-------

Neither trial went beyond the repair after the tree (T3 beyond the tree itself), so the gain is read on placement parasitics only; routing, extraction and sign-off of a balanced tree have not been run.
Of T1's 168 balance buffers 154 sit behind a clock gate and 14 run free, in front of gates (T3: 99 and 34); their share of the idle power and of the clock power was not measured, and the idle ratio of 12.7% (F8) has not been read again.
