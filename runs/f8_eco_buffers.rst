ECO with buffers on F8's routed database
========================================

Since run F6 the ECO stage has kept to its Vt swaps, because every ECO route with buffers (runs F4 to F6) stopped with DRT-1231, a pin without access point, at a pin whose net the stage had not touched.
This record gives the cause of those stops, the change to ``flow/eco.tcl`` (commits 878d4a9 and 0004db6) and one ECO stage with ``ECO_BUFFERS=1`` on run F8's routed database (detailed routing under key ``295436917e2fd7a5``) on 4 threads, which was stopped from outside during its second router pass.

Cause
-----

The router cuts the die into tiles of 7 GCells (3.99 um here) and routes each tile on its own.
When it sets up a tile, it looks for the pins of each routed net through the net's wire ends and vias that land on a pin's shapes inside the tile, and then takes the access points of each pin found that lie inside the same tile.
A pin found that way with none of its access points in the tile stops the router with DRT-1231.

A wire can land on a pin away from its access points only where the pin has metal on a routing layer.
In ASAP7 these are the scan flops' D, SI and SE pins, the clock gate's CLK and the XNOR2's inputs, which carry an M2 bar beside their M1 shape: 38,809 connected pins in F8, 25,698 of them D or SI.
The bar runs past the outermost access point, by up to 13 and 31 nm at the ends of D's bar (0.284 to 0.436 um in the cell, stored access points from 0.297 to 0.405 um) and 28 and 5 nm at SI's (0.467 to 0.590 um, access points 0.495 to 0.585 um).

Detailed routing itself leaves such wires behind.
Where a tile edge of one of its passes crossed a bar, the wire from the access point into the neighbouring tile was split at the edge: the database holds a 3 nm stub between the access point and the edge, and the rest of the wire as a separate path that starts or ends exactly on the edge, on the bar.
Two examples from F8's ``detail_route.odb`` (``odb`` wire decoder, one probe session; coordinates in nm):

.. code-block:: text

   u_accum.drain_scales[14]$_DFF_P_/SI  SDFHx1_ASAP7_75t_L R0 at (223992, 64260), M2 bar 224459..224582, access points up to 224577
      path M2  (224577 64377 ext 0) (224580 64377)
      path M2  (224580 64377) (225153 64377)
   u_accum.drain_sites[0]$_DFF_P_/D     SDFHx1_ASAP7_75t_L R0 at (122256, 115560), M2 bar 122540..122692, access points from 122553
      path M2  (122373 115677) (122550 115677)
      path M2  (122550 115677) (122553 115677 ext 0)

224,580 and 122,550 nm are GCell edges 394 and 215 (570 nm each).
A later pass whose tiles have an edge there finds the SI pin through the path that starts at 224,580 in the tile east of it, and the D pin through the path that ends at 122,550 in the tile west of it, with every access point on the other side.
Detailed routing ended without setting up those tiles again, but the ECO's router starts over from its first pass and repeats the same tilings over the whole die.

The same layout explains the recorded stops.
The router's table of passes (``FlexDR::strategy`` and ``FlexDR::main`` in OpenROAD's source) starts its tiles at GCell 0 in the first pass, at GCell -2 in the second and at -5 in the third, so their edges lie on the GCell lines whose index leaves 0, 5 and 2 over when divided by 7; in a database that is already routed, these three passes run in the router's incremental mode, which sets up every tile of the die.
F5 and F6 stopped at the start of their third pass at ``u_accum.g_site[13].row[37]$_DFF_P_/SI`` and ``u_array.g_row[6].g_column[0].u_pe.product_high[8]$_DFF_P_/D``.
F8's detailed placement has the content key of F5's and F6's (F7's first try repeated F6's stages exactly), and in F8 the SI bar (116,729 to 116,852) is cut by GCell line 205 at 116,850, 2 nm from its end and past the last access point at 116,847, and the D bar (168,710 to 168,862) by line 296 at 168,720, 10 nm from its end and before the first access point at 168,723.
Both lines leave 2 over, the third pass's tiling.
About one D or SI pin in a hundred has such a cut on a given pass's lines (245 of 25,698 for the third pass), so both stopped pins meeting it by chance is unlikely, although the two flops may have moved a little in the stages after detailed placement.
Of F8's 38,809 pins with an M2 bar, 2,350 have a GCell line through the bar with every access point on one side (the probe ``m2risk.py``), between 261 and 488 for each of the seven remainders, so each pass's tiling cuts a few hundred bars in this way; a stop needs a wire that ends on the cut-off piece as well.
F4 stopped 60 to 70% into its first pass at the same pin in three attempts, which fits a pin of this kind left by its detailed routing for the first pass's tiling; F4's databases are gone, so that was not checked.

