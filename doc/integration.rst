Cutter-SCE integration notes
============================

``cutter_sce`` is one flat ASAP7 macro with ten SRAMs inside, a core clock of 1.125 GHz and a control ring on its own 100 MHz clock.
The inference chip places 16 copies beside its dense tensor cores and chains their rings, so that one ring master reaches every engine.
What is seen at the ports is specified in the interface document, "Cutter-SCE interface", and is not repeated here.

Status of the design
--------------------

Release 1.0.2 is run F15's design (release note "Cutter-SCE release 1.0.2"). The block is built with three array columns, and the hand-off views committed in ``views/`` come from run F15's final database and were committed at af551e0 (run record "The mended RTL laid out again (F14, F15)").
F15 runs the RTL of commit 8904514, which mends three faults of release 1.0.1 (design review R41 to R43), with F12's outline, floorplan and constraints, and was built from an empty build folder.
It shares run F14's databases through the clock tree under the same content keys, and from global routing on it gives the first flop of each scan chain delay buffers at its scan input (commit 51cfaab).
Its die, pins, pin order and supply pins are therefore F12's, and its LEF is byte for byte the file that F12 built.
The scan table is new, with the mended RTL's flops in a new order (see "Scan").
Both SDCs keep F12's budgets, clocks, driving cell and loads, and differ only in the registers that ``-reference_pin`` names, the registers nearest the mean clock arrival under the new tree (``u_array.g_row[5].g_column[0].u_pe.weight[1]`` for ``core_clk`` and ``u_ring.ring_layer_groups[0]`` for ``ring_clk`` in ``func``, and ``u_probe.table_any_hit[1]`` for ``core_clk`` in ``shift``, where F12 named ``u_accum.g_site[15].drain_row[28]``, ``u_ring.ring_layer_sites[1]`` and ``u_probe.g_deferred[0].valid``).
The ``ring_clk`` register of ``shift`` is F12's.
The two Liberty views keep F12's pins, arcs and area, and their delays, leakage and mean clock arrivals are new (see "Clocks").
In F15's sign-off run the sign-off command ends in **SIGNOFF PASS** (29 checks passed, and ``frozen``, ``antenna``, ``levels``, ``faults`` and ``record`` not applicable), with setup +10.0 ps at SS and hold +5.0 ps at FF.
In the same run the scan shift simulation, the floorplan check, the views check and all ten own targets pass, the idle ratio among them at 14.6% against the specification's 15% (see "Power").
The first ``make signoff`` (commit af551e0) stopped in the clock report, whose session did not match the name of a copy of the gather root gate (see "Clocks"). With the report mended (commit 130cd46), ``make signoff`` at commit bb09f25 passes every own script as well, so **F15 is signed off in full**.

Releases 1.0 and 1.0.1 were run F12's design, on the RTL before those mends, which was signed off in full with the figures that the text gives for F12.
F11 also ended in SIGNOFF PASS, but its idle ratio read 15.7% against the specification's 15%, so it was not signed off in full.
Before F12, the last signed-off design was the four-column one, run F8: ``make signoff`` at commit fdc5ebf on the RTL of commit 48630dc, which ended in SIGNOFF PASS (run record "RAM clock swap in the ECO stage (F8)").
Its outline, pins and interface differ from F15's, so F8's figures below describe that build and not the committed views.

Every figure names the run it comes from, so that a later run can replace it row by row.
"F15 sign-off" means the figures of F15's sign-off run (``make signoff SIGNOFF_CORES=12`` at commit bb09f25, recorded in ``runs/signoff.csv``), "F15 LEF", "F15 Liberty", "F15 SDC" and "F15 scan table" the committed views.
"F15 clock report" means ``make clock-report CLOCK_STAGE=final`` on F15's final database, and "F12 clock report" the same on F12's.
Where F15's outputs give no figure, the text gives an earlier run's and says which.
F12's figures come from its sign-off run at commit 7896fb8 and the scripts run on its final database, and F8's from its sign-off report and timing reports at four columns.

Figures at the RAMs are estimates.
The kit's RAMs (``fakeram7_256x34``, ``fakeram_256x128``) have typical timing views only, which sign-off uses at every corner, and their power comes from the kit's model plus the specification's per-macro figures.
Every path that touches a RAM, and every power figure that includes the RAMs, carries that caveat.

