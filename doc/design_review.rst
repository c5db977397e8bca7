Cutter-SCE design review
========================

Before any design work, the plan was checked against the requirements by working concrete cases through it, in three passes: ordinary operation, limits with errors and mode changes, and the budgets.
Each finding below has a failing case that shows it, and the plan was changed for every finding except R14.
Findings R17 to R22 came from a second reading of the plan and from the RTL's own checks, after the RTL was written. R17 to R19 and R22 needed changes to the RTL and the interface or the specification, and R20 and R21 were already handled by the RTL and only needed a directed test and a rule in the interface.
Findings R23 to R27 came from a review of the weight fetch and control changes (R17 to R19 and R22), made the same way by working cases through the changed design, some of them in simulation. R23, R24 and R27 were fixed, R25 stands as a stated trade-off, and R26 is partly open.
Findings R28 to R35 came from a reading of run F8's records, constraints, flow scripts and layout picture, and R36 to R38 from a review of the change to three array columns, made by working cases through the three-column RTL, the interface and the model, some of them in simulation. R39 came from F11's first sign-off run, and R40 from a breakdown of F11's idle power by group of cells.
R41 to R43 came from inputs that the interface allows, run against release 1.0.1's RTL, each of which gave wrong results or a hang; they were mended in the RTL (commit 8904514), which was laid out again (runs F14 and F15).
Fifteen findings are serious (R1, R3, R4, R6, R7, R8, R18, R20, R22, R23, R28, R29, R41, R42 and R43).

The covering runs named here are runs of the top-level testbench and of the flow.
The status column gives the last result, from the bench through ``signoff run --only bench`` on commit 96971c3 and from runs P2 and P3 of the flow (``runs/``), for R17 to R21 from the bench on the commit that added their directed tests, and for R1, R4, R5 and R22 from the bench on the commit that released an empty table ahead of a tile end, which followed the weight fetch change.