The check that ``flow/eco.tcl`` now makes before each router call (below), run on F8's unchanged routed database with its tiles moved to each of the seven starting lines, finds:

.. code-block:: text

   residue 0: 0 pins
   residue 1: 0 pins
   residue 2: 16 pins
      u_accum.drain_scales\[14\]$_DFF_P_/SI _007466_ (224580 64377) 7 access points
      u_accum.g_site\[11\].drain_row\[43\]$_DFF_P_/SI _008873_ (152760 157797) 7 access points
      ...
   residue 3: 0 pins
   residue 4: 0 pins
   residue 5: 6 pins
      u_accum.drain_sites\[0\]$_DFF_P_/D u_accum.add_sites\[0\] (122550 115677) 8 access points
      ...
   residue 6: 0 pins

Every point found lies on a GCell line of the tiling tested, which is where the router's own passes split wires.
So an ECO route of F8 with the router's full pass table would have stopped in its second pass, whatever the ECO changed, and a route that got past it in the third.

The router also reads the routed database back with violations that detailed routing's last pass did not report.
``drt::check_drc`` on a 40 x 30 um window of F8's unchanged ``detail_route.odb`` (x 100 to 140 um, y 140 to 170 um) found 40: 25 ``Lef58EolKeepOut``, 6 ``Lef58SpacingEndOfLine``, 6 ``Metal Spacing``, 2 ``Corner Spacing`` and 1 ``Min Width``, on M2 to M4, several of them on GCell lines whose index is a multiple of 7.
The same check on the whole die was stopped at 30 GB of memory.
The ECO's first pass on F8 reported 1,041 violations (below) where it had routed 40 nets, and F6's 1,066 for 38 nets; but those are mostly ``Metal Spacing`` on M1 (413) and M2 (614), not the kinds the window check found, so how the two counts relate was not settled.
In F5 and F6 the router's later passes worked on those violations across the whole die, 33 to 41 minutes a pass on 12 threads.

What was ruled out
------------------

Each of these was measured in a probe session of one or two threads on F8's databases:

- Access points: ``pin_access`` run again on ``detail_route.odb`` gave the same preferred access point as detailed routing had stored for all 253,944 connected pins of core cells. It did again on F8's ``eco.odb`` (after the Vt swaps, fillers removed), and on the ECO's own database just before routing (after the swaps, 1 slew and 19 hold buffers, legalization), apart from the 40 new pins.
- Wires: just before routing, the ECO's database differs from ``detail_route.odb`` in the wire entry count of exactly the 40 nets that the stage destroys on purpose, and of no other net. Extraction runs in a session of its own (since commit eb2b53e) and reads ``detail_route.odb``, so it cannot change the database the router reads.
- The Vt swaps, the legalization with unchanged cells locked, the fill removal and the reading of the SPEF change no wire and no access point, by the two points above.

Change
------

``flow/eco.tcl`` makes two changes (commits 878d4a9 and 0004db6).

- Before each router call it finds every pin with a routing-layer shape whose net's wire ends or vias land on that shape inside a first-pass tile that holds none of the pin's access points, and destroys that net's wires, so the router takes it afresh from the access points (``FLW-0102`` names each, ``FLW-0103`` gives the count). The access points are those the database holds; a cell swapped to another threshold voltage is looked up under its layout, and a pin's own points are those on its shapes.
- Each router call runs the first pass only (``-droute_end_iter 0``; the router counts its passes from 0 and stops after the numbered one). That pass runs in the router's incremental mode and routes the nets without wires. Signal nets named in a violation together with a net the call routed lose their wires and are routed in the next call, at most three calls; a violation on the ECO's nets after the third stops the stage. A DRT-1231 stop that the check did not foresee still costs that pin's net its wires and another call.