Three-column interface
----------------------

At three columns an output beat carries three output channels, and ``out_tdata[31:24]`` are always zero.
A beat of pass ``g`` holds channels 3g, 3g + 1 and 3g + 2 in bytes 0 to 2, and the last pass (``g`` = 10) holds channels 30 and 31 in bytes 0 and 1 and zero in byte 2, from the zero weights and scale that the host sends for the absent channel 32 ("Cutter-SCE interface", section "Output stream").
A layer has up to 11 column groups, so the host sends the chunk's sites 11 times for a full 32-channel layer, and a weight packet is exactly 163 beats (54 x 3 + 1, "Cutter-SCE interface", section "Load stream").
The ``ID`` register reads ``0x5CE0_0B03`` (columns 3, ``GMAX`` 11), against ``0x5CE0_0804`` in the four-column build, so a host tells the two apart by ``ID[7:0]``.
The specification gives the reasons for the column count in its sections "Array columns" and "Array columns and size".

The eight top bits of ``out_tdata`` are driven by constants.
The F15 Liberty views have no timing arc on them, sign-off lists them as constant outputs, and the SDC still gives them the 440 ps output budget of the stream.

Hand-off views
--------------

``make handoff`` builds the views that the chip takes: the GDS, a LEF abstract, Liberty timing models (the specification asks for SS and FF), the netlist, the SPEF and the SDC of both modes (``func`` and ``shift``).
The small views are committed in ``views/`` as F15 built them, and the large ones are rebuilt from the database (see ``views/README.rst``).
The Liberty models time the RAM paths with the same typical views, so their RAM arcs are estimates as well.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - item
     - value
     - source
   * - die
     - 234.360 x 168.480 um (39,485 um2), origin at the south-west corner
     - F15 LEF, F15 sign-off
   * - core
     - 230.040 x 164.160 um, inset 2.16 um (eight rows) on every side, frozen with the RTL
     - F15 sign-off
   * - signal routing inside the block
     - M2 to M7, with no signal wire on M1, M8 or M9
     - flow setting, F15 routed block
   * - supply metal inside the block
     - M1 and M2 rails, M5 and M6 straps, M8 and M9 mesh
     - specification, section "Power grid"; M9 from F15 LEF
   * - obstructions
     - the whole outline on M1 to M8
     - F15 LEF

Every signal pin sits on the die edge, 0.084 um deep (0.048 um for ``core_clk``), at a pitch of 0.192 um (four M4 or M5 tracks).
Pins on the west and east edges are on M4, pins on the north and south edges on M5.
The die has 246 pins: 244 signal pins and the two supply nets, which are pins on M9 only (see "Power").

