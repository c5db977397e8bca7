RAM clock swap in the ECO stage (F8)
====================================

F8 is run F7's routed database taken again through the ECO stage, the final stage, the GDS and the full sign-off run by ``make signoff SIGNOFF_CORES=12`` at commit fdc5ebf.
Against F7 it changes one thing, the ECO stage's swap of a RAM's own clock buffer (below). Every stage up to detailed routing kept F7's content key and database (detailed routing under key ``295436917e2fd7a5``), so the routed block is F7's.

The change
----------

F7's sign-off missed hold at FF on two endpoints only, ``u_gather.pin_data[72]`` and ``[73]`` to the write-data pins ``wd_in[72]`` and ``wd_in[73]`` of ``u_gather.g_bank[0].u_feature_bank/u_ram``, by 2.0 and 1.7 ps.
Every cell on both paths was RVT already, so the ECO's data-path swaps had nothing left to slow.
The RAM's clock pin hangs on a buffer of its own (``ram_clock_buffer_0``, BUFx12 LVT), which the clock-tree stage places beside the pin and feeds from the net of the nearest leaf; in F7 it took 26.1 ps at FF, and the pin's clock arrived 45.6 ps after the launching flop's.

The ECO stage (``flow/vt_swap.tcl``, ``vt_repair_ram_clocks``, after the data-path hold swaps) now makes the clock buffer of a RAM whose inputs sit under the 5 ps hold margin one flavour faster, and keeps the swap only if that RAM's worst input hold rises, its inputs keep 5 ps of setup, its outputs 5 ps of hold, and the block's setup WNS stays at or above the lower of 5 ps and its value before.
A buffer that drives anything but the one RAM pin is left alone.
In F7's final database, before the change, the RAMs' inputs read at least 340.8 ps of setup slack and their outputs at least 165.5 ps of hold slack (``u_gather.g_bank[0]``'s RAM), so the swap has room on both sides.

A probe outside the flow on F7's final database and SPEF, with the procedure of the commit, made four buffers SLVT (``ram_clock_buffer_0``, ``_1``, ``_2`` and ``_8``, the buffers of the four RAMs whose inputs sat under the margin; in the second round one of them was still under it, with its buffer SLVT already), and took hold at FF from -2.0 ps (-3.7 ps in all) to +0.4 ps, setup unchanged at +8.1 ps.

Flow run
--------

- ECO stage, 410 s (``FLW-0089`` to ``FLW-0100``): the routed block, extracted, read setup +8.1 ps and hold -8.6 ps again, and the slew, setup and hold swaps did as in F7 (258, 6 and 0 cells made slower). Then:

  .. code-block:: text

     [INFO FLW-0100] Vt swap, RAM clock round 1: 4 of 10 RAMs with inputs under 5.0 ps of hold, 4 clock buffers made faster
     [INFO FLW-0100] Vt swap, RAM clock round 2: 1 of 10 RAMs with inputs under 5.0 ps of hold, 0 clock buffers made faster
     [INFO FLW-0090] after Vt swaps: setup WNS 8.1 ps, TNS 0.0 ps at the slow corner; hold WNS 0.4 ps, TNS 0.0 ps at the fast corner

  The final netlist has ``ram_clock_buffer_0``, ``_1``, ``_2`` and ``_8`` as BUFx12 SLVT, the other six as LVT, as in the probe. No net was routed again.
- Final stage 498 s, GDS 29 s. The final stage's figures: setup +8.1 ps at the slow corner, hold +0.4 ps at the fast corner (``final_figures.txt``).

Sign-off run
------------

``signoff run signoff/cutter_sce.toml -j 12 --record`` (signoff 1.6d), in both modes and at SS, TT and FF, as ``make signoff`` runs it, on the final GDS of this run; 1,924 s. ``signoff/pending`` held no row for a sign-off check (the rows for slack, electrical and clocks were removed in commit fdc5ebf, the last two because they passed in F7). The tool's own lines:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 838 s
   PASS  slack        36 of 36 items passed, 861 s
           note: paths that touch fakeram7_256x34, fakeram_256x128 are estimates: the timing views are typical only
   PASS  ir           2 of 2 items passed, 1578 s
   PASS  clocks       16 of 16 items passed, 1635 s
   PASS  drc          3 of 3 items passed, 1657 s
           note: the deck ran on 90 of the die's 450 windows; --seed draws others
           note: 30721 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  routing      6 of 6 items passed, 1924 s
   SIGNOFF PASS cutter_sce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 28 checks: lock, size, design, structure, bench, coverage, crossings, equiv, placement, mutants, gatesim, grid, macros, lvs, electrical, parasitics, slack, corners, power, ir, rtl, exceptions, constrained, clocks, sdc, drc, routing and goals.
Items from the run's ``report.json``:

- Setup at SS +8.1 ps (``u_probe.key_pending[15]`` to ``u_probe.g_bank[2].s2_tag[27]``), at TT +137.9 ps and at FF +186.3 ps; output setup +161.6 ps at SS.
- Hold at FF +0.4 ps in both modes (``u_gather.g_bank[3].channel_high[3]`` to ``channel_low[3]``), at SS +10.5 ps and at TT +8.0 ps; output hold at FF +96.0 ps in ``func`` and +54.4 ps in ``shift`` (to ``scan_out[6]``).
- Port skew of ``core_clk`` in ``func``: 37.3 ps at SS against 44.4 ps (``u_site.pin_valid``), none of 234 port registers over; clock-pin slew at TT 51.2 ps at most, against 60 ps.
- Slew: no pin over 0.32 ns; the worst 0.305 ns at SS (``_072860_/A``).
- Static drop: 1.51% on VDD and 1.49% on VSS against 2.5%, both worst at ``ram_clock_buffer_5``.
- Power: 77.03 mW at TT in ``func`` over the workload's window, 100% of 255,862 pins annotated.
- Recorded figures (``runs/signoff.csv``): setup slack 0.008105 ns, hold slack 0.000412 ns, 54,011 timed endpoints, cell area 10,945 um2, 663,977 um of wire.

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
   idle_ratio: load window 2063 to 33156 ns, standard cells 20.734 mW
   idle_ratio: idle window 33333 to 36885 ns, standard cells 2.626 mW
   TARGET idle_ratio 12.7% <=15% PASS
   TARGET sustained_netlist 35014 <=42000 PASS

``make clock-report CLOCK_STAGE=final`` at SS, extracted parasitics: ``core_clk`` 249.3 to 359.3 ps at 12,813 registers (109.9 ps of skew), port registers (the script's 242, scan ports included) within 52.4 ps of the mean, RAM clock pins 358.7 to 370.4 ps (F7: 361.8 to 370.4 ps), clock-pin slew 25.9 ps at most; ``ring_clk`` 7.2 ps of skew. At FF: registers 142.1 to 213.8 ps, port registers within 37.0 ps of the mean.
These clock-report figures came from the cells alone: the script extracted the routed wires but did not hand them to the timer (``doc/own_checks.rst``). Read again with the extraction in the timer, F8's final database gives ``core_clk`` 389.3 to 498.8 ps at SS (109.5 ps of skew, mean 456.3 ps), port registers within 37.3 ps of the mean and RAM clock pins 476.2 to 503.2 ps, and at FF 216.6 to 312.1 ps with port registers within 24.9 ps, the same port skew as sign-off's (``runs/t1_tree_balance.rst``).

Layout picture: ``runs/images/f8_final.png``, written by ``flow/final.tcl`` in this final stage.

Open
----

- Hold at FF has 0.4 ps to spare, at a flop-to-flop path in ``u_gather`` whose cells the swaps could not slow further; sign-off's figure and the flow's agree to the tenth of a picosecond, but the margin is thin.
- Paths at the RAMs are timed with the RAMs' typical views at every corner (the tool's note above), so the hold repaired at the feature RAM's inputs rests on an estimate of the RAM's hold time at FF.
- ``make signoff`` at commit fdc5ebf took synthesis to detailed routing from F7's databases under unchanged content keys; F7 built them from an empty build folder at commit a187953, whose stages through detailed routing have the same content keys. No single session has run ``make signoff`` from an empty build folder to the end.
- The ECO stage's buffer repair stays off (DRT-1231, ``signoff/pending`` row ``eco_stage``).