.. list-table::
   :header-rows: 1
   :widths: 4 8 24 24 24 16

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covering test or run
     - status
   * - R1
     - serious
     - A key held in its second slot was read only after its home read had missed: key, address, read, compare, second address, read, compare, then five gather stages. That is 12 stages with no bank contended, against the 9 allowed.
     - The two slots lie in different banks and are read in the same cycle whenever the second bank is free, and both are compared at stage 4. A second read that waits for its bank counts as a bank conflict.
     - ``probe_slots``: one neighbour placed first in its home slot, then in its second slot, with the same output timing. RTL assertions ``probe_to_array`` in ``cutter_probe`` and ``uncontended_quarter`` in ``cutter_gather`` on the uncontended probe-to-array latency (at most 9 stages, see R17).
     - ``probe_slots`` passes and no assertion fails in any bench run; the probe's first assertion was close to true by construction and is replaced by ``probe_to_array`` (R17), which the bench reaches in 11 of its 12 runs
   * - R2
     - moderate
     - B at (4, 0, 0) with home slot 4 and A at (5, 0, 0) with home slot 5. A builder free to use either slot could put B in 5 and A in 6. B's centre probe then reads the empty slot 4, misses, and B loses a tap without any error.
     - The builder leaves a key in its second slot only while its home slot holds another key, and the probe compares both slots.
     - ``probe_slots``: a two-voxel chunk checked bit-exact. Model tests in ``tests/test_model.py`` (two-voxel chunk, table invariants).
     - model tests and ``probe_slots`` pass
   * - R3
     - serious
     - With the first fold and the second slot at ``h + 1``, a flat 32 x 16 patch had only 128 distinct home slots (132 of 512 voxels placed), the sustained test's 16 x 8 plane placed 68 of 128 voxels, random 512-voxel chunks never placed, and a pole put all 16 keys of an offset in one bank.
     - Second slot from an independent fold, in bank ``h[1:0] ^ 2``. Folds that mix the low bits of all three axes into the bank bits. Cuckoo insertion in the builder, a hash clear command, and the share of chunks that place stated in the specification.
     - Model placement study (``model/placement_study.py``) on planes, slopes, poles, cubes and random sets at 128, 256 and 512 voxels. ``placement``: a 16 x 8 plane chunk and a 512-voxel chunk that places.
     - study run, results in the specification (512-voxel surfaces and poles place 57 to 92% of the time, 95 to 100% with up to four tries); ``placement`` passes
   * - R4
     - serious
     - Flat 16 x 8 patch, ``G`` = 8: 1,012 hits and 150 empty offsets per pass, each empty offset held to the 8-cycle weight prefetch, give 5,248 cycles per pass and 41,984 in all. The final drain takes the layer over 42,000.
     - An offset without hits takes no weight fetch and no array slot, the probe runs ahead until it finds hits, and the site unit has two tile buffers.
     - ``workload``: the sustained test on a surface patch, printing ``FIGURE sustained_cycles``. The sign-off goal holds it to 42,000 on RTL and on the final netlist.
     - ``workload`` passes at 35,014 cycles on RTL (commit 48630dc)
   * - R5
     - moderate
     - With one tile buffer the next tile's 16 sites arrive only after the offset-26 probe, about 12 cycles per tile and pass, 770 cycles in all.
     - Two 16-entry tile buffers.
     - ``workload``
     - passes (35,014 cycles)
   * - R6
     - serious
     - Layer A with ``G`` = 1 runs on bank 0, so the next layer's group 0 loads into bank 1. The next layer's pass 0 then uses bank 0 and runs on A's weights, or waits for ever.
     - One bank pointer that toggles at every pass change and carries over from one layer to the next. Weights load only into the other bank, once it is empty. A core reset points to bank 0.
     - ``layers``: back-to-back layers ``G`` = 1 then ``G`` = 2, and ``G`` = 3 then ``G`` = 8, with the next group loaded during the last pass and after done, bit-exact.
     - passes
   * - R7
     - serious
     - ``G`` = 3, ``N`` = 32, ``out_tready`` low for 300 cycles. Pass 0's last tile drains after bank 0 has started loading group 2, so it is requantized with group 2's scales or fights the load for the RAM port.
     - Each accumulator copy carries its own scales and shifts, copied from the bank before the bank is released.
     - ``drain_backpressure``: that case, bit-exact.
     - passes
   * - R8
     - serious
     - Back-to-back ring frames. A node that leaves reset at byte 3 of a frame takes a data byte for a header, every later frame is shifted, and data bytes execute as writes, possibly a start with a garbage ``N`` and ``G``.
     - At least one idle cycle between frames. A node executes only six valid bytes that follow an idle cycle, and after its reset it waits for an idle cycle.
     - ``ring_reset``: ring reset released at each of the six byte positions during back-to-back frames. No register changes and the next frame executes.
     - passes
   * - R9
     - moderate
     - A core reset of 4 cycles falls between two ``ring_clk`` edges, so a level synchronizer never sees it. The weight banks are emptied and the next start waits for ever, or a pending request deadlocks.
     - A reset-seen flag in the core, cleared only by a four-phase handshake from the ring side, which then drops a pending start and sets ``core_reset_seen``.
     - ``core_reset``: short core resets at several phases of ``ring_clk``, with and without a pending start. The status shows the reset and nothing hangs.
     - passes
   * - R10
     - moderate
     - A core reset at beat 100 of a weight packet. The source resumes, the load unit takes beat 100 as row 0, sees ``load_tlast`` and marks a half-written bank full.
     - A core reset drops packets in flight and the stream partners restart at a boundary. A weight bank is full only after exactly 54 x ``ARRAY_COLUMNS`` + 1 rows ending with ``load_tlast``, otherwise the weight length error is set. A tile of more than 16 sites is an error.
     - ``core_reset``: reset in the middle of a weight packet with the source continuing. Error flag set, bank empty, and bit-exact after a reload.
     - passes
   * - R11
     - moderate
     - The host preloads the next chunk's features during pass 7, so the load write and the gather read meet on the feature bank's single port.
     - Feature, hash and clear beats are held at the pin (``load_tready`` low) from start to done, as the interface states.
     - ``loads_in_layer``: a feature packet sent during pass 3. ``load_tready`` stays low until done and the output is bit-exact.
     - passes
   * - R12
     - moderate
     - ``ARRAY_COLUMNS`` = 3 needs ``G`` = 11, but ``G`` was 1 to 8. Five columns need 271 weight rows against the bank's 256.
     - ``G`` is 4 bits, up to ceil(32 / ``ARRAY_COLUMNS``), with 2 x ``ARRAY_COLUMNS`` rows per offset. The usable range is 3 to 4, and if five columns were called for the planned size is corrected instead.
     - ``columns``: elaboration and a full layer at three columns (``G`` = 11). Model test of the 163-beat weight packet at three columns.
     - a full layer at three columns (``G`` = 11) passed bit-exact on RTL in a scratch bench run (48,259 cycles); the testbench itself runs at four columns only; model test passes
   * - R13
     - moderate
     - The throughput goal was a formula over a bench figure for cycles per hit, so a bench that printed a measured cycles-per-hit would pass at any total cycle count.
     - The goal binds ``bench_sustained_cycles`` to 42,000 directly, at four columns.
     - ``workload``, checked by the sign-off goal.
     - the goal is checked in the full sign-off run, not yet made; the bench prints 35,614
   * - R14
     - moderate
     - The cell ceiling of 96,000 would pass a synthesis far above the 48,000 placed cells that the requirements count (144,000 in the review's case), and hold buffers at the RAM inputs and scan add several thousand cells after synthesis.
     - The ceiling is not changed, because it bounds synthesis, whose settings alone move the count by half. The plan now sizes against placed cells (synthesis near 41,000 to 44,000), and placed cells are reported against 48,000.
     - Synthesis and placement runs: cell count at the first synthesis and as placed, reported with the sizing decision.
     - 61,680 cells at synthesis and 60,761 placed (run P3), reported against 48,000 in the specification with the ``ARRAY_COLUMNS`` decision
   * - R15
     - minor
     - The plan's 780 ps of logic per cycle ignored the scan-flop overhead and the derate on the clock path. About 700 ps remain.
     - Restated as about 700 ps in the timing budget.
     - Synthesis and placement runs: placed timing at SS with scan flops, clock gates, OCV and uncertainty.
     - -352.8 ps after placement in run P2; after pipelining the RTL, -9.1 ps after detailed placement in run P3, within 5% of the period; not yet timed after the clock tree
   * - R16
     - minor
     - Nothing cleared stale hash entries between chunks, so an entry of the previous chunk could still match a key.
     - Load type 3 clears every slot.
     - ``loads_in_layer``: two chunks loaded back to back, bit-exact.
     - passes
   * - R17
     - moderate
     - The host queues features, hash entries and group 0, then writes start, and the start takes effect while feature beats still wait. Those beats are held at the pin until done, group 0 never arrives behind them, and pass 0 waits for its bank for ever with no flag set. A later chunk's features queued ahead of group ``p + 1`` stop pass ``p + 1`` the same way.
     - The interface states the order rule: start only after the chunk's feature, hash and clear packets are accepted, and no later chunk's packet ahead of weights that the running layer still needs. The engine sets ``load_order_error`` (``STATUS`` bit 11) when a pass is due, the other bank is not full, and a held feature, hash or clear beat is next on the stream. The stream is ordered, so the flag has no false alarm. A core reset ends the layer.
     - ``loads_in_layer``: start written before the chunk's features are taken, and group 0 loaded first with pass 1 waiting behind the features. Flag and busy set, no output, and a core reset recovers to a bit-exact layer. Every other run reads bit 11 as 0.
     - ``loads_in_layer`` passes with both cases and a legal order (the next chunk's features queued behind the last weight packet, flag clear); on the previous RTL both cases hung with bit 11 clear
   * - R18
     - serious
     - A clear accepted at the pin is cut by a core reset after 100 of its 256 cycles. Rows 100 to 255 of every hash bank keep the old chunk's entries, the host loads the next chunk's table without a clear, and an old entry matches the neighbour of a site that is empty in the new chunk, so the output is wrong with no flag.
     - Every core reset starts a clear of all 256 rows of every hash bank, and ``load_tready`` stays low until it has ended (the 258th cycle after the reset). The interface states that a core reset clears the hash table and invalidates the loaded chunk, so the host sends the table and the features again before the next start.
     - ``loads_in_layer``: chunk A, a clear cut by a core reset about 100 cycles in, then chunk B's table and features without a clear; chunk B's neighbour that was active in A must stay empty, bit-exact against the model, and ``load_tready`` stays low through the reset's clear. ``core_reset`` and ``streams`` reload the chunk after each core reset.
     - ``loads_in_layer`` and ``core_reset`` pass; on the previous RTL the directed case gave 32 of 32 wrong beats for chunk B and ``load_tready`` rose 2 cycles after the reset
   * - R19
     - moderate
     - A start written while the ring node takes part in the reset-seen handshake is dropped, because the dropped-start rule has priority over the write, and ``start_refused`` is not set. The host sees neither busy nor refused and waits for a layer that never runs.
     - A start written while a start is pending, a layer runs, or the handshake is under way (``ring_reset_seen`` or ``ring_reset_ack`` high) is refused: no request reaches the core and ``start_refused`` is set.
     - ``core_reset``: a start written at 23 positions from 20 core cycles before a four-cycle core reset to about 30 after it. No layer runs and no site is taken; each start is dropped with ``core_reset_seen`` set, and those that meet the handshake are also refused. A later start runs a bit-exact layer.
     - ``core_reset`` passes: 23 positions, 4 of them in the handshake and refused; on the previous RTL the starts in the handshake were dropped with ``start_refused`` clear
   * - R20
     - serious
     - The ring raises a start and the core begins the layer, or the start is written during the reset, and a core reset of four cycles follows. The request is still high when the core leaves reset, its synchronizer passes it within three core cycles, and the idle core would start a layer that the ring then reports as dropped, consuming the restarted site stream.
     - Already handled by the RTL. The core takes no request while its reset-seen flag is set, and the flag clears only after the ring has dropped the request and acknowledged the report, so the core sees the request low first. The interface states the outcome.
     - ``core_reset``: the sweep of R19, with the start written before, during and after the reset.
     - passes on the RTL before and after R17 to R19
   * - R21
     - moderate
     - A start written while a layer runs could be acknowledged and discarded, so a host that queued the next layer waits for ever, or kept pending and taken when the layer ends, before the next chunk is loaded.
     - Already handled by the RTL: such a start is refused on the ring side, sets ``start_refused`` and sends no request. The interface states it, together with the handshake case of R19.
     - ``errors``: a start written while a layer runs and two starts in back-to-back frames; the queued layer takes no site until a later start, and exactly ``G * N`` beats come out.
     - passes; a ring that counted only the core's busy as busy passes every run too, because legal framing puts the second start seven ring cycles after the first, after the core has taken it (no test reaches this from the ports)
   * - R22
     - serious
     - A run of empty offsets with the array idle, as in most tiles of the sustained chunk. The weight fetch of the next offset with hits began only when its first hit reached stage 4, and that hit waited at the head of the hit list for the last of the eight rows, so its first quarter entered the array at stage 16 instead of 9. With the fetch moved earlier, an empty offset that stayed at the head for a cycle after its last results, and tables loaded less than four cycles apart, still cost a stage or more. In a tile of 16 sites whose only neighbours are at offset 26, the last results of offset 25 and the first of offset 26 reach stage 4 in consecutive cycles. The empty table of offset 25 was held at the head for one more cycle, because the younger table carried the tile end, and the first hit of offset 26 entered the array at stage 10.
     - The fetch reads an offset's rows from the cycle its keys load, moves on to the next offset when the first results show no hit, and goes back to the oldest offset with hits. Each quarter's shadow weights become active as that quarter of the first hit enters the array, so the first hit goes to the gather once row 4 is read. Tables load at least four cycles apart, and a table with no hit left is freed at the edge that takes its last results. It stays only when it takes a tile end in that same cycle.
     - Assertion ``probe_to_array`` in ``cutter_probe`` on every key of every bench run, which exempts only keys with a hash or weight bank conflict and hits queued behind other work, with the cover ``probe_to_array_reached``. Assertion ``first_hit_rows`` on the rows that follow a first hit. ``probe_slots``, case ``probe_far``: sites whose first hit follows a long run of empty offsets, among them a tile of 16. ``workload`` for the cycle count.
     - before the fix the assertion failed in 11 of the 12 runs (all but ``core_reset``, which checks no key), first at stage 16 in each. After the weight fetch change the case ``probe_far`` still failed, with the first hit of offset 26 at stage 10, which the assertion reported at stage 22 for the fourth hit of that offset. With the empty table released no run fails, 163 keys are checked in 11 runs (16 in ``workload``), and the sustained test takes 35,046 cycles (35,614 before the weight fetch change, 35,014 after R24)
   * - R23
     - serious
     - Two sites in one tile whose offset-25 key is absent but whose home slot holds another voxel, so its second read is deferred behind the other site's home read. Offset 26 loads four cycles later and its fetch starts on time, but offset 25 was kept at the head of the hit list for one more cycle because a younger table carried the tile end, and offset 26's first hit entered the array at stage 10. The bench's ``probe_far`` tile of 16 sites met the same case.
     - An empty table is kept past its last results only when the tile end attaches to it in that same cycle, the one case in which the end marker would otherwise be lost (commit 621ffa9).
     - ``probe_slots`` with ``probe_far``; assertion ``probe_to_array``. ``probe_banks`` with ``end_handover``: a tile whose empty offset 25 takes the tile end in the cycle of its last results, which fails (tile end lost) on a scratch RTL copy without the guard.
     - passes: 163 keys checked in 11 runs, none late; before the fix two keys were late, one in each pass of the 16-site tile
   * - R24
     - moderate
     - Offset 14 reads all eight rows before its single hit leaves, and offset 18 loads two cycles after that hit. The three-cycle lock after a first hit held offset 18's fetch back although no rows of offset 14 were left, so its key entered the array at stage 11, and the check exempted it as a busy weight bank.
     - The lock is set only while the first hit's own rows remain. A fetch started a cycle after such a hit writes row 0 on the edge at which quarter 0 takes the old shadow value (commit 48630dc).
     - The bench's bit-exact runs; the review's scratch case (not in the testbench).
     - every run passes and the sustained test takes 35,014 cycles; the case itself gave stage 9 in the review's scratch run and is not a directed test yet
   * - R25
     - moderate
     - Tables load at least four cycles apart, so every empty offset costs four cycles instead of about two. A single-site tile whose only neighbour is at offset 26 takes 1,680 cycles instead of 1,144, and the sustained chunk sent in tiles of four sites about 44,300 instead of 40,640, over the target.
     - None in the RTL. The requirement's sustained test uses 16-site tiles, which stay below the target, and the specification states the trade-off with the figures.
     - ``workload`` for the 16-site chunk.
     - open: the small-tile cost stands
   * - R26
     - moderate
     - The latency check exempts most first hits of the sustained test. Of 144 first hits that do not queue, 16 arrive at stage 9, 16 at stage 12 with the weight port busy, and 112 at stage 16, exempt because their results came two cycles late and the offset had already given up its fetch and restarted at row 0. Two mutants of the fetch policy survive, and the bench has no latency bound at the ports.
     - Partly. ``probe_slots`` now has a last-tile case (``fetch_last_tile``) with exact cycle counts at the ports (193 cycles to the end of pass 0, 403 to the end of the layer, measured on the RTL and not derived in full from the specification), which catches the mutant that keeps a fetch from being handed over. A check of array-idle cycles between offsets would cover the rest.
     - ``probe_to_array`` and its cover.
     - open: the mutant that leaves the fetch running after its last row (power only, no port effect) survives, and the exemptions stay broad
   * - R27
     - minor
     - The interface said ``load_tready`` rises in the 257th cycle after a core reset; the core reset is registered once inside the block, so the reset's hash clear runs in cycles 2 to 257 and ``load_tready`` rises in cycle 258. The bench checked only a lower bound.
     - The interface gives cycle 258.
     - ``core_reset``, ``loads_in_layer``.
     - passes: every core reset in the bench is checked for ``load_tready`` low in cycles 1 to 257 and high in cycle 258; a scratch RTL whose clear skips a row fails it
   * - R28
     - serious
     - The size decision compared 48,259 cycles at three columns with 42,000, the target at four columns. The requirement scales the target with the column groups, to 57,750 at three, so three columns met it, while four columns placed 61,979 cells against the planned 48,000 (run F8).
     - ``ARRAY_COLUMNS`` = 3 (commit 0422d4e), taken from three candidates built through detailed placement; the specification's "Array columns and size" gives the derivation and the goal scales with ``FIGURE column_groups``.
     - Runs P5 to P7 (``runs/``), ``workload`` with goal ``sustained_cycles_over_target``, on RTL and on the final netlist.
     - P5 placed 54,168 cells at -4.3 ps (one port path); the frozen RTL in F9 places 53,543 cells at +5.2 ps and reaches global routing at +3.8 ps; 47,658 cycles against 57,750 on RTL and on F9's final netlist; closed
   * - R29
     - serious
     - The ECO stage cannot insert a cell. With buffer repair on, its router stopped with DRT-1231 at pins whose nets it had not been asked to route, in every attempt on runs F4 to F6, so only Vt swaps were used.
     - The cause is traced in the ECO's run record, and the stage's buffer repair is on again once an ECO run routes its buffers.
     - The ECO stage of the next routed run, with ``ECO_BUFFERS`` = 1.
     - cause found (scan-flop D and SI pins whose M2 bar a tile edge of a later router pass cuts, where detailed routing left a wire split on that edge; ``runs/f8_eco_buffers.rst``); the stage now clears such pins and routes one pass at a time. In F9 the buffer ECO met no DRT-1231 stop, but its two router calls (32 minutes each) counted 71 and then 203 violations on their own nets, a count that carries the earlier call's markers over, so it was stopped and ``ECO_BUFFERS`` stays 0 (``runs/f9_three_columns.rst``). F11 meets hold and slew without buffers in the ECO, by the RAM-input margin at global route, so no buffer ECO was run again; open
   * - R30
     - moderate
     - Hold at FF passed sign-off by 0.4 ps (F8, ``u_gather.g_bank[3].channel_high[3]`` to ``channel_low[3]``), under the flow's own margin of 5 ps, because the ECO could only swap Vt.
     - With R29 mended, every path at FF keeps 5 ps, or the paths that do not are listed with their reason.
     - Sign-off of the next routed run, and the clock report's list of hold endpoints under 5 ps at FF.
     - F9 with Vt swaps alone: hold -1.5 ps at FF on ``u_gather.g_bank[0].u_feature_bank/u_ram/wd_in[68]``, and five more endpoints (three RAM inputs, two scan inputs) between 3.3 and 4.4 ps, listed in ``runs/f9_three_columns.rst``; a pending row in ``signoff/pending``; F10 adds a hold top-up at global route (hold there from -1.5 to +5.1 ps, ``runs/f10_hold_topup.rst``), and once routed still leaves three RAMs under 5 ps after its Vt swaps. F11 repairs RAM inputs at global route to 35 ps on the estimate, which covers their measured drop to the routed extraction (30.5 ps at worst, 10.5 ps median), and passes hold at FF at sign-off with Vt swaps alone (``runs/f11_ram_hold_margin.rst``); the endpoints under 5 ps are listed there; closed for sign-off, the 5 ps margin as listed. F12 passes hold at FF at sign-off by 5.1 ps, and its clock report finds no endpoint under 5 ps (``runs/f12_delay_lines.rst``)
   * - R31
     - moderate
     - ``core_clk`` spreads over 109.9 ps at SS (insertion 249.3 to 359.3 ps) on a core of 238 x 170 um, about 12% of the period. It spends setup margin and hides hold risk, although the port-register check passes.
     - The clock report gives skew and insertion by branch type (free-running, gated, RAM, port), and the tree script cuts the spread that its structure causes.
     - ``scripts/clock_report.tcl`` on the final database of the next routed run, against F8's.
     - T1 from F8's placement: 126.5 to 67.3 ps at SS at the tree stage, port registers within 13.1 ps of the mean; F9 after the tree 466.1 to 531.7 ps (placement parasitics); the clock report now reads the extracted wires, and F8's final database reads 109.5 ps. F9's final database: 398.1 to 466.6 ps at SS (68.5 ps; free-running 40.5, gated 57.0, port registers 65.8, RAMs 38.3) and 56.6 ps at FF; F12's, with delay lines of BUFx2 (R40): 416.2 to 461.6 ps at SS (45.4 ps; free-running 28.5, gated 45.4, port registers 33.0, RAMs 27.9) and 33.9 ps at FF; closed
   * - R32
     - moderate
     - The feature read registers of banks 2 and 3 were placed as far as the east edge, because the channels between the RAM pairs are soft-blocked, so the stage 7 to 8 wires ran well past the plan's 120 um. In runs P5 and P6 bank 2's read registers were among the worst setup endpoints.
     - Each bank's read registers are held near their bank during placement.
     - Wire lengths from bank to read register and from stage 7 to stage 8, before and after, in the next run's record.
     - T2 from F8's scan database: stage 7 to 8 at most 119.8 to 122.2 um by bank, 8 of 512 wires over 120 um (F8: up to 304 um, 176 over); F9 the same at global placement, and routed with setup +6.3 ps at SS over the whole block (flow's extraction of the final database); routed wire lengths were not measured; closed
   * - R33
     - minor
     - The floorplan sized the core from the synthesized area in every run, so any netlist change after the freeze would move the die.
     - After the freeze the floorplan takes the frozen core and die as fixed figures and reports the utilization that they give. The locked limits held the die to 42,200 um2 and the core to 1.35 to 1.45, and since release 1.0 they hold die, core and aspect ratio to the frozen figures.
     - ``make check-floorplan`` and sign-off's goals ``die_area_um2`` and ``core_aspect``.
     - F9's floorplan keeps 230.040 x 164.160 um at 46.0%; the floorplan check fails a core 2 um wider than the frozen one
   * - R34
     - minor
     - The floorplan check looked for scan chains on the database after detailed placement, where they are not stitched yet, so its chain item stood open in every CI run.
     - CI checks what exists at detailed placement, and ``make signoff`` checks the chains on the stitched database.
     - ``make ci`` and ``make signoff``.
     - CI's check passes on its placed database (clean clone of 33bfb9b); the stitched check passed on F8's final database and fails on a cut chain
   * - R35
     - moderate
     - Six mutants survived every bench run (28 of 30, 16 of 20 in control logic): the first stage of the reset-seen synchronizer without its ring reset, table 0's parity bit written at every table load, the load unit's first-beat flag stuck at 1, its weight-wait term without ``load_tvalid``, the weight fetch left running after its last row (R26), and the site unit's copy term stuck at 0. The latency check exempted every key that met a conflict, however late it arrived. Note that RTL assertions cannot catch a mutant, because the mutant runs use the netlist that Yosys reads without them. At three columns (commit 7a9e0d9) the draw leaves two survivors, 30 of 30 and 18 of 20 caught: the fetch mutant and the array's root clock request with its adder-tree term (``stage_valid[STAGES-2:0] != '0``) stuck at 1.
     - No design change. The bench now checks the ports more closely: a pause of the source never lowers ``load_tready`` two beats into a weight packet, no feature, hash or clear beat is taken while a layer runs, the first two tiles of the workload enter in consecutive cycles, a ring reset at ring edges 2 to 8 of the reset-seen handshake leaves ``core_reset_seen`` set exactly up to edge 4, and the case ``late_handover`` takes exactly 942 + 16 x ``ARRAY_COLUMNS`` cycles for pass 0 and 1,806 + 16 x ``ARRAY_COLUMNS`` for the layer. The interface states the first three and the ring reset as rules. ``probe_to_array`` now allows a key only as many extra stages as its conflicts cost (specification, "Latency check"). The fetch mutant is equivalent at the ports. With the flag stuck, the fetch reads its offset's last row again in every cycle until the next fetch starts. ``fetch_ready`` and ``fetch_complete`` come from ``fetch_done``, which is set either way, so the probe sees no change. The extra reads rewrite the last shadow row with the same row of the same bank, which is not written while it is in use or full, and a bank that is emptied and loaded later can reach the shadow row only after its offset's first hit has taken that row. Every later first hit has a fetch of its own, whose rows reach the shadow registers after the extra reads and before its quarters need them, because the read path keeps its order. Only the RAM's enable and the shadow register's clock change, which costs power. The argument holds at three columns unchanged, since it does not depend on the row count. The last row of an offset is row 5 there, and only quarter 3 reads it, as row 7 at four columns. The root request mutant is equivalent at the ports as well. The array registers ``want`` into ``root_enable``, which drives only the array's root clock gate, and no register of the array is clocked by the root directly. Every leaf gate below it is enabled by a register whose input ``want`` already holds one cycle earlier: ``row_valid`` is the gather's ``row_lookahead`` (its stage 7 valid) registered, ``shadow_write`` is the weight unit's ``shadow_lookahead`` (its RAM read tag) registered, ``input_valid`` is ``row_valid`` registered, and adder stage k is enabled by ``input_valid`` or by ``stage_valid[k-1]``, which is ``stage_valid[k-2]`` or ``input_valid`` registered. The swap and shadow-row gates are enabled only with ``row_valid`` or ``shadow_write``. All of these registers and ``root_enable`` clear on the same core reset, so the root is on in every cycle in which a leaf gate is enabled, for any inputs, and with ``scan_en`` high every gate is open anyway. Holding the root on in the other cycles therefore clocks no register, and only the root gate's output and the leaf gates' clock pins toggle, which costs power.
     - ``layers`` and ``streams`` (load pause), ``loads_in_layer`` (held beats), ``workload`` (two tiles), ``ring_reset`` (ring reset in the handshake), ``probe_banks`` with ``late_handover``; ``probe_to_array`` in every run; a scratch RTL copy with the fetch mutant, in which all 12 runs pass and the weight bank's own assertion never sees a write meet a read. For the two survivors at three columns, a scratch lockstep bench in which the frozen RTL and a mutated copy run side by side under the testbench, with every output compared at every falling edge of both clocks and the weight register of every PE compared in every cycle with a row in the array, in all 12 runs.
     - each of the five mutants fails its run in a scratch bench of the mutated netlist (the table parity bit gives 1,010 and 1,882 cycles against 1,006 and 1,870); ``signoff --only mutants`` at commits 784653e and 052631b: 30 of 30 and 19 of 20 caught, one proved equivalent, the fetch mutant the only survivor; coverage at 052631b 99.85% of lines and 99.77% of branches; ``probe_to_array`` passes in all 12 runs at four and at three columns, and fails on a scratch RTL whose fetch is ready one row late (stage 17 against 16 in the workload). At commit 7a9e0d9, ``signoff --only mutants`` catches 30 of 30 and 18 of 20, and the survivors are the fetch mutant and the root request mutant. In the lockstep bench neither changes an output or a PE weight in any of the 12 runs (115,434 core edges compared in the workload). The array's root is off in 4,106 to 24,856 cycles of each run, and the frozen RTL never enables a leaf gate in such a cycle. The fetch mutant makes 806 to 65,947 extra reads in a run, none of them in a cycle that writes the bank and none from a bank written after its fetch began, so the bench never reaches the case of a bank that is emptied and loaded again, and that part of its argument rests on the reasoning alone. A lockstep copy whose root request leaves out ``row_lookahead`` changes outputs in 9 of the 12 runs, so the comparison does see a root that opens late. On the branch that adds this argument, with the bench unchanged, ``signoff --only design,bench,coverage,mutants`` passes with 30 of 30 and 18 of 20, 99.85% of lines and 99.54% of branches.
   * - R36
     - moderate
     - The interface gave four-column values as this build's: ``C`` 4, ``GMAX`` 8, 217-beat weight packets and the settings row 216. A testbench written from it at three columns sends 217 beats, which set ``weight_length_error`` and leave the bank empty, and expects ``ID`` 0x5CE0_0804 where the engine reads 0x5CE0_0B03.
     - The interface gives this build's values (``C`` 3, ``GMAX`` 11, 163 beats, row 162) and the other build's, told apart by ``ID[7:0]``.
     - ``errors`` and ``layers`` at three columns; the testbench derives the ``ID`` value from its own column count.
     - fixed in the interface; the bench passes at three columns
   * - R37
     - moderate
     - The specification kept 42,000 cycles as the sustained target and four-column figures elsewhere (small tiles 44,039, ``fetch_last_tile`` 193 and 403). At three columns the workload takes 47,658 cycles, over 42,000 as written.
     - The target reads 42,000 x ``G`` / 8 (57,750 at three columns), and the figures are given for both builds.
     - ``workload`` with goal ``sustained_cycles_over_target``; ``probe_slots`` with ``fetch_last_tile`` (188 and 344 at three columns).
     - fixed in the specification; passes on RTL
   * - R38
     - minor
     - The interface said that the output byte of an absent channel (column 2 of group 10 at three columns) is zero. The engine computes that column like any other: with weights of 1, scale 1 and shift 0 loaded there, byte 2 of all 20 beats of group 10 read 0x7F or 0x80 (beat 200 read 0x007FB040 against 0x0000B040).
     - None in the RTL, since masking would add logic for a host error. The interface says that the host sends zero weights and a zero scale for that column, so its byte is zero.
     - Bit-exact runs with the model's packets, which send zeros there.
     - fixed in the interface
   * - R39
     - moderate
     - The flow and sign-off time the port budgets against different registers. The SDC takes the reference register at the mean clock arrival when it is read, which the flow does before parasitics and with both corners loaded, while sign-off reads one corner at a time on its extraction. On F11's first final database ``core_rst_n`` to ``u_weight.g_bank[1].enable`` read +11.2 ps in the flow and -5.3 ps at sign-off (448.4 against 464.9 ps of reference latency at SS), with every cell and wire delay equal.
     - The ECO measures at each corner the offset of the register that sign-off takes from the flow's own and widens the margins of the port paths that it makes worse. Reading the SDC again after the parasitics was tried and dropped, since OpenSTA cannot safely replace an input delay that has a reference pin.
     - The ECO stage (``FLW-0104``) and sign-off's ``slack`` check.
     - F11: offsets 14.7 ps at SS and 10.8 ps at FF, one input path repaired, setup at SS passes at sign-off (``runs/f11_ram_hold_margin.rst``); F12: 15.4 and 10.4 ps, setup at SS +9.9 ps at sign-off
   * - R40
     - moderate
     - The idle ratio missed requirement 9 on F11's final netlist: 15.7% (2.653 mW in the idle window against 16.933 mW at full load). By group (``make idle-breakdown``), the idle window's standard-cell power was 1.019 mW in the tree builder's buffers, 0.678 mW in the 495 free-running registers, 0.552 mW in the 115 delay and balance buffers, 0.202 mW in the RAMs' clock buffers and 0.202 mW in the rest. The delay lines pad the free-running branches to the latency of the gated ones, so they toggle at idle, and they were all BUFx12, whose own internal power is most of their share, although a delay line needs delay and not drive.
     - The clock-tree stage makes every delay or balance buffer that drives only up to three inputs of tree buffers or clock gates within 15 um a BUFx2 (``flow/cts.tcl``, "Delay lines"), before the delay chains are trimmed and in each balance round, so that the balance measures the delays that these cells give; the last buffer of a register group's own chain stays BUFx12. RTL and clock gating are unchanged. Swapping the masters in F11's final netlist, with its activity, gave 13.7% (2.242 against 16.361 mW) before any layout was built.
     - The idle-ratio target on the next final database, the clock report's skew and slew, and sign-off.
     - F12: 14.6% on the final netlist (2.419 against 16.571 mW), the delay lines at 0.334 mW at idle; sign-off passes with setup +9.9 ps and hold +5.1 ps, and the spread at the registers falls from 70.6 to 45.4 ps at SS (``runs/f12_delay_lines.rst``); closed
   * - R41
     - serious
     - A core reset of one cycle, with an output beat waiting behind ``out_tready`` low and a site offered from the cycle after the reset. ``site_tready``, ``load_tready``, ``out_tvalid`` and the RAM enables took the pin reset alone, while the units take the registered copy one cycle later, so in the cycle after the pulse those registers loaded their next state from the units' state before the reset. The site was taken in the second cycle and came out as the first result of the next layer, every later beat one site late; a beat of the dropped layer (0x00000000) was offered; a hash beat waiting at the load pin was taken in the second cycle instead of the 258th and survived the clear.
     - The stream ready and valid registers and the RAM enable and write registers take ``port_reset_n``, low while the pin or the registered reset is low, so they stop at the pin's first low edge and leave reset with the units.
     - ``core_reset``: a one-cycle reset with no layer running and a hash beat offered through it, and one in mid-layer with an output beat waiting and sites and a chunk offered through it; ``site_tready`` and ``out_tvalid`` stay low until the next start, the first load beat is taken in cycle 258, and the next layer is bit-exact.
     - fails on release 1.0.1's RTL (first load beat in cycle 2, ``site_tready`` and ``out_tvalid`` high in cycle 2, output beat 20 of ``core_a`` wrong), passes on commit 8904514
   * - R42
     - serious
     - A hash clear accepted 3 to 40 core cycles before the start write takes effect. The core took the start while the clear ran or its beat still waited in the load unit, and the clear then stopped for the layer: with ``G`` = 1 the layer read the old table (0x00150ee0 where the empty table gives 0), and with ``G`` = 2 and group 1 sent after the clear, the stopped clear held group 1 back and the layer waited for ever with ``load_order_error`` set (``STATUS`` 0x00000801). A start written during the clear that follows a core reset hung the same way.
     - The load unit reports ``clear_pending`` from the cycle after a clear beat is accepted until the clear has written its last row, and the core takes no start meanwhile. No clear can then run in a layer, so the clear no longer waits for ``layer_busy``, the load order check no longer counts a stopped clear, and an assertion checks that a clear never meets a layer. The interface states that a start waits for an accepted clear.
     - ``loads_in_layer``: a clear 3, 20 and 40 core cycles before the start takes effect, with ``G`` = 1 and with ``G`` = 2 and group 1 sent after the clear, each checked bit-exact against the model's results for an empty table (cases ``clear_start_one`` and ``clear_start_two``).
     - fails on release 1.0.1's RTL (96 wrong beats, and 16 of 32 beats with ``STATUS`` 0x00000801 at each distance), passes on commit 8904514; with an empty table every result is zero, so the case does not show which bank group 1 went to
   * - R43
     - serious
     - Eight sites, none a neighbour of another, ``N`` = 8 and ``G`` = 11, the weights sent after the start and ``out_tready`` low for 600 cycles after pass 1's last beat. A bank counted as ready for a pass while it was full, and it stays full until the last tile of its pass has taken its scales, which waits for the drain copy under back pressure. So the pass after next began on the bank that still held the group of two passes earlier, and its beats were computed with the wrong weights.
     - A bank is ready for a pass (``bank_loaded``) from its good packet until a pass begins on it, and every user of the ready flag takes it: the probe's pass begin and fetch look-ahead, and the load order check. The full flag still decides when the load unit may write the bank.
     - ``drain_backpressure``: the case ``stale_bank`` with the stall; the bench fails any pass whose first beat leaves before its own weight packet has been taken, and compares every beat with the model.
     - fails on release 1.0.1's RTL (pass 5's first beat 0x0013144c with 5 of 11 packets taken, 48 wrong beats), passes on commit 8904514