.. list-table:: Pin groups by edge (F15 LEF, the same as F9's, F11's and F12's; positions are pin centres, along the edge, from the south-west corner)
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
     - y 64.476 to 64.860
   * - west
     - M4
     - ``scan_en``
     - 1
     - y 65.052
   * - west
     - M4
     - ``load_tvalid``, ``load_tready``, ``load_tlast``, ``load_tdest[1:0]``
     - 5
     - y 65.244 to 66.012
   * - west
     - M4
     - ``core_rst_n``
     - 1
     - y 66.204
   * - west
     - M4
     - ``load_tdata[127:0]``
     - 128
     - y 66.396 to 90.780
   * - west
     - M4
     - ``site_tdata[31:0]``
     - 32
     - y 92.508 to 98.460
   * - west
     - M4
     - ``scan_in[8:0]``
     - 9
     - y 166.044 to 167.580
   * - east
     - M4
     - ``out_tlast``, ``out_tvalid``, ``out_tready``
     - 3
     - y 83.100 to 83.484
   * - east
     - M4
     - ``out_tdata[31:0]``
     - 32
     - y 83.676 to 89.628
   * - east
     - M4
     - ``scan_out[8:0]``
     - 9
     - y 89.820 to 91.356
   * - north
     - M5
     - ``ring_clk``
     - 1
     - x 114.588
   * - north
     - M5
     - ``ring_in_data[7:0]``
     - 8
     - x 114.780 to 116.124
   * - north
     - M5
     - ``core_clk``
     - 1
     - x 117.180
   * - north
     - M5
     - ``ring_in_valid``, ``ring_rst_n``
     - 2
     - x 118.236 to 118.428
   * - south
     - M5
     - ``ring_out_data[7:0]``, ``ring_out_valid``
     - 9
     - x 215.580 to 217.116

That is 179 pins on the west edge, 44 on the east, 12 on the north and 9 on the south.
F8's four-column die was 242.298 x 174.150 um with the same pin counts per edge in another order, so a chip floorplan drawn for F8 must be redrawn.

Placing the copies
------------------

The following is a recommendation, derived from the pin layers and the block's M8 and M9 straps, and the chip floorplan decides.

The block's supply metal stops inside the die.
The M9 straps end 2.151 um inside the north and south edges (F15 LEF), the M8 straps belong to the core grid, and every cell sits in the core, 2.16 um inside the die edge.
We recommend treating the whole outline as blocked for chip signals on every layer, as the LEF does on M1 to M8, since M2 to M7 are used inside and M8 and M9 carry the block's grid.
Chip standard cells should keep 2.16 um clear of the die edge, the same margin that the block keeps for its own cells, so that the pins can be reached on M4 and M5 from outside.

Copies in a column, one above the next, suit the ring, which leaves on the south edge toward the next engine.
Copies at the same x share their M9 strap positions, so one set of chip M9 straps can run the length of the column and over every copy's supply pins.
The flow places the M8 straps every 16.2 um, and a vertical pitch of 11 x 16.2 = 178.2 um keeps that pattern continuous from copy to copy.
On the outline of F9 to F15 that leaves a gap of 9.72 um, which holds 202 M4 and 151 M6 tracks.
The gap carries the ring hop (nine wires, about 100 um east to west, from ``ring_out_*`` at x 215.6 to 217.1 um to the next copy's ``ring_in_*`` at x 114.8 to 118.2 um) and the feeds of ``core_clk``, ``ring_clk`` and ``ring_rst_n`` to the north edge of the copy below, which is about a dozen wires.

Copies side by side face their east edge (44 pins) to the next copy's west edge (179 pins).
The M9 straps repeat every 23.0 um (F15 LEF), and a horizontal pitch of 11 x 23.0 = 253.0 um lets one chip M9 pattern at 23.0 um land on every copy's pins, with one VSS and VDD pair at the channel's centre.
That leaves a channel of 18.64 um, which holds 388 M5 and 291 M7 tracks, so the 223 stream and scan wires of the two facing edges take about a third of the vertical tracks on M5 and M7.

Mirroring a copy (MY) would swap its stream edges and would still not bring ``ring_out_*`` above the next copy's ``ring_in_*``, so we expect every copy in R0.

Power
-----

Supply pins
~~~~~~~~~~~

The block's supply pins are the M9 straps of its grid, ten for each net, and it has no supply pin on any other layer.
Each strap is 1.6 um wide and runs from y 2.151 to 166.329 um, and the two nets alternate in pairs 2.6 um apart from centre to centre.

.. list-table:: Supply pins (F15 LEF)
   :header-rows: 1

   * - net
     - layer
     - straps
     - centres (um from the west edge)
   * - VSS
     - M9
     - 10
     - x = 12.36 + 23.0 k, for k = 0 to 9 (12.36 to 219.36)
   * - VDD
     - M9
     - 10
     - x = 14.96 + 23.0 k, for k = 0 to 9 (14.96 to 221.96)

Inside the block the M8 straps run east to west in pairs every 16.2 um, 1.6 um wide, and they are not pins.
F15's DEF has them at y = 4.265 + 16.2 k (VSS) and 6.865 + 16.2 k (VDD), for k = 0 to 9, from x 2.40 to 229.51 um, where F8's taller die had eleven pairs.
The kit asks for 1 um beside M8 and M9 shapes 1 um wide or more, which the margins above already give between a chip strap at the die edge and the block's outermost straps.

Drop, current and power
~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's analysis is static, at the typical corner (0.70 V), with ideal supplies on the ten M9 pins of each net, at the power of the sustained test.
F15's sign-off gives the worst drop of each net with its place, and the power of each instance, but no current by strap, so that column is F8's.

.. list-table:: Static drop
   :header-rows: 1

   * - net
     - worst drop, F15 sign-off
     - place, F15
     - current through the pins
   * - VDD
     - 1.49% (10.4 mV)
     - ``ram_clock_buffer_5`` at (26.46, 43.47) um
     - 102.1 mA in F15 (71.5 mW at 0.70 V); F8: 7.3 to 15.8 mA per strap
   * - VSS
     - 1.46% (10.2 mV)
     - ``ram_clock_buffer_5`` at (26.46, 43.74) um
     - 102.1 mA in F15; F8: 8.5 to 14.3 mA per strap

F12 and F11 had their worst drop at the same buffer (1.50% on VDD, and 1.46% and 1.47% on VSS), and so did F8 (1.51% and 1.49%), where the straps at the west end carried the most current.
Because the drops of the levels add, a chip that holds the specification's 2.5% per rail for the whole path may drop at most 1.01% (7.1 mV) on VDD and 1.04% (7.3 mV) on VSS in its own grid up to the block's pins, from F15's figures.

.. list-table:: Power at the typical corner (0.70 V)
   :header-rows: 1

   * - state
     - one engine
     - 16 engines
     - source
   * - full load, total
     - 71.5 mW, of which 1.40 mW leakage
     - 1,144 mW, 1.63 A
     - F15 sign-off, sustained test, extracted parasitics
   * - full load, standard cells
     - 20.02 mW
     - 320.4 mW
     - F15 sign-off's power of each instance
   * - full load, RAMs (estimate)
     - 51.47 mW (31.67 from the kit's RAM model, 19.80 added as the specification's 2.5 and 1.2 mW per macro)
     - 823.5 mW
     - F15 sign-off's power of each instance
   * - idle, standard cells
     - 2.421 mW, 3.46 mA (14.6% of 16.635 mW over the full-load window)
     - 38.7 mW, 55.3 mA
     - F15, ``scripts/idle_ratio.py`` on the final netlist, no wire parasitics
   * - idle, standard cells, scaled (estimate)
     - 2.9 mW (14.6% of sign-off's 20.02 mW)
     - 47 mW
     - computed from the two F15 rows above
   * - idle, RAMs in the kit's model (estimate)
     - 31.7 mW (3.03 mW of clock-pin power and 0.13 mW of leakage for each RAM)
     - 507 mW
     - computed from F15 sign-off's power of each instance

The full-load figure is the mean over the sustained test's load window, 2,014 to 44,334 ns in F15 (2,063 to 33,156 ns and 2,395 nJ in F8).
The idle window has the clocks running and no tile in flight, 44,511 to 48,063 ns in F15 (33,333 to 36,885 ns in F8).
The idle ratio script reads no wire parasitics, so its absolute figures are lower than sign-off's (16.635 mW against 20.02 mW over the same window in F15), and the scaled row applies its ratio to sign-off's figure.
The ratio of 14.6% is within the specification's 15%, so the idle target passes for F15.
It failed on F11's final netlist (15.7%, 2.653 mW of 16.933 mW) and on the post-tree netlists of F9 and F10, and F8's four-column design measured 12.7%.
Most of the idle power is the free-running part of the clock tree and the free-running registers (497 of F15's 10,980 flops), and in F12 the clock gates held the 10,483 gated registers to 0.032 mW at idle (``make idle-breakdown`` on F12's final netlist, not run on F15's).
In F12 the delay lines drew 0.334 mW at idle, where F11's drew 0.552 mW by the same script (run record "Delay lines of small buffers for the idle power (F12)"), and that was most of the 0.234 mW by which F12's idle power was lower than F11's.

The specification's idle limit counts standard cells only.
The RAMs' clocks come from the free-running register tree, and the kit's RAM model puts its whole dynamic power on the clock pin (2.69 pJ a cycle, whether ``ce_in`` is high or not), so in that model each RAM draws about 3.03 mW whenever ``core_clk`` runs (F15).
The row above is computed from F15 sign-off's figure for each RAM over the full-load window, which is its clock-pin power.
The idle breakdown of F12's final netlist, without wire parasitics, gives the ten RAMs 31.55 mW over the idle window against 31.57 mW over the full-load window, which bears that out.
For the package budget, an idle engine is therefore about 35 mW in the kit's model in F15, of which the RAMs are about 90%, and a production RAM's standby power would replace that estimate.
Sign-off computes power at the typical corner only, so no figure is given at SS or FF.

Clocks
------

Both clock pins are on the north edge at the centre, on M5 (``core_clk`` at x 117.18 um, ``ring_clk`` at x 114.59 um, F15 LEF).
``core_clk`` runs at 888.9 ps in ``func`` and 10 ns in ``shift``, and ``ring_clk`` at 10 ns in both modes, asynchronous to ``core_clk`` ("Cutter-SCE specification", section "Clocks and modes").

The port budgets are counted from the mean arrival of each clock at the block's registers, not from the clock pin.
To use the budgets as written, the chip's tree treats the block's clock pin as a sink whose insertion delay is the mean below, so that the block's registers line up with the chip's registers at the global buffer.

.. list-table:: Clock insertion delay, from the pin to the registers' clock pins, in ps (F15 sign-off, ``func``)
   :header-rows: 1

   * - clock
     - corner
     - registers
     - earliest
     - mean
     - latest
     - spread
   * - ``core_clk``
     - SS
     - 10,890
     - 446.2
     - 468.2
     - 495.0
     - 48.8
   * - ``core_clk``
     - FF
     - 10,890
     - 253.2
     - 267.6
     - 286.3
     - 33.1
   * - ``ring_clk``
     - SS
     - 90
     - 181.3
     - 186.3
     - 189.9
     - 8.6
   * - ``ring_clk``
     - FF
     - 90
     - 98.8
     - 102.4
     - 104.0
     - 5.2

Each register's delay is the midpoint of its early and late arrival, with extracted parasitics and the 5% derates, counted from the clock edge at the input of the driving cell that the SDC assumes at the pin (a ``BUFx2_ASAP7_75t_R``).
Clock gates and the RAMs' clock pins are not counted among the registers. The RAM clock pins lie at 449.5 to 475.7 ps at SS (F15 clock report; F12: 434.7 to 462.6 ps).
The ``core_clk`` port registers (225 in ``func``, 232 in ``shift``) lie within 16.3 ps of the mean at SS, where sign-off's limit is 44.4 ps, and sign-off's ``clocks`` check passes all 16 items (F15 sign-off).
At TT the means are 340.2 ps for ``core_clk`` and 132.0 ps for ``ring_clk`` (F15 sign-off).

The figures above are sign-off's, and the F15 clock report reads 446.2 to 495.0 ps at SS (48.8 ps) and 253.2 to 286.3 ps at FF (33.1 ps) over the same 10,890 registers.
Its session renames ``clone_1_u_gather_root_gate/u_icg``, a copy of the gather root gate made before the clock tree, whose name OpenSTA does not match when it reads the SPEF back.
The report and sign-off count alike, and on F8's final database the report read 389.3 to 498.8 ps at SS (a spread of 109.5 ps), the figures of F8's sign-off.
Since F9 the tree is balanced after it is built, which took the routed spread at SS from F8's 109.5 ps to 68.5 ps in F9, 70.6 ps in F11 and 45.4 ps in F12 (mean 437.2 ps, F12 clock report).
In F15 the spread at SS is 48.8 ps, and the mean lies 31.0 ps after F12's.

The Liberty views count their arcs from the clock pin with the driving cell replaced by its transition, and give their own means (F15 Liberty): ``core_clk`` 442.2 ps at SS and 257.4 ps at FF, ``ring_clk`` 155.2 ps at SS and 90.7 ps at FF.
F12's views gave 410.1 and 239.4 ps for ``core_clk`` and 155.1 and 90.4 ps for ``ring_clk``, so a chip that moves to the F15 views takes their means with them.

A chip that times the block through the views uses those means (see ``views/README.rst``), and one that times the flat netlist uses the table above.

Port timing
-----------

Every stream port is registered at the pin.
The budgets below are the specification's ("Cutter-SCE specification", section "Timing budget"), and both SDCs assume a ``BUFx2_ASAP7_75t_R`` driving each input and 5 fF on each output, with minimum delays of 0 (F15 SDC).
A chip driver or load far from those should be timed again with the hand-off Liberty models.

F15's sign-off gives its worst setup slack at SS over the whole block, +10.0 ps, on a register path inside the block (``u_probe.key_home[80]`` to ``u_probe.g_bank[1].address[2]``), and the worst port path keeps +19.2 ps (``load_tdest[0]`` to ``u_load.load_tready``, under the 440 ps budget).
Its worst hold slack at FF (+5.0 ps) is on a register path inside the block as well (``u_site.g_fill[12].entry[5]`` to ``u_site.tile_coords[293]``), not at a port.
The slacks by port in the table come from F15 sign-off's table of the worst path at each endpoint, so an input's figure is its worst over the endpoints at which its path is the worst one.

.. list-table:: Budgets and the slack that sign-off found inside them, ``func`` mode (slacks from F15 sign-off)
   :header-rows: 1

   * - ports
     - clock
     - budget outside the block
     - worst setup slack at SS
     - worst hold slack at FF
   * - ``load_tvalid``, ``load_tlast``, ``load_tdest``, ``load_tdata``
     - ``core_clk``
     - 440 ps input delay
     - 19.2 ps (``load_tdest[0]``)
     - 10.1 ps (``load_tdest[1]``)
   * - ``load_tready``
     - ``core_clk``
     - 440 ps output delay
     - 218.9 ps
     - 84.6 ps
   * - ``site_tvalid``, ``site_tlast``, ``site_tdata``
     - ``core_clk``
     - 400 ps input delay
     - 70.8 ps (``site_tvalid``)
     - 11.9 ps (``site_tdata[12]``)
   * - ``site_tready``
     - ``core_clk``
     - 400 ps output delay
     - 186.6 ps
     - 118.2 ps
   * - ``out_tvalid``, ``out_tlast``, ``out_tdata``
     - ``core_clk``
     - 440 ps output delay
     - 203.5 ps (``out_tdata[6]``)
     - 52.6 ps (``out_tdata[1]``)
   * - ``out_tready``
     - ``core_clk``
     - 440 ps input delay
     - 24.1 ps
     - 17.4 ps
   * - ``core_rst_n``
     - ``core_clk``
     - 440 ps input delay
     - 41.2 ps
     - 35.7 ps
   * - ``scan_in[7:0]``
     - ``core_clk``
     - 440 ps input delay
     - 94.5 ps (``scan_in[1]``)
     - 28.4 ps (``scan_in[2]``)
   * - ``ring_in_valid``, ``ring_in_data``
     - ``ring_clk``
     - 3.5 ns input delay
     - 6,011.3 ps (``ring_in_data[1]``)
     - 17.9 ps (``ring_in_valid``)
   * - ``ring_out_valid``, ``ring_out_data``
     - ``ring_clk``
     - 3.5 ns output delay
     - 6,156.2 ps (``ring_out_valid``)
     - 110.0 ps (``ring_out_data[5]``)
   * - ``ring_rst_n``
     - ``ring_clk``
     - 3.5 ns input delay
     - 6,077.2 ps
     - 70.8 ps

``scan_out`` is held at 0 in ``func`` (see "Scan"), so it has no ``func`` figure, and at three columns neither has ``out_tdata[31:24]``, which is constant.
The worst ``core_clk`` inputs keep only 19.2 ps (``load_tdest[0]``), 22.5 ps (``load_tvalid``) and 24.1 ps (``out_tready``) of setup at SS in F15, so the chip has to meet the 440 ps and 400 ps budgets as they stand, with no margin to borrow from the block.

Resets
------

Both resets are synchronous and active low: ``core_rst_n`` on ``core_clk`` and ``ring_rst_n`` on ``ring_clk``.
Each must be driven from a reset synchronizer on its own clock, with that clock running, and is timed with the budgets above.
``core_rst_n`` is registered once inside the block, so the core leaves reset one cycle after the pin, and a reset of one cycle is enough.
After every core reset the block clears its hash table, and ``load_tready`` rises in the 258th cycle after the reset ends.
After power-up both resets leave ``core_reset_seen`` set in ``STATUS``, and the host clears it before the first start.
The testbench applies core resets of one cycle, of three cycles and longer, and ring resets of one to four ring cycles.
Core resets of two cycles were not simulated.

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
- A layer starts at most four ``core_clk`` cycles after the later of its start write taking effect (the end of the idle cycle after the frame's sixth byte) and the end of any hash clear accepted before it. A later chunk's feature, hash or clear packet is offered only after that, for example from one ``ring_clk`` cycle after the ring master has taken back the start frame's last byte, and no sooner than 300 ``core_clk`` cycles after such a clear.
- While a layer runs, no packet of a later chunk may stand ahead of a weight packet that the running layer still needs.
- A weight packet is exactly 163 beats and goes to the bank that is not in use, once that bank is empty.
- The chunk's ``N`` sites are sent once for each of the ``G`` passes (up to 11), in the same order, in tiles of 1 to 16 sites, and the output stream returns ``G`` x ``N`` beats in that order, three channels to a beat.

A host that breaks the second or fourth rule leaves a pass waiting for weights behind a held beat, which sets ``load_order_error``, and only a core reset ends the layer.
One that breaks the third may have beats of the next chunk written before the layer starts, and the layer then reads them, with no flag set.

Tiles of 16 sites are what the throughput target assumes.
The sustained test takes 47,658 cycles in 16-site tiles, against a target of 57,750 at three columns, and 60,488 cycles in 4-site tiles (F15 sign-off, testbench ``workload`` run on RTL), so the host should fill its tiles.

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
     - reads 0x5CE0_0B03 in this build (array columns 3, column groups 11)
   * - 1
     - ``LAYER``
     - site count ``N``, group count ``G`` (1 to 11) and the ReLU enable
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

The ring's budget is 3.5 ns each way to the neighbouring engine, against the 10 ns ``ring_clk`` and counted from the mean ``ring_clk`` arrival at the registers (186.3 ps after the pin at SS, F15 sign-off).
Inside the block the output is registered, and ``ring_in_*`` feeds the node's decode and the output register directly.

.. list-table:: Ring figures (F15 sign-off, ``func``)
   :header-rows: 1

   * - figure
     - value
     - corner
   * - ``ring_out_*`` valid, after the mean ``ring_clk`` arrival (10 ns minus 3.5 ns, minus 27 ps of uncertainty, minus the 6,156.2 ps of slack)
     - 0.317 ns at most
     - SS
   * - ``ring_in_*`` to the capturing register, with its setup (from the 6,011.3 ps of slack)
     - 0.462 ns
     - SS
   * - hold slack at ``ring_out_*`` and at ``ring_in_*``, with minimum delays of 0
     - 110.0 ps and 17.9 ps
     - FF

Between two engines the output budget covers the hop wire, the ``ring_clk`` skew between them and the next engine's 0.462 ns, and the input budget covers the previous engine's 0.317 ns, the skew and the wire.
Both hold when the hop's wire delay, plus the time by which the upstream engine's ``ring_clk`` arrives after the downstream engine's, stays under 3.04 ns at SS (F15).
For hold, the budgets alone ask that the downstream engine's ``ring_clk`` arrive no later than the upstream engine's plus the hop's minimum wire delay, and F15's hold slacks at FF add about 0.13 ns to that.
Two F15 engines on one ring, timed through the F15 Liberty views, keep at least 84.4 ps of setup at SS and 34.9 ps of hold at FF over the whole top, and 173.5 ps of hold across the ring link at FF (``make check-views``).
A hop of about 100 um in a column is far inside the setup limit, so hold, which rests on the chip's ``ring_clk`` skew between neighbours, is the one to check.

Scan
----

Scan is mux-D with the kit's ``SDFH`` flops, and the chains are stitched by the flow after the clock tree (``flow/stitch.tcl``), in eight bands of equal flop count, within one, from north to south for ``core_clk`` and one chain for ``ring_clk`` ("Cutter-SCE specification", section "Clock gating and scan").
``scan_in[k]`` feeds chain ``k`` and ``scan_out[k]`` ends it.
No chain crosses a clock domain, so the block needs no lockup latch.

.. list-table:: Chains (F15 scan table)
   :header-rows: 1

   * - chain
     - clock
     - flops
     - data at ``scan_out``
   * - 0 to 2 and 4 to 6, each
     - ``core_clk``
     - 1,361
     - inverted
   * - 3 and 7, each
     - ``core_clk``
     - 1,362
     - true
   * - 8
     - ``ring_clk``
     - 90
     - true

The 10,980 flops are every register of the block.
Each flop's ``QN`` feeds the next flop's ``SI``, so a chain inverts once for each flop, and the chains of odd length return their data inverted.
The scan table lists every flop in shift order, and the pattern tool must read the final netlist, which has this order.

In ``shift`` mode ``scan_en`` is held at 1, both clocks run at 100 MHz, every clock gate is open through its test enable, and the scan ports have 3.5 ns budgets (F15 SDC, ``shift``).
A full load of the longest chain takes 1,362 cycles, 13.6 us.
In F15's sign-off the ``shift`` mode passes with setup +726.8 ps at SS, hold +5.0 ps at FF on the same register path as in ``func``, and ``scan_out`` output hold +62.0 ps at FF (``scan_out[6]``).
In ``func`` mode ``scan_en`` must be 0, and each ``scan_out`` passes an AND with the scan enable, so it stays at 0.
Joining the chains of several copies end to end crosses two clock trees, so the chip times or retimes those joins itself.

``scripts/scan_shift.py`` shifted a pattern through all nine chains of F15's final netlist (256 or 257 bits through each ``core_clk`` chain, 1,528 through the ``ring_clk`` chain) with no wrong bit.
No ATPG run has been made, so the fault coverage is not known, and sign-off's equivalence checks compare the netlists with ``scan_en`` at 0 and leave ``scan_out`` out.

Known weaknesses
----------------

These points come from the project overview ("Cutter-SCE", section "Known weaknesses") and from the figures above, where they concern the chip.

- OpenSTA does not match the name of the cloned gather root gate, ``clone_1_u_gather_root_gate/u_icg``, when it reads the SPEF back in the hierarchical database, so that gate's four clock nets get no parasitics (warnings STA-1648 and STA-1650) in the ECO, the final stage and the sessions that write the Liberty views. Sign-off's timing annotates every one of its 62,460 routed nets, the clock report renames the clone in its own session, and the views check, which reads the flat netlist, finds the Liberty arcs within 0.655 ps of it, so those figures are not affected.
- F15's hold at FF is +5.0 ps at sign-off, on a register path (``u_site.g_fill[12].entry[5]`` to ``u_site.tile_coords[293]``), just over the flow's 5 ps margin. F15 sign-off's hold slacks at the 1,004 RAM inputs are at least 26.2 ps at FF (``addr_in[7]`` of weight bank 1), at most 16.7 ps below the global route's estimate, against the 30 ps margin that the global route gave them (F12: 18.6 ps after a drop of up to 26.7 ps, by ``make ram-hold``, which was not run on F15). A chip check with a larger derate or other parasitics will show these paths as misses first.
- The ECO stage's buffer repair stays off (``ECO_BUFFERS`` = 0), because its router left violations on its own nets in F9. F15's ECO, like F11's and F12's, mended what routing left with Vt swaps only, so a later change that needs hold or slew buffers after routing has no routed fix yet.
- Paths at the RAMs are timed with typical views at every corner, with twice the cells' derate (10%). Since F11 the global route repairs the RAM inputs for hold to 35 ps on the estimate, which rests on an estimate of the RAM's hold time at FF, and the hand-off Liberty models carry the same estimate.
- The ``core_clk`` inputs keep 19.2 ps (``load_tdest[0]``), 22.5 ps (``load_tvalid``) and 24.1 ps (``out_tready``) of setup at SS in F15, so the port budgets have little margin. The flow and sign-off take different reference registers for the port budgets (5.5 ps apart at SS in F15, 15.4 ps in F12), and the ECO widens the port paths' margins by that offset.
- The idle ratio of 14.6% on F15's final netlist is 0.4 points inside the specification's 15%, so a later change that adds free-running flops or clock-tree buffers should be measured against it again. An idle engine's RAM power is known only in the kit's model, in which the RAMs dominate idle power (see "Power").
- F15's outputs give no current by strap, and the notes give F8's four-column figures for it.
- Sign-off's DRC deck ran on 82 of F15's 408 windows, and 26,402 markers in 15 rules that stock blocks break too were not judged. ASAP7 has no LVS deck, so sign-off traces the GDS's metal and vias to the cells' pins and extracts no device, and the RAMs are black boxes taken as their LEF pins.
- F15 was built from an empty build folder, sharing F14's databases through the clock tree, and its sign-off run found the database and the views already built. ``make signoff`` has run from an empty build folder to the end only on F12's design (F13), not on F15's.
- The ring chain of 16 engines has not been simulated (see "Control ring").
