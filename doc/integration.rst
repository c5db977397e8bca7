Cutter-SCE integration notes
============================

``cutter_sce`` is one flat ASAP7 macro with ten SRAMs inside, a core clock of 1.125 GHz and a control ring on its own 100 MHz clock.
The inference chip places 16 copies beside its dense tensor cores and chains their rings, so that one ring master reaches every engine.
What is seen at the ports is specified in the interface document, "Cutter-SCE interface", and is not repeated here.

Every figure names the run it comes from, so that a later run can replace it row by row.
Unless a row says otherwise, the run is F8, ``make signoff`` at commit fdc5ebf on the frozen RTL of commit 48630dc, which ends in SIGNOFF PASS (run record "RAM clock swap in the ECO stage (F8)").
"F8 sign-off" means the figures of that sign-off run's report and timing reports, and "F8 DEF" the final DEF of the same database.

Figures at the RAMs are estimates.
The kit's RAMs (``fakeram7_256x34``, ``fakeram_256x128``) have typical timing views only, which sign-off uses at every corner, and their power comes from the kit's model plus the specification's per-macro figures.
Every path that touches a RAM, and every power figure that includes the RAMs, carries that caveat.

Hand-off views
--------------

``make handoff`` builds the views that the chip takes: the GDS, a LEF abstract, Liberty timing models (the specification asks for SS and FF), the netlist, the SPEF and the SDC of both modes (``func`` and ``shift``).
These notes name no output files of the target.
The Liberty models time the RAM paths with the same typical views, so their RAM arcs are estimates as well.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - item
     - value
     - source
   * - die
     - 242.298 x 174.150 um (42,196 um2), origin at the south-west corner
     - F8 DEF
   * - core
     - 237.978 x 169.830 um, inset 2.16 um (eight rows) on every side
     - F8 sign-off
   * - signal routing inside the block
     - M2 to M7, with no signal wire on M1, M8 or M9
     - F8 sign-off
   * - supply metal inside the block
     - M1 and M2 rails, M5 and M6 straps, M8 and M9 mesh
     - F8 DEF

Every signal pin sits on the die edge, 0.084 um deep (0.048 um for ``core_clk``), at a pitch of 0.192 um (four M4 or M5 tracks).
Pins on the west and east edges are on M4, pins on the north and south edges on M5.
The die has 246 pins: 244 signal pins and the two supply nets, which are pins on M9 only (see "Power").

.. list-table:: Pin groups by edge (F8 DEF; positions are pin centres, along the edge, from the south-west corner)
   :header-rows: 1

   * - edge
     - layer
     - group
     - pins
     - span (um)
   * - west
     - M4
     - ``site_tvalid``, ``site_tready``, ``site_tlast``
     - 3
     - y 70.236 to 70.620
   * - west
     - M4
     - ``scan_en``
     - 1
     - y 70.812
   * - west
     - M4
     - ``load_tvalid``, ``load_tready``, ``load_tlast``, ``load_tdest[1:0]``
     - 5
     - y 71.004 to 71.772
   * - west
     - M4
     - ``core_rst_n``
     - 1
     - y 71.964
   * - west
     - M4
     - ``load_tdata[127:0]``
     - 128
     - y 72.156 to 96.540
   * - west
     - M4
     - ``site_tdata[31:0]``
     - 32
     - y 98.268 to 104.220
   * - west
     - M4
     - ``scan_in[8:0]``
     - 9
     - y 171.804 to 173.340
   * - east
     - M4
     - ``scan_out[8:0]``
     - 9
     - y 83.676 to 85.212
   * - east
     - M4
     - ``out_tvalid``, ``out_tready``, ``out_tlast``
     - 3
     - y 86.940 to 87.324
   * - east
     - M4
     - ``out_tdata[31:0]``
     - 32
     - y 89.820 to 95.772
   * - north
     - M5
     - ``ring_in_data[7:0]``
     - 8
     - x 118.812 to 120.156
   * - north
     - M5
     - ``core_clk``
     - 1
     - x 121.164
   * - north
     - M5
     - ``ring_in_valid``, ``ring_rst_n``, ``ring_clk``
     - 3
     - x 122.268 to 122.652
   * - south
     - M5
     - ``ring_out_data[7:0]``, ``ring_out_valid``
     - 9
     - x 215.580 to 217.116