Later passes are left out. The second and third would meet the pins that detailed routing split for their tilings (6 and 16 in F8), which the same check could clear as well; from the fourth pass on the tilings repeat, and a pass would then meet wires that an earlier pass of the same call split on its edges, which no check before the call can see. One pass per call keeps every stop in view of the check, at the cost of a whole-die pass for each call.

Flow run
--------

The ECO stage of commit 878d4a9, whose router call still had ``-droute_end_iter 1`` (two passes), on F8's ``detail_route.odb``, started by hand with ``NUM_CORES=4 ECO_BUFFERS=1`` through the flow's ``run`` target in a copy of F8's build folder (``build/flow/logs/times.txt``: 7,291 s):

.. code-block:: text

   [INFO FLW-0090] after Vt swaps: setup WNS 8.1 ps, TNS 0.0 ps at the slow corner; hold WNS 0.4 ps, TNS 0.0 ps at the fast corner
   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 19 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 19 hold buffers.
   [INFO FLW-0097] 73151 unchanged cells locked for legalization
   [INFO FLW-0090] repaired: setup WNS 8.1 ps, TNS 0.0 ps at the slow corner; hold WNS 5.0 ps, TNS 0.0 ps at the fast corner
   [INFO FLW-0093] detailed route left 0 violations
   [INFO FLW-0091] 40 nets to route again
   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 1041.
   Viol/Layer          M1     M2     M3
   EOL                  0      1      0
   Metal Spacing      413    614      0
   Short                0      2      2
   eolKeepOut           0      6      3
   [INFO DRT-0267] cpu time = 07:11:54, elapsed time = 01:51:25, memory = 28826.23 (MB), peak = 29575.45 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
   Terminated

The first-pass check named no pin, and the first pass ran to its end without DRT-1231.
Another session's detailed routing on 12 threads had started in the meantime, and the ECO's router was stopped from outside at the start of its second pass, since two routers do not fit in the machine's memory; the router writes its database and its violation report only at its end, so this run left neither.
The stage with one pass per call (commit 0004db6) was not run, since the other router held the memory for the rest of the session.

.. list-table::
   :header-rows: 1

   * - F8, ECO with buffers
     - runs F4 to F6 (before)
     - this run (commit 878d4a9)
   * - buffers inserted
     - F4: 15 slew, 964 hold; F5: 309 hold and slew buffers for 22 nets; F6: 3 slew, 15 hold
     - 20 (1 slew, 19 hold)
   * - nets routed again
     - 4,431, 693, 38
     - 40
   * - router passes
     - F4: in pass 1, and in pass 3 after a recovery; F5, F6: at the start of pass 3
     - pass 1 complete, stopped from outside at the start of pass 2
   * - DRT-1231
     - in every attempt
     - none in pass 1
   * - violations after pass 1
     - 1,987 (F5), 1,066 (F6)
     - 1,041 (how many on the 40 nets: not written)
   * - time
     - 25 to 95 minutes to each stop (12 threads)
     - 111 minutes for pass 1 (4 threads), peak 29.6 GB
   * - setup / hold after the repair (flow's estimate)
     - F6: +5.3 / +5.0 ps
     - +8.1 / +5.0 ps; not measured after routing

Probe scripts
-------------

The probes ran outside the flow, in one or two threads, on copies of F8's databases; they are not part of the repository.
They dumped and compared the preferred access points before and after ``pin_access``, the wire entry counts of every net, single pins' shapes, access points and decoded wires, the router's DRC of a window (``drt::check_drc``), and the pins cut by a GCell line (``m2risk.py``, from the database's M2 pin shapes, placements and stored access points).

Open
----

- No ECO route with buffers has run to its end, so ``ECO_BUFFERS`` stays 0, and the stage still mends only what Vt swaps can.
- Whether one incremental pass routes an ECO's nets without violations of their own is not known; the stage allows three calls and then stops.
- The tiling of the router's passes is taken from its pass table as read in OpenROAD's source, not from this build; it agrees with where F5 and F6 stopped and where detailed routing left its split wires.
- The violations that the router counts in the unchanged routed database stay where detailed routing left them; sign-off's routing and DRC checks passed F8 with them. Their cause was not looked into.
