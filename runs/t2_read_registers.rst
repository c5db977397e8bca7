Read registers beside their banks (T2)
======================================

T2 took run F8's scan database (the frozen RTL, commit 48630dc) through global placement, resize and detailed placement twice on 3 threads, once with the flow's scripts before the change and once after it, into folders of their own.
F8's own placement was built on 12 threads, and the run with the earlier scripts gave the same register positions to the tenth of a micron, so that run stands for F8 below.

Cause
-----

Each feature bank's read data is registered at stage 7 and ORed into the crossbar register at stage 8, which feeds the array's input register (stage 9).
The specification puts the read registers in the channel beside their bank and keeps the stage 8 wire under about 120 um.
The channels between the RAMs are soft-blocked, so global placement kept these registers out of them, and since the RAMs' read pins lie in their lower 37 um, it put them in the nearest free space at that height: the strips west of the hash banks and east of the weight banks.
In F8's detailed placement, 236 of the 512 read registers sit in the west strip and 126 in the east one.

A first try held the read registers alone in the channel rows of their pins.
Global placement then drew the crossbar registers into the same strips (x from 2.9 to 239.5 um), because the gap between the feature pairs, nearest to all four channels, is soft-blocked too: stage 7 to 8 still reached 240.1 um, with 27 to 38 of each bank's 64 wires over 120 um, and stage 8 to 9 rose to 71 um on average.

Change
------

``flow/global_place.tcl`` now sets every register that a feature RAM's read pin feeds, with the gates that feed it alone, in the channel row of that pin against the RAM's halo, and every register that takes the read registers of several banks through gates alone (the 64 crossbar registers, with their AND4 and inverter) in a column just above the RAM row, midway between the feature channels, two to a row in the order of their read registers' height.
All of them are held fixed through global placement and left to the legalizer after it.
The stage logs the cells it placed (``FLW-0020``, ``FLW-0022``) and each bank's longest wire from a read register to the next register (``FLW-0021``).

.. code-block:: text

   [INFO FLW-0020] u_gather.g_bank\[0\].u_feature_bank/u_ram: 128 read registers placed beside its pins
   [INFO FLW-0022] 64 crossbar registers placed above the RAM row at x 100.9 um
   [INFO FLW-0021] u_gather.g_bank\[3\].u_feature_bank/u_ram: read registers to the next registers 122.2 um at most, 8 of 128 over 120 um

Figures
-------

Manhattan distances between cell origins after global placement, in um; stage 7 to 8 over the 64 read registers of each bank that feed the crossbar.
After detailed placement the figures differ by 0.5 um at most.

.. list-table::
   :header-rows: 1

   * - bank
     - RAM to stage 7, F8 (mean, max)
     - RAM to stage 7, T2
     - stage 7 to 8, F8 (mean, max, over 120)
     - stage 7 to 8, T2
   * - 0
     - 71.2, 147.2
     - 3.0, 3.0
     - 217.6, 303.7, 63
     - 114.1, 119.8, 0
   * - 1
     - 87.2, 164.9
     - 3.0, 3.1
     - 190.2, 297.1, 53
     - 104.9, 110.6, 0
   * - 2
     - 101.3, 219.6
     - 3.0, 3.0
     - 112.7, 263.3, 28
     - 107.0, 113.0, 0
   * - 3
     - 97.2, 213.5
     - 3.0, 3.1
     - 120.5, 214.2, 32
     - 116.2, 122.2, 8

Stage 8 to 9 went from 15.1 um on average (127.2 at most) to 45.1 um (113.1 at most).
The eight wires of bank 3 over 120 um, up to 122.2 um, are those of the lowest read pins: from the channel floor to the first row above the RAM row is 86 um, and the crossbar column cannot stand within 34 um of both outer channels, which lie 68 um apart, so about 120 um is what this floorplan allows.

After detailed placement, read with ``flow/report.tcl`` (placement parasitics, before the clock tree and its repair):

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - placed cells
     - cell area (um2)
     - global placement (s)
   * - F8's scripts
     - -64.3
     - -139.8
     - -14.0
     - 61,979
     - 9,686
     - 1,301
   * - T2
     - -62.3
     - -70.2
     - -14.4
     - 62,078
     - 9,691
     - 1,157

The floorplan check passes on T2's detailed placement (``CHECK_SCAN=unstitched``).

Not run
-------

T2 stops at detailed placement: the clock tree on its placement is run T3 (``runs/t1_tree_balance.rst``), and nothing of it was routed.
Whether the channels, which now carry the read registers, route as cleanly as in F8 is not known until a run routes them.
