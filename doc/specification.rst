Cutter-SCE specification
========================

Cutter-SCE computes one submanifold 3x3x3 convolution layer at stride 1 over a chunk of up to 512 active voxels with 8-bit local coordinates, 32 INT8 input channels and 32 output channels.
Features, hash entries and weights arrive on a 128-bit load stream, output sites arrive in tiles of up to 16 on the site stream, and requantized INT8 results leave on the output stream, one beat per site and column group of ``ARRAY_COLUMNS`` channels (three in this build).
The engine keeps no precomputed kernel map.
For every site and each of the 27 offsets it hashes the neighbour's coordinate, reads at most two slots of a 1,024-slot hash table, and feeds every neighbour it finds through a gather crossbar into an 8-row by ``ARRAY_COLUMNS``-column weight-stationary INT8 array.

The block is one flat ASAP7 macro, ``cutter_sce``, on one core clock of 1.125 GHz (888.9 ps) with ten SRAMs, and a byte-wide control ring on its own 100 MHz clock.
Sixteen of these engines sit in the inference chip beside its dense tensor cores, daisy-chained on the ring.
Everything seen at the ports and in the ring registers is given in the interface document, "Cutter-SCE interface", which this specification does not repeat.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - unit
     - module
     - job
   * - load
     - ``cutter_load``
     - decodes load packets, writes the feature and hash banks while no layer runs, writes the empty weight bank
   * - site
     - ``cutter_site``
     - site skid buffer and two 16-entry tile buffers, one filling while the other is probed
   * - probe
     - ``cutter_probe``
     - neighbour key, hash folds, four-bank issue, slot compare, hit list of the next offset
   * - gather
     - ``cutter_gather``
     - feature reads for each hit, crossbar from four banks to the array's 64-bit row input
   * - weight
     - ``cutter_weight``
     - weight bank pair, bank swap between passes, prefetch of the next offset's weights
   * - array
     - ``cutter_array``, ``cutter_pe``
     - 8 rows by ``ARRAY_COLUMNS`` INT8 multipliers with adder trees
   * - accumulator
     - ``cutter_accum``
     - 26-bit sums per site and column, two tile copies, each with its own scales and shifts
   * - requantizer
     - ``cutter_requant``
     - scale, shift, round half to even, saturate, ReLU, output stream
   * - sequencer
     - ``cutter_seq``
     - pass, tile and offset loops, start and done
   * - ring
     - ``cutter_ring``
     - ring node and registers on ``ring_clk``
   * - crossing
     - ``cutter_cdc``
     - start handshake, layer-shape capture, status synchronizers
   * - wrappers
     - ``cutter_sram_hash``, ``cutter_sram_data``, ``cutter_clock_gate``, ``cutter_sync``
     - the only modules that name kit cells or macros

The memories are the kit's ``fakeram7_256x34`` (four hash banks, 1,024 slots in all) and ``fakeram_256x128`` (four feature banks holding 512 voxels interleaved by voxel, and two weight banks).

Operation
---------

Passes and tiles
~~~~~~~~~~~~~~~~

A layer runs in ``G`` passes, one for each column group of ``ARRAY_COLUMNS`` output channels.
The full 32-to-32 layer at four columns has ``G`` = 8, and ``G`` is at most ceil(32 / ``ARRAY_COLUMNS``).
The host sends the chunk's ``N`` output sites once in every pass, in the same order, so the engine keeps no site list.
Each pass uses one weight bank while the host loads the next group into the other; the bank pointer and its rules are in the interface document, section "Weight banks".

Within a tile the engine walks the 27 offsets in a fixed order with ``x`` fastest, each component going -1, 0, +1 (offset 13 is the site itself).
For each offset the probe unit looks up the neighbour of every site in the tile, and every hit sends that neighbour's 32 features through the array, one quarter (8 channels) per cycle, against the offset's weights for the current column group.

Probe ahead and offset skip
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The probe unit runs one offset ahead of the array.
While the array works through the hits of one offset, the probe unit looks up the tile's keys for the following offsets until it finds one with hits.
The weight unit reads an offset's 32 x ``ARRAY_COLUMNS`` weights into the array's shadow registers from the cycle the offset's keys load, before its hits are known, and drops the fetch when the offset turns out to be empty (section "Weight fetch").
An offset without hits takes no array slot, and the hit list never holds more than one offset.
The second tile buffer lets the next tile's offset 0 follow this tile's offset 26 without waiting for sites.

Drain
~~~~~

After offset 26 of a tile, the tile's sums move to the drain copy of the accumulator together with the group's scales and shifts.
The requantizer works on one channel per cycle, so a tile of 16 sites drains in 16 x ``ARRAY_COLUMNS`` cycles (48 at three columns) while the next tile accumulates, and it sends one output beat per site.
It takes the scales from its accumulator copy and never from the weight bank, which may already be loading the next group.

Load order check
~~~~~~~~~~~~~~~~

A pass begins only once its weights have arrived in the other bank since that bank last served a pass, and the load stream is taken in order.
Feature, hash and clear beats are held while a layer runs, so one of them ahead of the weights that a pass needs stops the layer for good.
We flag that case rather than let it hang silently.
The sequencer marks a pass as due from the layer start, or from the end of the previous pass, until the pass begins.
The load unit sets ``load_order_error`` when a pass is due, the other weight bank is not ready, and the next beat of the stream is one that it must hold.
A weight packet whose last beat was taken in the cycle before counts as arrived, because its bank shows ready one cycle later.
The due mark follows the registered pass end, so it rises one cycle after the probe's own pass request and never before it.
The check ends in one register, fed from registers and the load pins through a few gates, and the flag reaches ``STATUS`` like the other error flags.

Convolution
-----------

The layer is the submanifold sparse convolution of "A Throughput-Optimized Accelerator for Submanifold Sparse Convolutional Networks" (section 2.4, "Submanifold Sparse Convolutional Networks") at stride 1 with a 3x3x3 kernel.
That work builds a rule table of input-output pairs before it computes (section 4.2, "Rule Table Generation Unit"), while this engine finds the pairs on the fly from the hash table.