That is 179 pins on the west edge, 44 on the east, 12 on the north and 9 on the south.

Placing the copies
------------------

The following is a recommendation, derived from the pin layers and the block's M8 and M9 straps, and the chip floorplan decides.

The block's supply metal stops inside the die.
The M9 straps end 2.151 um inside the north and south edges, the nearest M8 straps end 2.40 um inside the west edge and 2.18 um inside the east edge, and every cell sits in the core, 2.16 um inside the die edge.
We recommend treating the whole outline as blocked for chip signals on every layer, since M2 to M7 are used inside and M8 and M9 carry the block's grid, and keeping chip standard cells 2.16 um clear of the die edge, the same margin that the block keeps for its own cells, so that the pins can be reached on M4 and M5 from outside.

Copies in a column, one above the next, suit the ring, which leaves on the south edge toward the next engine.
Copies at the same x share their M9 strap positions, so one set of chip M9 straps can run the length of the column and over every copy's supply pins.
The M8 straps repeat every 16.2 um, and a vertical pitch of 11 x 16.2 = 178.2 um keeps that pattern continuous from copy to copy.
That leaves a gap of 4.05 um, which holds 84 M4 and 63 M6 tracks.
The gap carries the ring hop (nine wires, about 97 um east to west, from ``ring_out_*`` at x 215.6 to 217.1 um to the next copy's ``ring_in_*`` at x 118.8 to 122.3 um) and the feeds of ``core_clk``, ``ring_clk`` and ``ring_rst_n`` to the north edge of the copy below, which is about a dozen wires.

Copies side by side face their east edge (44 pins) to the next copy's west edge (179 pins).
The M9 straps repeat every 23.8 um, and a horizontal pitch of 11 x 23.8 = 261.8 um lets one chip M9 pattern at 23.8 um land on every copy's pins, with one VSS and VDD pair at the channel's centre.
That leaves a channel of 19.5 um, which holds 406 M5 and 304 M7 tracks, so the 223 stream and scan wires of the two facing edges take about a third of the vertical tracks on M5 and M7.

Mirroring a copy (MY) would swap its stream edges and would still not bring ``ring_out_*`` above the next copy's ``ring_in_*``, so we expect every copy in R0.

Power
-----

Supply pins
~~~~~~~~~~~

The block's supply pins are the M9 straps of its grid, ten for each net, and it has no supply pin on any other layer.
Each strap is 1.6 um wide and runs from y 2.151 to 171.999 um, and the two nets alternate in pairs 2.6 um apart from centre to centre.

.. list-table:: Supply pins (F8 DEF)
   :header-rows: 1

   * - net
     - layer
     - straps
     - centres (um from the west edge)
   * - VSS
     - M9
     - 10
     - x = 12.76 + 23.8 k, for k = 0 to 9 (12.76 to 226.96)
   * - VDD
     - M9
     - 10
     - x = 15.36 + 23.8 k, for k = 0 to 9 (15.36 to 229.56)

Inside the block the M8 straps run east to west in pairs every 16.2 um (VSS at y = 4.265 + 16.2 k, VDD at y = 6.865 + 16.2 k, for k = 0 to 10), 1.6 um wide.
They are not pins.
The kit asks for 1 um beside M8 and M9 shapes 1 um wide or more, which the margins above already give between a chip strap at the die edge and the block's outermost straps.

Drop, current and power
~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's analysis is static, at the typical corner (0.70 V), with ideal supplies on the ten M9 pins of each net, at the power of the sustained test.

.. list-table:: Static drop (F8 sign-off)
   :header-rows: 1

   * - net
     - worst drop
     - place
     - current through the pins
   * - VDD
     - 1.51% (10.6 mV)
     - ``ram_clock_buffer_5`` at (26.46, 43.47) um
     - 110.0 mA, 7.3 to 15.8 mA per strap
   * - VSS
     - 1.49% (10.4 mV)
     - ``ram_clock_buffer_5`` at (26.46, 43.74) um
     - 110.0 mA, 8.5 to 14.3 mA per strap

The straps at the west end carry the most current.
Because the drops of the levels add, a chip that holds the specification's 2.5% per rail for the whole path may drop at most 0.99% (6.9 mV) on VDD and 1.01% (7.1 mV) on VSS in its own grid up to the block's pins.

.. list-table:: Power at the typical corner (0.70 V)
   :header-rows: 1

   * - state
     - one engine
     - 16 engines
     - source
   * - full load, total
     - 77.03 mW, 110.0 mA
     - 1,232 mW, 1.76 A
     - F8 sign-off, sustained test, extracted parasitics
   * - full load, standard cells
     - 25.28 mW (clock 7.37, sequential 6.85, combinational 11.07)
     - 404.5 mW
     - F8 sign-off
   * - full load, RAMs (estimate)
     - 51.74 mW (31.94 from the kit's RAM model, 19.80 added as the specification's 2.5 and 1.2 mW per macro)
     - 827.9 mW
     - F8 sign-off
   * - idle, standard cells
     - 2.626 mW, 3.75 mA (12.7% of 20.734 mW over the full-load window)
     - 42.0 mW, 60.0 mA
     - F8, ``scripts/idle_ratio.py`` on the final netlist, no wire parasitics
   * - idle, standard cells, scaled (estimate)
     - 3.2 mW (12.7% of sign-off's 25.28 mW)
     - 51 mW
     - computed from the two rows above
   * - idle, RAMs in the kit's model (estimate)
     - 31.6 mW (3.03 mW of clock-pin power and 0.13 mW of leakage for each RAM)
     - 506 mW
     - computed from F8 sign-off's power of each instance

The full-load figure is the mean over the sustained test's load window (2,063 to 33,156 ns, 2,395 nJ).
The idle window (33,333 to 36,885 ns) has the clocks running and no tile in flight.
The idle ratio script reads no wire parasitics, so its absolute figures are lower than sign-off's (20.734 mW against 25.28 mW over the same window), and the scaled row applies its ratio to sign-off's figure.

The specification's idle limit counts standard cells only.
The RAMs' clocks come from the free-running register tree, and the kit's RAM model puts its whole dynamic power on the clock pin (2.69 pJ a cycle, whether ``ce_in`` is high or not), so in that model each RAM draws about 3.03 mW whenever ``core_clk`` runs.
No run has measured the RAMs over the idle window, and the row above is computed from sign-off's figure for each RAM over the full-load window, which is its clock-pin power.
For the package budget, an idle engine is therefore about 35 mW in the kit's model, of which the RAMs are about 90%, and a production RAM's standby power would replace that estimate.
Sign-off computes power at the typical corner only, so no figure is given at SS or FF.

Clocks
------

Both clock pins are on the north edge, near the centre, on M5.
``core_clk`` runs at 888.9 ps in ``func`` and 10 ns in ``shift``, and ``ring_clk`` at 10 ns in both modes, asynchronous to ``core_clk`` ("Cutter-SCE specification", section "Clocks and modes").

The port budgets are counted from the mean arrival of each clock at the block's registers, not from the clock pin.
To use the budgets as written, the chip's tree treats the block's clock pin as a sink whose insertion delay is the mean below, so that the block's registers line up with the chip's registers at the global buffer.

.. list-table:: Clock insertion delay, from the pin to the registers' clock pins, in ps (F8 sign-off)
   :header-rows: 1

   * - clock
     - corner
     - registers
     - earliest
     - mean
     - latest
     - spread
     - port registers within
   * - ``core_clk``
     - SS
     - 12,813
     - 389.3
     - 456.3
     - 498.8
     - 109.5
     - 37.3 of the mean (limit 44.4)
   * - ``core_clk``
     - TT
     - 12,813
     - 278.9
     - 333.5
     - 379.5
     - 100.6
     - 28.4
   * - ``core_clk``
     - FF
     - 12,813
     - 216.6
     - 264.4
     - 312.1
     - 95.5
     - 24.9
   * - ``ring_clk``
     - SS
     - 90
     - 189.4
     - 193.8
     - 196.4
     - 7.0
     - 4.5 (limit 500)
   * - ``ring_clk``
     - TT
     - 90
     - 133.2
     - 137.1
     - 138.6
     - 5.4
     - 3.9
   * - ``ring_clk``
     - FF
     - 90
     - 102.4
     - 105.9
     - 108.1
     - 5.7
     - 3.5

Each register's delay is the midpoint of its early and late arrival, with extracted parasitics and the 5% derates, counted from the clock edge at the input of the driving cell that the SDC assumes at the pin (a ``BUFx2_ASAP7_75t_R``).
Clock gates and the RAMs' clock pins are not counted among the registers.
The sign-off report gives the SS mean as ``clock_latency`` (456.3 ps) and the SS spread as ``clock_skew`` (109.5 ps).
The port registers are the 234 ``core_clk`` registers and 90 ``ring_clk`` registers that sign-off's port-skew check finds at the ports in ``func``.

The flow's own clock report (``make clock-report CLOCK_STAGE=final``, F8) reads lower insertion delays on the same database: 249.3 to 359.3 ps (mean 306.9 ps) at SS and 142.1 to 213.8 ps (mean 176.7 ps) at FF for the same 12,813 registers, with the same spread at SS (109.9 ps) and a smaller one at FF (71.6 ps).
An OpenSTA session with the kit's SS libraries on F8's final netlist and extracted parasitics, with ``constraints/func.sdc``, gave sign-off's 389.3, 456.3 and 498.8 ps at SS, whether the SDC or the parasitics were read first, so we give sign-off's figures.
The cause of the report's lower reading was not found, and its figures should not be used for balancing.

Port timing
-----------

Every stream port is registered at the pin.
The budgets below are the specification's ("Cutter-SCE specification", section "Timing budget"), and both SDCs assume a ``BUFx2_ASAP7_75t_R`` driving each input and 5 fF on each output, with minimum delays of 0.
A chip driver or load far from those should be timed again with the hand-off Liberty models.

.. list-table:: Budgets and the slack that sign-off found inside them, ``func`` mode (F8 sign-off)
   :header-rows: 1

   * - ports
     - clock
     - budget outside the block
     - worst setup slack at SS
     - worst hold slack at FF
   * - ``load_tvalid``, ``load_tlast``, ``load_tdest``, ``load_tdata``
     - ``core_clk``
     - 440 ps input delay
     - 22.4 ps (``load_tlast``)
     - 16.6 ps (``load_tvalid``)
   * - ``load_tready``
     - ``core_clk``
     - 440 ps output delay
     - 182.8 ps
     - 105.3 ps
   * - ``site_tvalid``, ``site_tlast``, ``site_tdata``
     - ``core_clk``
     - 400 ps input delay
     - 44.6 ps (``site_tvalid``)
     - 27.8 ps (``site_tvalid``)
   * - ``site_tready``
     - ``core_clk``
     - 400 ps output delay
     - 211.2 ps
     - 115.2 ps
   * - ``out_tvalid``, ``out_tlast``, ``out_tdata``
     - ``core_clk``
     - 440 ps output delay
     - 161.6 ps (``out_tdata[21]``)
     - 96.0 ps (``out_tdata[25]``)
   * - ``out_tready``
     - ``core_clk``
     - 440 ps input delay
     - 36.8 ps
     - 19.7 ps
   * - ``core_rst_n``
     - ``core_clk``
     - 440 ps input delay
     - 10.9 ps
     - 16.3 ps
   * - ``scan_in[7:0]``
     - ``core_clk``
     - 440 ps input delay
     - 125.3 ps
     - 14.0 ps
   * - ``ring_in_valid``, ``ring_in_data``
     - ``ring_clk``
     - 3.5 ns input delay
     - 5,994.8 ps
     - 25.4 ps
   * - ``ring_out_valid``, ``ring_out_data``
     - ``ring_clk``
     - 3.5 ns output delay
     - 6,139.8 ps
     - 125.3 ps
   * - ``ring_rst_n``
     - ``ring_clk``
     - 3.5 ns input delay
     - 6,128.9 ps
     - 40.4 ps

``scan_out`` is held at 0 in ``func`` (see "Scan"), so it has no ``func`` figure.
The worst ``core_clk`` inputs keep only 10.9 to 44.6 ps of setup at SS, so the chip has to meet the 440 ps and 400 ps budgets as they stand, with no margin to borrow from the block.

Resets
------

Both resets are synchronous and active low: ``core_rst_n`` on ``core_clk`` and ``ring_rst_n`` on ``ring_clk``.
Each must be driven from a reset synchronizer on its own clock, with that clock running, and is timed with the budgets above.
``core_rst_n`` is registered once inside the block, so the core leaves reset one cycle after the pin.
After every core reset the block clears its hash table, and ``load_tready`` rises in the 258th cycle after the reset ends.
After power-up both resets leave ``core_reset_seen`` set in ``STATUS``, and the host clears it before the first start.
The testbench applies core resets of three cycles and longer and ring resets of one to four ring cycles.
Shorter core resets were not simulated.

Either reset may be asserted alone, with the outcomes of the interface document, section "Resets", and the specification, section "Resets".
A ring reset of one engine stops every frame that reaches it until the reset has ended, because a node in reset neither forwards nor executes.
We therefore recommend one ``ring_rst_n`` for all 16 engines, with the ring master's output idle (valid low) for at least one cycle after it ends, since every node waits for an idle cycle before it takes a frame.

Streams
-------

The load (128 bits, with ``load_tdest`` selecting features, hash entries, weights or a hash clear), site (32 bits) and output (32 bits) ports are AXI4-Stream on ``core_clk``.
The packet layouts, the weight-bank rules and the ordering rules are in the interface document, sections "Data layout", "Load stream", "Weight banks", "Site stream", "Output stream", "Start" and "Requests that meet".
The rules that a chip's host must keep are these:

- The load stream is taken strictly in order, so a held beat holds everything behind it.
- Features, hash entries and hash clears are held at the pin from the start of a layer until it is done. Start is written only after every such packet of the chunk has been accepted.
- While a layer runs, no packet of a later chunk may stand ahead of a weight packet that the running layer still needs.
- A weight packet is exactly 217 beats and goes to the bank that is not in use, once that bank is empty.
- The chunk's ``N`` sites are sent once for each of the ``G`` passes, in the same order, in tiles of 1 to 16 sites, and the output stream returns ``G`` x ``N`` beats in that order.

A host that breaks the second or third rule leaves a pass waiting for weights behind a held beat, which sets ``load_order_error``, and only a core reset ends the layer.

Tiles of 16 sites are what the throughput target assumes.
The sustained test takes 35,014 cycles in 16-site tiles and 44,039 cycles in 4-site tiles (F8 sign-off, testbench ``workload`` run on RTL), so the host should fill its tiles.

Control ring
------------

Chaining
~~~~~~~~

The 16 engines form one chain.
The ring master drives ``ring_in_valid`` and ``ring_in_data`` of engine 0, the ``ring_out_*`` pins of engine ``i`` drive the ``ring_in_*`` pins of engine ``i`` + 1, and the ``ring_out_*`` pins of engine 15 return to the ring master.
All engines share one ``ring_clk``.
A frame carries a hop count, and engine ``i`` executes the frames that enter the chain with a hop count of ``i``.
Each engine forwards every byte one ``ring_clk`` cycle later, so a byte returns to the master 16 cycles (160 ns) after it left, and a frame addressed past engine 15 returns with its done bit clear.
The hop count has six bits, so a chain may hold up to 64 engines.

Frames and registers
~~~~~~~~~~~~~~~~~~~~

A frame is six bytes on consecutive cycles with ``ring_*_valid`` high, and frames are at least one idle cycle apart, so the master issues at most one frame every seven cycles (70 ns).
A read returns its value in the data bytes of the same frame.
The full rules are in the interface document, sections "Control ring", "Registers" and "Start".

.. list-table::
   :header-rows: 1

   * - byte
     - content
   * - 0
     - header: bit 7 write, bit 6 done, bits 5 to 0 hop count
   * - 1
     - register address
   * - 2 to 5
     - data, least significant byte first

.. list-table::
   :header-rows: 1

   * - address
     - register
     - use
   * - 0
     - ``ID``
     - reads 0x5CE0_0804 in this build (array columns 4, column groups 8)
   * - 1
     - ``LAYER``
     - site count ``N``, group count ``G`` and the ReLU enable
   * - 2
     - ``CONTROL``
     - bit 0 starts a layer
   * - 3
     - ``STATUS``
     - busy, done, the error flags, ``start_refused`` and ``core_reset_seen``

Each frame addresses one engine, so starting all 16 takes 16 frames, one every seven ring cycles at best.
Frame ``i`` also travels ``i`` hops, so the last engine's start lands about 120 ring cycles (1.2 us) after the first engine's.
The testbench drives one engine, and checks its forwarding, the hop-count decrement and the done bit there.
A chain of several engines has not been simulated.

Hop timing
~~~~~~~~~~

The ring's budget is 3.5 ns each way to the neighbouring engine, against the 10 ns ``ring_clk`` and counted from the mean ``ring_clk`` arrival at the registers (193.8 ps after the pin at SS).
Inside the block the output is registered, and ``ring_in_*`` feeds the node's decode and the output register directly.

.. list-table:: Ring figures (F8 sign-off, ``func``)
   :header-rows: 1

   * - figure
     - value
     - corner
   * - ``ring_out_*`` valid, after the mean ``ring_clk`` arrival (10 ns minus 3.5 ns, minus 27 ps of uncertainty, minus the 6,139.8 ps of slack)
     - 0.333 ns at most
     - SS
   * - ``ring_in_*`` to the capturing register, with its setup (from the 5,994.8 ps of slack)
     - 0.478 ns
     - SS
   * - hold slack at ``ring_out_*`` and at ``ring_in_*``, with minimum delays of 0
     - 125.3 ps and 25.4 ps
     - FF

Between two engines the output budget covers the hop wire, the ``ring_clk`` skew between them and the next engine's 0.478 ns, and the input budget covers the previous engine's 0.333 ns, the skew and the wire.
Both hold when the hop's wire delay, plus the time by which the upstream engine's ``ring_clk`` arrives after the downstream engine's, stays under 3.0 ns at SS.
For hold, the budgets alone ask that the downstream engine's ``ring_clk`` arrive no later than the upstream engine's plus the hop's minimum wire delay, and F8's hold slacks at FF add about 0.15 ns to that.
A hop of about 100 um in a column is far inside the setup limit, so hold, which rests on the chip's ``ring_clk`` skew between neighbours, is the one to check.

Scan
----

Scan is mux-D with the kit's ``SDFH`` flops, and the chains are stitched by the flow after the clock tree (``flow/stitch.tcl``), in eight bands of equal flop count from north to south for ``core_clk`` and one chain for ``ring_clk`` ("Cutter-SCE specification", section "Clock gating and scan").
``scan_in[k]`` feeds chain ``k`` and ``scan_out[k]`` ends it.
No chain crosses a clock domain, so the block needs no lockup latch.

.. list-table:: Chains (F8, stitch stage log and ``scripts/scan_shift.py`` on the final netlist)
   :header-rows: 1

   * - chain
     - clock
     - flops
     - data at ``scan_out``
   * - 0
     - ``core_clk``
     - 1,601
     - inverted
   * - 1
     - ``core_clk``
     - 1,602
     - true
   * - 2
     - ``core_clk``
     - 1,601
     - inverted
   * - 3
     - ``core_clk``
     - 1,602
     - true
   * - 4
     - ``core_clk``
     - 1,602
     - true
   * - 5
     - ``core_clk``
     - 1,601
     - inverted
   * - 6
     - ``core_clk``
     - 1,602
     - true
   * - 7
     - ``core_clk``
     - 1,602
     - true
   * - 8
     - ``ring_clk``
     - 90
     - true

The 12,903 flops are every register of the block.
Each flop's ``QN`` feeds the next flop's ``SI``, so a chain inverts once for each flop, and the chains of odd length return their data inverted.
The pattern tool must read the final netlist, which has this order.

In ``shift`` mode ``scan_en`` is held at 1, both clocks run at 100 MHz, every clock gate is open through its test enable, and the scan ports have 3.5 ns budgets (``constraints/shift.sdc``).
A full load of the longest chain takes 1,602 cycles, 16.0 us.
Sign-off's ``shift`` mode passes with setup +650.7 ps at SS, hold +0.4 ps at FF and ``scan_out`` output hold +54.4 ps at FF (F8 sign-off).
In ``func`` mode ``scan_en`` must be 0, and each ``scan_out`` passes an AND with the scan enable, so it stays at 0.
Joining the chains of several copies end to end crosses two clock trees, so the chip times or retimes those joins itself.

``scripts/scan_shift.py`` shifted a pattern through all nine chains of F8's final netlist and passed.
No ATPG run has been made, so the fault coverage is not known, and sign-off's equivalence checks compared the netlists with ``scan_en`` at 0 and left ``scan_out`` out.

Known weaknesses
----------------

These points come from the project overview ("Cutter-SCE", section "Known weaknesses") and from the figures above, where they concern the chip.

- Paths at the RAMs are timed with typical views at every corner, with twice the cells' derate (10%). F8's hold repair at a feature RAM's inputs, which made four RAM clock buffers SLVT, rests on an estimate of the RAM's hold time at FF, and the hand-off Liberty models carry the same estimate.
- Hold at FF passes with 0.4 ps to spare on a path inside ``u_gather`` (``g_bank[3].channel_high[3]`` to ``channel_low[3]``), in both modes. A chip check with a larger derate or other parasitics can show it as a miss, and any change to the routed block can break it.
- The ``core_clk`` inputs keep 10.9 ps (``core_rst_n``) to 44.6 ps of setup at SS inside their budgets (see "Port timing").
- An idle engine's RAM power is not measured, and in the kit's model it dominates idle power (see "Power").
- The ECO stage mends only what threshold-voltage swaps can mend, since its buffer repair is off (the router stopped with DRT-1231 in every attempt). A late change that needs new buffers would need another way in.
- Sign-off's DRC deck ran on 90 of the die's 450 windows, and 30,721 markers in 14 rules that stock blocks break too were not judged. ASAP7 has no LVS deck, so sign-off traced the GDS's metal and vias to the cells' pins and extracted no device, and the RAMs are black boxes taken as their LEF pins.
- ``make signoff`` at commit fdc5ebf took synthesis to detailed routing from run F7's databases under unchanged content keys. No single session has run it from an empty build folder to the end.
- The ring chain of 16 engines has not been simulated (see "Control ring").