Offset ``k`` (0 to 26) moves a site by ``dx = k mod 3 - 1``, ``dy = (k div 3) mod 3 - 1`` and ``dz = k div 9 - 1``.
A neighbour coordinate outside 0 to 255 on any axis is a miss.
Any other neighbour is found only through the loaded hash table (section "Hash folds"), as voxel ``v``.
For site ``s`` and output channel ``o``, with features ``f[v][i]`` and weights ``w[k][i][o]``, all signed 8-bit:

.. code-block:: text

   acc[s][o] = sum over offsets k with a found neighbour v, and over i = 0..31, of w[k][i][o] * f[v][i]
   out[s][o] = requantize(acc[s][o], scale[o], shift[o], relu)

The accumulator is 26 bits signed.
A site has at most 27 neighbours of 32 channels, so at most 864 products, and no product exceeds 128 x 128 = 2^14 in magnitude.
The sum therefore stays within 864 x 2^14 = 14,155,776, below 2^24, so it fits 25 bits signed and the 26-bit register has one bit to spare.
Sums cannot overflow, and no saturation is needed before the requantizer.

Hash folds
----------

A key is the packed coordinate ``c = {z, y, x}``, 8 bits each.
Two fixed XOR folds of ``c`` give its two slots.
The home fold gives 10 bits ``h``, and the home slot is ``h`` itself (bank ``h[1:0]``, row ``h[9:2]``).
The second fold gives 8 bits ``g``, and the second slot is row ``g`` of bank ``h[1:0] ^ 2``, slot index ``{g, h[1:0] ^ 2'b10}``.
The two slots of a key always lie in different banks.
Each output bit below is the XOR of the listed input bits.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - bit
     - ``x`` bits
     - ``y`` bits
     - ``z`` bits
   * - ``h[0]``
     - 0
     - 0
     - 0
   * - ``h[1]``
     - 1
     - 1
     - 1
   * - ``h[2]``
     - 5
     - 1
     - 2, 3, 4, 6
   * - ``h[3]``
     - 3, 6
     - 0, 2, 4, 6
     - 0, 7
   * - ``h[4]``
     - 3
     - 2, 5
     - 4, 6
   * - ``h[5]``
     - 1, 3, 7
     - 4
     -
   * - ``h[6]``
     - 0, 6
     - 1, 2, 4
     - 5
   * - ``h[7]``
     - 0
     - 1, 3, 6, 7
     - 1, 3, 7
   * - ``h[8]``
     - 2, 5
     -
     - 2, 5
   * - ``h[9]``
     - 4
     - 0, 3
     - 2, 5, 6
   * - ``g[0]``
     - 0, 7
     - 0, 6
     - 0, 1, 6, 7
   * - ``g[1]``
     - 0, 3, 4
     - 0, 1, 5, 6
     - 7
   * - ``g[2]``
     - 1, 5, 6
     - 2, 5
     - 0, 1, 2, 4, 5, 6
   * - ``g[3]``
     - 1, 4, 7
     - 3, 4, 5, 7
     - 3, 4, 5, 7
   * - ``g[4]``
     - 2, 4, 5
     - 0, 2, 6, 7
     - 0, 2
   * - ``g[5]``
     - 3, 7
     - 2, 7
     - 1, 2, 3, 6
   * - ``g[6]``
     - 2
     - 1, 2, 4, 5
     -
   * - ``g[7]``
     - 6
     - 3, 4
     - 0, 1, 3

Some worked values follow, for checking an implementation by hand.

.. list-table::
   :header-rows: 1

   * - ``(x, y, z)``
     - ``h``
     - ``g``
     - second slot
   * - (1, 0, 0)
     - 193
     - 3
     - 15
   * - (0, 1, 0)
     - 521
     - 19
     - 79
   * - (0, 0, 1)
     - 9
     - 149
     - 599
   * - (3, 5, 6)
     - 308
     - 249
     - 998

Why these folds
~~~~~~~~~~~~~~~

Lidar chunks are mostly surfaces, poles and small solid clusters, so the folds are chosen for those shapes rather than for random sets.
The bank bits are ``x[1:0] ^ y[1:0] ^ z[1:0]``, so a run of keys along any axis spreads evenly over the four banks and a tile of 16 keys in a row needs four cycles of home reads.
The home fold is one-to-one on the low five bits of any two axes, so an aligned 32 x 32 plane patch in any orientation gets 1,024 distinct home slots.
It is also one-to-one on an aligned 8x8x8 cube and on 16x16x4 boxes in every orientation.
The second fold is full rank on 8x8x4 boxes and on 16 x 16 planes in every orientation, and together the two folds have rank 18 of the 24 key bits.
The unit tests check each of these properties on the model.

Table builder
~~~~~~~~~~~~~

The table is built by the host, and the model and testbench use the same builder (``build_table`` in the reference model).
Keys are inserted in voxel order.
A new key goes to its home slot if that is empty, otherwise to its second slot if that is empty.
Otherwise it takes its home slot, and the key it displaces moves to its own other slot, displacing in turn whatever is there, until a key lands in an empty slot.
One insertion may displace at most 512 keys, and a chunk in which any insertion runs past that is reported as not placing, so the host splits it or moves it (see below).
In the placement study below the longest insertion took 53 displacements, and the builder placed every chunk that any assignment could place.

The table must satisfy one rule: a key is left in its second slot only while its home slot holds another key.
The builder keeps it without extra work.
A key is put in its second slot only when its home slot is occupied, either because the home slot was full on arrival or because another key displaced it from there.
Every step of an insertion fills a slot and never empties one, so an occupied home slot stays occupied (perhaps by a different key) for the rest of the build.
Any valid assignment can be brought to this form, by moving a key whose home slot is empty back home, so the rule costs no placements.

The rule lets the engine treat a key whose home slot is empty as absent, and it is needed because a key stored in its second slot behind an empty home slot would otherwise be lost whenever its second read is skipped (design review finding R2).
A hash clear (load type 3) invalidates all 1,024 slots before a new table is loaded, and every core reset starts the same clear (section "Resets").

Placement study
~~~~~~~~~~~~~~~

``python3 model/placement_study.py`` (about 30 seconds, fixed seed) places many chunks with the builder.
Planes are 16 x 8, 16 x 16 and 32 x 16 patches, sloped surfaces are height fields over the same patches in a random orientation, poles have a 2 x 2 cross-section, and each cell of the table is 150 random positions.
The last column lets the host move a chunk that does not place by up to three random translations (the local coordinates are the host's choice) before it splits the chunk.

.. list-table:: Share of chunks that place
   :header-rows: 1

   * - shape
     - 128
     - 256
     - 512
     - 512, up to 4 tries
   * - plane, normal ``z``
     - 100.0%
     - 96.0%
     - 69.3%
     - 98.7%
   * - plane, normal ``y``
     - 100.0%
     - 98.0%
     - 74.0%
     - 100.0%
   * - plane, normal ``x``
     - 100.0%
     - 100.0%
     - 90.0%
     - 100.0%
   * - slope 1/4
     - 100.0%
     - 100.0%
     - 72.7%
     - 98.0%
   * - slope 1/2 and 1/4
     - 100.0%
     - 98.7%
     - 78.7%
     - 100.0%
   * - slope 1 (45 degrees)
     - 98.7%
     - 95.3%
     - 62.0%
     - 95.3%
   * - slope 1 and 1/2
     - 100.0%
     - 98.7%
     - 68.0%
     - 97.3%
   * - pole along ``x``
     - 100.0%
     - 100.0%
     - 92.0%
     - 100.0%
   * - pole along ``y``
     - 100.0%
     - 88.0%
     - 70.7%
     - 98.7%
   * - pole along ``z``
     - 100.0%
     - 100.0%
     - 56.7%
     - 97.3%
   * - 8x8x8 cube, aligned (partial below 512)
     - 100.0%
     - 100.0%
     - 100.0%
     - 100.0%
   * - 8x8x8 cube, any position
     - 100.0%
     - 100.0%
     - 83.3%
     - 100.0%
   * - random in a 16^3 box
     - 100.0%
     - 100.0%
     - 79.3%
     - 99.3%
   * - random in 256^3
     - 100.0%
     - 100.0%
     - 71.3%
     - 82.7%

At 128 and 256 voxels nearly every chunk places.
At 512 voxels the table is half full and two slots per key cannot place every chunk.
Between one in ten and two in five surface and pole chunks then need a move, and after up to four tries 0 to 5% of them still need a split.
Random sets at 512 place about three times in four, and moves help them much less (83% after four tries).

The same run measures the bank balance of one offset's keys for tiles of 16 consecutive sites of 512-voxel chunks.
"Home" counts the cycles of home reads alone at one read per bank and cycle, and "both" the cycles when every key also reads its second slot.

.. list-table:: Probe cycles for one offset of a tile of 16 keys
   :header-rows: 1

   * - shape, site order
     - home, mean
     - home, share at 4
     - both, mean
     - both, share at 8
     - both, worst
   * - planes and gentle slopes (1/4, and 1/2 with 1/4)
     - 4.00
     - 98 to 100%
     - 8.00
     - 98 to 100%
     - 8
   * - poles, cubes
     - 4.00
     - 98 to 100%
     - 8.00
     - 98 to 100%
     - 8
   * - slopes 1, and 1 with 1/2, steepest axis first
     - 12.00
     - 0%
     - 16.00
     - 0%
     - 16
   * - the same, other in-plane axis first
     - 4.00
     - 100%
     - 8.00
     - 100%
     - 8
   * - random sets
     - 6.1
     - 2%
     - 9.5
     - 19 to 22%
     - 15

A run of 16 keys along one axis is always balanced.
A run along a 45 degree diagonal is not, because the low bits of ``u`` and ``u + c`` XOR to at most two values, so all 16 keys of the run fall into one or two banks.
The host must therefore order the sites of a steep surface along its other in-plane axis (or in 4 x 4 blocks), which restores four and eight cycles.

Probe and bank conflicts
------------------------

The probe unit issues up to four slot reads per cycle, one per hash bank.
It takes the tile's pending keys out of order to fill free banks, home reads first.
A key's second slot is read in the same cycle as its home slot whenever that bank is free, and both slots are compared at stage 4.
A second read that has to wait for its bank is a bank conflict, and only then may the path to the array be longer than nine stages.
Because of the table rule, a second read that has waited is not needed when the home read found the key or found the home slot empty.
A neighbour whose coordinate leaves 0 to 255 on any axis is a miss and reads nothing.
If both slots hold the key (which the builder never produces), the home slot's voxel is used.

The feature banks are conflict-free by construction.
A voxel's channels 0 to 15 sit in row ``{v[8:2], 0}`` and channels 16 to 31 in row ``{v[8:2], 1}`` of bank ``v[1:0]``.
Its two rows are read two cycles apart, so a bank is busy at most half the time and any order of hits sustains one hit every four cycles.

A RAM's read data is valid for one cycle only (the kit's model drives X whenever ``ce_in`` is low), so every stall is applied before a read is issued and never inside the pipeline.

Probe-to-array pipeline
-----------------------

From a key entering the probe unit to its first quarter entering the array there are exactly nine register stages when no bank is contended.
That is the most the design allows, and the path cannot be deepened.
A key found in its second slot takes the same nine stages, because both slots are read in the same cycle and compared at stage 4.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - stage
     - registered
     - where
   * - 1
     - neighbour key and home slot
     - probe unit
   * - 2
     - hash bank address and enable
     - at the hash bank pins
   * - 3
     - hash RAM read
     - hash bank
   * - 4
     - hit, voxel index and site of each hash bank's read, after the compare (the gather issue selects among the four banks)
     - probe unit
   * - 5
     - feature bank address, bank ``v[1:0]``, row ``{v[8:2], half}``
     - at the feature bank pins
   * - 6
     - feature RAM read
     - feature bank
   * - 7
     - 128-bit read data
     - in the channel beside the bank
   * - 8
     - selected 64-bit quarter after the 4:1 crossbar
     - at the array's south edge
   * - 9
     - row input of the array
     - array

Stage 8 carries the longest wire, from a bank channel to the array, and must stay under about 120 um.

Weight fetch
~~~~~~~~~~~~

The first hit of an offset needs the offset's weights in the shadow registers as its quarters enter the array, and the weight bank gives one row per cycle.
At four columns an offset has eight rows, and quarter ``q`` of its weights sits in rows ``2q`` and ``2q + 1``.
The fetch therefore reads row 0 at the latest in the cycle the offset's keys load, so that the row address is registered at stage 1 beside the keys, and then reads a row in every cycle.
A row is in the shadow registers three stages after its address.

.. list-table:: Weight rows against the first hit, four columns, fetch started with the keys
   :header-rows: 1

   * - quarter
     - rows
     - rows in the shadow registers at stage
     - quarter enters the array at stage
   * - 0
     - 0, 1
     - 4, 5
     - 9
   * - 1
     - 2, 3
     - 6, 7
     - 10
   * - 2
     - 4, 5
     - 8, 9
     - 11
   * - 3
     - 6, 7
     - 10, 11
     - 12

Row 7 arrives one stage before quarter 3 takes it, so the fetch has no slack.
Two things make that possible.
Each quarter's shadow weights become active as that quarter of the first hit enters the array, rather than all four with quarter 0.
The first hit may therefore go to the gather (stage 5) once the fetch reads row 4 in that cycle (row 2 at three columns), because every quarter's last row is then in place by the cycle before the quarter needs it.
A hit found in its first reads reaches stage 4 in exactly the cycle the fetch reads row 4.

The probe unit decides which offset the fetch serves.

* Whenever nothing holds the shadow registers, the fetch starts for the offset that the probe will load next, even before its tile has arrived, and passes to that offset's table when it loads.
  It needs the layer running and, between passes, the next group's bank to be ready.
* A table keeps the fetch for the three cycles its first reads take, and for good once it has a hit.
  If its first results (stage 4) show no hit, the fetch moves to the next offset in that same cycle.
* The oldest table with a hit and no weights takes the fetch from any other table, starting again at row 0.
  A hit that turns up only after its offset gave up the fetch comes from a key that waited for a hash bank, which the nine stages do not cover.
* Tables load at least four cycles apart, so no table needs the rows before the table ahead of it has seen its first results.
  A tile of 16 sites takes four cycles of home reads per offset anyway, so the sustained test loses nothing; small tiles are probed at one offset every four cycles.
* After a first hit has gone to the gather, no fetch starts for three cycles, so the rest of its rows follow without a gap and no shadow quarter is overwritten before it has become active.
  A scale read cannot fall in between, because the gather is busy with that hit and sends no tile end marker.
* The scale row keeps first claim on the read path, and a scale read holds a running fetch for one cycle.

One more stage would be lost in the hit list.
An empty offset whose last results reach stage 4 one cycle before the next offset's first results would still be at the head of the hit list in that cycle, so the table of an offset that has no hit left is freed at the edge that takes its last results.
The tile end marker is the only exception.
When the table of offset 26 turns out empty, it hands the marker to the next older table of its tile, if one is still busy, and leaves, and an older table that takes the marker in the cycle of its own last results has to stay to send it.
No other table is held, in particular not for a younger table that carries the marker and has hits.
For example, in a tile whose sites find neighbours only at offset 26, the empty table of offset 25 leaves at the edge that takes its last results, and the first hit of offset 26 goes to the gather from the stage 4 register and enters the array at stage 9.

Latency check
~~~~~~~~~~~~~

The assertion ``probe_to_array`` in ``cutter_probe`` follows every key from stage 1 to the edge at which the first quarter of its hit enters the array.
A key that met no conflict must arrive by stage 9.
A bank conflict may make it later, but only by what the conflict costs:

* one stage for every cycle its home read waited for its hash bank, and three for a deferred second read,
* one stage for every cycle from the load to stage 3 in which the weight bank was busy elsewhere, with a scale read or with the rows that follow another offset's first hit,
* when its hit reaches stage 4 after its offset has given up the weight fetch, ``READY_ROW`` + 1 stages (five at four columns, three at three) in place of the weight bank's, because the fetch starts again at row 0.

Section "Weight fetch" explains why only a key that met a conflict can find its offset without the fetch, so for any other key that is a failure.
A hit that finds work ahead of it is queued rather than late and is not checked.
That is a busy gather slot, a stored or lower-bank hit of its offset, or an older offset that is still probing, holds hits or carries a tile end, all seen at stage 4, and later another hit of its offset that the site order sends first.
In the bench runs at four columns the check follows 870 keys: 489 arrive at stage 9, and 381 later, each exactly at its bound but two, which arrive three stages early.
In the workload, 272 of its 592 checked keys are late, up to stage 16, mostly first hits whose offset had given up its fetch.
The cover ``probe_to_array_reached`` counts the keys that were checked.
For every hit, ``uncontended_quarter`` in ``cutter_gather`` checks the three stages from the feature bank pins to the array's south edge, and ``first_hit_rows`` in ``cutter_probe`` checks that no scale read falls among the rows that follow a first hit.

Data layout
-----------

The bit-level layouts are in the interface document and are not repeated here: features, hash entries and weight rows in section "Data layout", the load packets in section "Load stream", site beats in section "Site stream" and output beats in section "Output stream".
In short, a weight bank holds one column group, 2 x ``ARRAY_COLUMNS`` rows per offset (row ``8k + 2q + h`` holds half ``h`` of quarter ``q`` of offset ``k`` at four columns), and row 54 x ``ARRAY_COLUMNS`` holds each column's scale and shift.
A group uses 217 of the 256 rows at four columns and 163 at three.

Array and accumulators
----------------------

Each array row's input byte is broadcast to the ``ARRAY_COLUMNS`` PEs of that row.
A PE holds four active and four shadow weights (one per quarter), multiplies, and registers the product.
Each quarter's shadow weight becomes active as that quarter of an offset's first hit enters the array.
A PE forms its product as two 8 x 4 partial products, each column sums the partial products of its eight rows in three adder stages, and a quarter adder sums the four quarters of a hit.
The accumulator adds the hit's sum into its site's 26-bit register in four stages: read the row, add the low half, add the high half with the carry, and write back.
A site has at most one hit per offset and its hits are at least four cycles apart, so no forwarding is needed.

Requantizer
-----------

For each output channel the requantizer takes the 26-bit sum ``acc``, the channel's unsigned 16-bit ``scale`` and its ``shift`` (0 to 63):

#. ``P = acc x scale``, a signed product of at most 41 bits (``|acc| < 2^24``, ``scale < 2^16``).
#. ``q = floor(P / 2^shift)`` and ``r = P - q x 2^shift``, so 0 <= ``r`` < 2^shift.
   If ``shift`` > 0, ``q`` is incremented when ``r > 2^(shift-1)``, or when ``r = 2^(shift-1)`` and ``q`` is odd.
   This is division by 2^shift rounded to the nearest integer with ties to even, for both signs.
   A shift of 0 leaves ``P`` unchanged.
#. ``q`` is saturated to -128 to 127.
#. With ReLU enabled, negative results become 0.

.. list-table:: Worked examples
   :header-rows: 1

   * - ``acc``
     - ``scale``
     - ``shift``
     - ReLU
     - exact quotient
     - result
     - note
   * - 3
     - 1
     - 1
     - off
     - 1.5
     - 2
     - tie, rounds up to even
   * - 5
     - 1
     - 1
     - off
     - 2.5
     - 2
     - tie, rounds down to even
   * - -3
     - 1
     - 1
     - off
     - -1.5
     - -2
     - negative tie, away from zero
   * - -5
     - 1
     - 1
     - off
     - -2.5
     - -2
     - negative tie, toward zero
   * - -1
     - 1
     - 1
     - off
     - -0.5
     - 0
     - negative tie to zero
   * - 7
     - 3
     - 2
     - off
     - 5.25
     - 5
     -
   * - 13
     - 3
     - 3
     - off
     - 4.875
     - 5
     -
   * - 123,456
     - 1,000
     - 20
     - off
     - 117.74
     - 118
     -
   * - 1,000
     - 1
     - 2
     - off
     - 250
     - 127
     - saturates high
   * - -1,000
     - 1
     - 2
     - off
     - -250
     - -128
     - saturates low
   * - -1,000
     - 1
     - 2
     - on
     - -250
     - 0
     - ReLU after saturation
   * - 300
     - 1
     - 2
     - on
     - 75
     - 75
     -

The requantizer is pipelined over seven stages, one channel entering each cycle: the operand select (stage 0), the sixteen partial products of ``acc x scale`` reduced by carry-save adders to four rows (1), then to two rows and the low piece of their sum (2), the middle piece (3), the high piece and the whole product (4), the arithmetic shift with its round and sticky bits (5), and rounding, saturation and ReLU (6).
A site is issued only when its output beat has a queue entry reserved, so the pipeline never stalls.

Throughput
----------

Cycles per hit
~~~~~~~~~~~~~~

A hit takes four cycles in the array, one quarter voxel per cycle, and produces ``ARRAY_COLUMNS`` output channels.
A full 32-to-32 layer therefore costs 4 x ceil(32 / ``ARRAY_COLUMNS``) cycles per hit, 32 at four columns and 44 at three.
The cycle target scales the same way, 42,000 at four columns and 57,750 at three.

Sustained test
~~~~~~~~~~~~~~

The sustained test is defined as follows.

* Chunk and sites: the 128 voxels of ``sustained_chunk()`` in the reference model, which are also the 128 output sites in the same order.
  It is a 16 x 8 surface patch in ``x`` and ``y`` at origin (40, 96, 20) that rises by one voxel in ``z`` between columns 7 and 8.
  In the two edge rows the step is filled (column 8 holds both heights) and column 15 is absent, so every row has 16 sites and forms one tile.
  The patch has 1,024 hits, 8.0 per site.
* Layer: the full 32-to-32 layer, ``G`` = 11 at three columns (8 at four), with random features and weights, because the run's activity also gives the full-load power.
* Before start: features, hash entries and group 0's weights are loaded.
  Each later group is loaded during the pass before it, and ``out_tready`` stays high.
* Count: the number of the core clock cycle in which the last output beat is transferred minus the number of the first cycle after the start in which ``site_tready`` is high.
* Target: at most 42,000 x ``G`` / 8 cycles, on RTL and on the final netlist, which is 57,750 at three columns and 42,000 at four.

A surface patch is the common lidar case and the hardest one here, because most of its offsets are empty.
A tile of this chunk has 11 to 14 empty offsets, 98 per pass.
Offsets 9 to 17 (``dz`` = 0) hold 14 to 16 hits in every inner tile, and offsets with ``dz`` = -1 or +1 hold 0 to 2 hits each from the step.

.. list-table:: Sustained chunk, per tile (one row of the patch per tile)
   :header-rows: 1

   * - tile
     - hits
     - offsets with hits
     - empty offsets
   * - 0
     - 97
     - 13
     - 14
   * - 1
     - 139
     - 16
     - 11
   * - 2 to 5
     - 138 each
     - 15
     - 12
   * - 6
     - 139
     - 16
     - 11
   * - 7
     - 97
     - 13
     - 14

Expected count
~~~~~~~~~~~~~~

The array work alone is 1,024 hits x 32 cycles = 32,768 cycles.
The rest is array idle time while the probe looks for the next offset with hits, mostly at tile changes, plus the start and the final drain.

Probing costs more than the array gaps suggest.
A key that is absent needs both of its slots read, so a tile of 16 keys needs at least eight cycles per offset if every key reads both slots (16 home reads and 16 second reads over four banks).
If the probe drops a second read that has waited whenever the home read already settled the key (found it, or found the home slot empty), an offset takes about four to five cycles, because in a chunk of 128 voxels only about one home slot in eight is occupied.

``model/placement_study.py`` also runs a cycle estimate of the probe-ahead scheme.
It assumes that an offset's array work can begin 12 cycles after its first probe read (first hit known at stage 4, then eight weight rows into the shadow registers), that the probe waits for the array to take a hit list before it looks beyond it, 21 cycles from start to the first full tile, and 75 cycles of final drain.
These are estimates, not measurements of the RTL.

.. list-table:: Estimated layer cycles, ``G`` = 8, four columns
   :header-rows: 1

   * - chunk
     - hits
     - every key reads both slots
     - second read only when needed
   * - sustained chunk
     - 1,024
     - 40,912
     - 38,530
   * - sustained chunk, one tile buffer
     - 1,024
     - 42,046
     - 39,664
   * - sustained chunk, no offset skip
     - 1,024
     - 45,352
     - 45,352
   * - flat 16 x 8 patch
     - 1,012
     - 38,972
     - 34,568
   * - 16 x 8 patch, slope 1/4 in ``x``
     - 1,012
     - 37,908
     - 35,231

We expect about 38,500 to 41,000 cycles for the sustained test against the target of 42,000, with the lower figure only if the probe drops settled second reads.
The flat patch lands at 34,600 to 39,000, so the step in the sustained chunk costs about 2,000 to 4,000 cycles by scattering single hits over the ``dz`` = -1 and +1 offsets, each of which must wait for its own probe and weight fetch.
The estimate moves by about 400 cycles for each cycle of array lead, so the workload run on RTL is the figure that counts.

Measured count
~~~~~~~~~~~~~~

At three columns, the build's size, the ``workload`` run measures 47,658 cycles, 83% of the target of 57,750, of which 45,056 are array work (1,024 hits x 44 cycles).
The figures below and the estimate above are for four columns, where the run measures 35,014 cycles, 83% of the target and below the estimate, because the probe issues a key's second read in the same cycle as its home read whenever that bank is free and drops a second read that has waited once the home slot has settled the key.
Before the weight fetch started with an offset's keys it took 35,614 cycles.
The estimate above still assumes the older 12-cycle weight lead, and is kept as the planning figure.

Loading tables at least four cycles apart costs small tiles time, because each empty offset then takes four cycles instead of about two.
In a scratch run the sustained chunk sent in tiles of four sites took about 44,300 cycles (40,640 before the change, 44,039 after R24), over the target, while tiles of 8, 12 and 16 sites stayed below it (36,804, 35,880 and 35,014).
The requirement's sustained test uses tiles of 16 sites, so its target holds, and the bench's ``workload`` run prints the four-site figure (``small_tile_cycles``, 44,039 cycles at four columns and 60,488 at three) without a bound.

Without offset skip, every empty offset holds the array for the eight-cycle weight prefetch, and the same chunk needs about 45,400 cycles, over the target under either probe policy.
With one tile buffer, the next tile's sites arrive only after the last offset has been probed, which costs about 1,100 cycles over the layer (39,700 or 42,000 in all).
Offset skip is therefore needed in every case, and the second tile buffer is needed whenever every key reads both slots (design review findings R4 and R5).

Array columns
~~~~~~~~~~~~~

``ARRAY_COLUMNS`` is a package parameter, planned at 4 and built at 3 (see "Array columns and size").
A weight bank holds 54 x ``ARRAY_COLUMNS`` + 1 rows for one group, which is 163 rows at three columns, 217 at four and 271 at five.
Five columns do not fit the 256-row bank, so the usable range is 3 to 4.
If the first synthesis calls for five columns, the planned size is corrected instead.
At three columns ``G`` runs to 11, so the ring's ``G`` field is 4 bits.

The reference model reads ``ARRAY_COLUMNS`` from ``rtl/cutter_pkg.sv``, the testbench cases are generated from the model, and the testbench imports the package, so a build at three columns needs only the package changed and the cases generated again.
The workload run then prints ``FIGURE column_groups`` with ``G`` = ceil(32 / ``ARRAY_COLUMNS``), and the sign-off goal holds ``sustained_cycles`` x 8 / (42,000 x ``G``) to at most 1.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - notes
   * - ``core_clk``
     - 888.9 ps (1.125 GHz)
     - 10 ns
     - all stream ports, banks, array
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - asynchronous to ``core_clk``

Timing is closed at SS (0.63 V, 100 C) with 27 ps of setup and 8 ps of hold uncertainty, and hold is also met at FF (0.77 V).
In ``shift`` mode both clocks run at 100 MHz with ``scan_en`` at 1, and ``scan_en`` must be 0 in ``func``.

Resets
------

Both resets are synchronous and active low: ``core_rst_n`` on ``core_clk`` and ``ring_rst_n`` on ``ring_clk``.
The core reset is registered once at the top before it fans out to the units, because the pin's input delay leaves too little of the cycle to reach every register, so the core leaves reset one cycle after the pin does.
The stream ready and valid registers and the RAM enables take the pin and the registered copy together, so they stop at the pin's first low edge and leave reset with the units, even after a pulse of one cycle.
What each reset does alone, to the ports, the banks, the bank pointer and the ring, is specified in the interface document, section "Resets".
The feature bank contents are kept through a core reset, and both weight banks are marked empty.
The hash table is not kept: every core reset starts a clear of all 256 rows of every hash bank, and the load stream stays stopped and no layer starts until it has ended.
A clear that was cut by the reset would otherwise leave old entries in its upper rows, and an old entry can match the neighbour of a site that is empty in the next chunk.

Clock-domain crossings
----------------------

Only a few signals cross between ``ring_clk`` and ``core_clk``.

* Start is a four-phase request and acknowledge.
  The core captures ``N``, ``G`` and the ReLU enable when the synchronized request arrives and ignores later ring writes until the layer ends.
  These fields cross as data, held stable because the ring ignores writes to ``LAYER`` while busy.
* A core reset sets a reset-seen flag in the core that stays set until the ring side acknowledges it through its own four-phase handshake.
  So even a core reset of a few cycles, shorter than a ``ring_clk`` period, is seen by the ring, which then drops a pending start and sets ``core_reset_seen``.
  A start written while this handshake runs is refused, so it is never lost without a trace.
* Busy, done and the error flags return through synchronizers, and the ring reads them as levels.

The handshakes and flags go through ``cutter_sync``, and every crossing path is bounded by ``set_max_delay`` of one core period (0.8889 ns).

Clock gating and scan
---------------------

Clock gates are ASAP7 ICG cells behind ``cutter_clock_gate``, with the test enable on ``scan_en``.
Root gates sit next to the clock root and stop the array, gather, accumulator, requantizer, probe and load clocks whenever that unit has no work.
Leaf gates inside each unit follow the register enables.
Only valid bits, state machines, counters and synchronizers run free, and they must stay under 10% of the flops, so at least 90% of the flops sit behind a clock gate.

Scan is mux-D with the kit's ``SDFH`` flops, swapped in and stitched by the flow's own odb scripts, because ``scan_replace`` does not work on ASAP7.
There are nine chains: chains 0 to 7 on ``core_clk`` and chain 8 on ``ring_clk``.
No chain crosses a clock domain, so no lockup latch is needed, and no chain ends on a synchronizer's first stage.

Floorplan
---------

Outline and cell count
~~~~~~~~~~~~~~~~~~~~~~

The table below is the plan's estimate.
The first synthesis replaced it (see "First synthesis" below), and the outline is fixed at RTL freeze.
The block was sized for about 48,000 cells as placed.
Hold buffers (the RAM inputs alone may take five each), scan and the clock tree come on top of synthesis, so the first synthesis should land near 41,000 to 44,000 cells.
Utilization is standard-cell plus macro area over core area, 46% on the synthesized netlist, with width over height about 1.4.

.. list-table::
   :header-rows: 1

   * - item
     - area
     - basis
   * - standard cells
     - 7,500 um2
     - a scan flop is 0.36 um2, a typical gate 0.06 to 0.13 um2
   * - hash banks
     - 1,500 um2
     - 4 x 8.93 x 42.0 um
   * - feature and weight banks
     - 8,427 um2
     - 6 x 16.72 x 84.0 um
   * - total
     - 17,430 um2
     -
   * - core at 46%
     - 37,900 um2
     - 17,430 / 0.46
   * - outline
     - 230 x 165 um
     - width sqrt(1.4 x 37,900), height 37,900 / 230

First synthesis
~~~~~~~~~~~~~~~

ORFS synthesis at the SS corner, with the settings of ``flow/config.mk`` (no Yosys ABC pass, an empty adder map, LVT first), gave 62,068 standard cells and 8,420 um2 of cells for the first RTL of four columns (run P2 in ``runs/``).
After the RTL was pipelined for the clock (run P3) it gives 61,680 cells and 8,642 um2, 1.4 times the planned 41,000 to 44,000, and placement holds 60,761 cells against the estimate of 48,000.
The count depends on the synthesis settings, which is why the review finding R14 kept the ``cells`` setting as a ceiling.
An earlier estimate of about 48,000 cells for the same RTL mapped by ABC was not borne out: ABC's area script gave 63,574 cells and the kit's adder map 60,308 (runs P5 to P7).

The outline follows from the synthesized areas.
In run P3 cells and RAMs take 8,642 + 9,927 = 18,569 um2, so 46% utilization asks for a core of 40,370 um2.
At 1.4:1 and snapped to rows and sites that is 237.708 x 169.830 um, and the die adds four rows on each side for the pins, 239.868 x 171.990 um.
The outline moves with the RTL until RTL freeze.
A RAM of 84 um is half the core height, so the RAM row and the logic band above it are each about 84 um tall.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 7a9e0d9, the last commit that changed ``rtl/``.
It sets ``ARRAY_COLUMNS`` to 3 (commit 0422d4e, see "Array columns and size") and tightens the latency assertion in ``cutter_probe`` (commit 052631b, design review R35), which synthesis leaves out.
Its synthesis with the settings of ``flow/config.mk`` (Yosys's pass list with ``-noabc``, an empty adder map, ABC's speed script, LVT first) gives 53,361 standard cells of 7,443 um2, and with the RAMs' 9,927 um2 that is 17,370 um2.
At 46% utilization and 1.4:1, snapped to rows and sites, the core is 230.040 x 164.160 um (1.401:1), and the die, with eight rows on each side for the pins, is 234.360 x 168.480 um (39,485 um2).
The same RTL before the assertion change synthesized to 54,043 cells (run P5), because ABC maps a netlist whose names and order differ slightly differently.
From the freeze on, the floorplan takes this core and die as fixed figures and reports the utilization that they give, so a later netlist change does not move the outline.
The margin is eight rows because it must be a multiple of the M4 pitch, so that every RAM pin lies on an M4 track (run F1 in ``runs/``).
The frozen core stands in ``flow/config.mk`` (``FROZEN_CORE_WIDTH`` and ``FROZEN_CORE_HEIGHT``), and the floorplan keeps it, with the same margin, for any later netlist and logs the utilization that the netlist gives in it.
The floorplan check still holds that utilization and the aspect ratio to the targets above, and the outline to the frozen figures.
Sign-off holds the outline to the freeze as well, with a die of 39,480 to 39,490 um2, a core of 37,760 to 37,767 um2 and 1.400 to 1.403 wide over high.
A later RTL change needs a reason from a report, a review finding or a failing test, written in its commit message.
The one change since is commit 8904514, which mends three faults that failing tests showed (design review R41 to R43) and keeps the outline; its synthesis gives 53,406 standard cells, 46.0% utilization in the frozen core at the floorplan.

The four-column RTL was frozen before at commit 48630dc (core 237.978 x 169.830 um, die 242.298 x 174.150 um) and signed off in run F8, and it stays buildable from that commit.

Array columns and size
~~~~~~~~~~~~~~~~~~~~~~

``ARRAY_COLUMNS`` moves the size most, and the requirement sets it within 3 to 4 to come nearest the planned 48,000 placed cells, with the cycle target scaling as 42,000 x ceil(32 / ``ARRAY_COLUMNS``) / 8.
The first decision kept four columns because the sustained test took about 48,000 cycles at three columns, which it compared with the four-column figure of 42,000.
At three columns the target is 57,750 cycles, so that comparison was wrong.

We then built three candidates side by side through detailed placement with the flow as it stood (runs P5 to P7 in ``runs/``).

.. list-table::
   :header-rows: 1

   * - candidate
     - placed cells
     - setup WNS at SS, placed (ps)
     - sustained cycles, target
   * - four columns, present recipe (F8)
     - 61,979
     - +12.0
     - 35,014 of 42,000
   * - three columns, present recipe (P5)
     - 54,168
     - -4.3
     - 47,658 of 57,750
   * - four columns, kit adder map (P6)
     - 61,221
     - -98.0
     - 35,014 of 42,000
   * - three columns, kit adder map (P7)
     - 52,984
     - -51.9
     - 47,658 of 57,750

The kit's full adder is slow at SS, so the adder map buys about 1,500 cells at the cost of the array's timing, and ABC's area script gave more cells, not fewer.
We build three columns with the present recipe.
That is 7,811 placed cells fewer than four columns and still 13% over the estimate, which is reported as it is.
Its one miss at placement is the wire from the ``core_rst_n`` pin on the west edge to ``out_tvalid`` at the east edge, which met by 10.9 ps in F8's sign-off at four columns.

At three columns an output beat carries three channels, a layer has up to 11 column groups and a weight group has 163 rows.
The sustained test takes 47,658 cycles on RTL, 83% of its target, and the throughput goal holds ``bench_sustained_cycles * 8 / (42000 * bench_column_groups)`` at most 1.0, so the same goal serves either column count.

Macros
~~~~~~

The kit's RAMs have every pin on M4 along their left edge and keep their layer directions, so only R0 (pins west) and MY (pins east) are used.
A RAM of 84 um is more than half the core height of 165 um, so no RAM can stand above another.
All ten stand in one row along the south edge, in pairs that face each other across a channel (about 15 um between data banks and 8 um between the hash stacks).

.. list-table::
   :header-rows: 1

   * - from the west edge
     - macros
   * - about 10 to 36 um
     - hash banks 0 and 2 stacked (MY), channel, hash banks 1 and 3 stacked (R0)
   * - about 46 to 95 um
     - feature banks 0 (MY) and 1 (R0)
   * - about 105 to 154 um
     - feature banks 2 (MY) and 3 (R0)
   * - about 164 to 213 um
     - weight banks 0 (MY) and 1 (R0)

Units and pins
~~~~~~~~~~~~~~

The logic fills the band above the RAM row.
The load, site and probe units sit at the west end beside their pins and the hash banks.
The gather crossbar and the array sit over the feature pairs in the centre, and the accumulators, requantizer and output registers sit at the east end next to the weight pair and the output pins.
The bank read registers stand in the channels, and the clock root and root gates sit below the ``core_clk`` pin at the north centre.
Global placement would leave the channels empty, so the flow sets each read register in the channel row of its read pin, and the crossbar registers (stage 8) in a column just above the RAM row midway between the feature channels.
The RAMs' read pins lie in their lower 37 um, so the stage 8 wire of the lowest pins is about 120 um in this floorplan (run T2 in ``runs/``).
The centre above the feature channels is the congestion point, where 512 bits of feature read data and 128 bits of weights meet the array and cross the hash crossbar's return paths.

The block has 244 pins.
The load and site streams (179 pins) are on the west edge, the output stream on the east edge, ring in on the north edge and ring out on the south edge toward the next engine.
Signals route on M1 to M7, and M8 and M9 carry power only.

Power grid
----------

M1 and M2 carry the standard-cell rails.
M5 and M6 carry straps that also cross the RAMs to reach their M4 supply pins, and M8 and M9 form the top mesh, with the block's supply pins on M9.
Static IR drop must stay within 2.5% per rail, analysed with 2.5 mW for each 256x128 RAM and 1.2 mW for each 256x34 RAM at full rate (19.8 mW for the ten RAMs).
The block is one flat level, so the 2.5% is not shared with a level below it.

Timing budget
-------------

At SS a core cycle of 888.9 ps leaves about 700 ps of logic, after 27 ps of uncertainty, about 105 ps of scan-flop overhead, and 5% derates on the clock and data paths.
The RAMs have only a typical timing view, so their arcs carry a 10% derate, about 240 ps from clock to read data.
The stages expected to be worst are stage 8 (the crossbar wire), the accumulator read-modify-write, and the root gates' enables, which arrive at a gate early in the clock tree.

Every stream port is registered right at the pin, because the port budgets leave about 400 ps inside the block.

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside the block
     - clock
   * - ``load_*``
     - 440 ps input delay
     - ``core_clk``
   * - ``site_*``
     - 400 ps input delay
     - ``core_clk``
   * - ``out_*``
     - 440 ps output delay
     - ``core_clk``
   * - ``ring_in_*``, ``ring_out_*``
     - 3.5 ns input and output delay, to the neighbouring engine
     - ``ring_clk``

Power and cell mix
------------------

During dense layers the chip leaves most engines idle, and the package power budget counts them.
With clocks running and no tile in flight, standard-cell power must be at most 15% of the full-load standard-cell power of the sustained test, both measured from testbench activity.
The gated-flop share above (at least 90%) is what makes that possible.

LVT is the base cell type, and SLVT cells may make up at most 28% of the cells.

Reference model
---------------

``model/cutter_model.py`` is the bit-exact reference model (Python 3.11, standard library only).
It reads ``ARRAY_COLUMNS`` from the RTL package.
It holds the folds, the table builder, the lookup as the engine does it (both slots, valid bit and coordinate compare), the requantizer and the layer, and it produces every load packet, site beat and output beat in the interface document's layouts.
The testbench imports it for its expected values.
``python3 -m pytest tests/test_model.py`` runs its unit tests in about a second, and ``python3 model/placement_study.py`` prints the placement, bank-balance and cycle-estimate tables above.

References
----------

* Y.-H. Lai, "A Throughput-Optimized Accelerator for Submanifold Sparse Convolutional Networks", master's thesis, 2023: section 2.4, "Submanifold Sparse Convolutional Networks", for the convolution, and sections 4.2 to 4.4 ("Rule Table Generation Unit", "Gather Unit and Scatter Unit", "Computation Unit") for the rule-table, gather and systolic-array scheme that this engine replaces with per-offset hash probes.
* "Cutter-SCE interface", sections "Data layout", "Load stream", "Weight banks", "Site stream", "Output stream" and "Resets".
* "Cutter-SCE design review", the table of findings R1 to R16.
