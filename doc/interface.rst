Cutter-SCE interface
====================

Cutter-SCE is seen from outside through three AXI4-Stream ports on the core clock, a byte-wide control ring on its own clock, and the scan ports.
This document gives everything that is visible at those ports and in the ring registers, so that a testbench can be written from it alone.
The arithmetic that produces the output values is given in the specification (sections "Convolution", "Hash folds" and "Requantizer").

In this document ``C`` is the number of array columns (``ARRAY_COLUMNS``) and ``GMAX`` is ceil(32 / ``C``).
This build has three columns, so ``C`` is 3 and ``GMAX`` is 11, and the ``ID`` register reads ``0x5CE0_0B03``.
A build with four columns would have ``GMAX`` 8, 217-beat weight packets and ``ID`` ``0x5CE0_0804``, and a host can tell the two apart by ``ID[7:0]``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 888.9 ps in function mode
   * - ``core_rst_n``
     - in
     - 1
     - core
     - synchronous reset of the core, active low
   * - ``load_tvalid``, ``load_tlast``
     - in
     - 1
     - core
     - load stream
   * - ``load_tdest``
     - in
     - 2
     - core
     - packet type (see "Load stream")
   * - ``load_tdata``
     - in
     - 128
     - core
     - load stream data
   * - ``load_tready``
     - out
     - 1
     - core
     - load stream ready
   * - ``site_tvalid``, ``site_tlast``
     - in
     - 1
     - core
     - site stream, ``site_tlast`` closes a tile
   * - ``site_tdata``
     - in
     - 32
     - core
     - one output site ``{8'b0, z, y, x}``
   * - ``site_tready``
     - out
     - 1
     - core
     - site stream ready
   * - ``out_tvalid``, ``out_tlast``
     - out
     - 1
     - core
     - output stream, ``out_tlast`` closes a tile
   * - ``out_tdata``
     - out
     - 32
     - core
     - results of one site and one column group
   * - ``out_tready``
     - in
     - 1
     - core
     - output stream ready
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 10 ns, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring
     - synchronous reset of the ring node, active low
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ring
     - ring bytes from the previous engine
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ring
     - ring bytes to the next engine
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 9
     -
     - scan chain inputs, chains 0 to 7 on ``core_clk``, chain 8 on ``ring_clk``
   * - ``scan_out``
     - out
     - 9
     -
     - scan chain outputs (driven low until scan insertion)

Every stream input and output is registered at the pin.
The streams follow AXI4-Stream: a beat is transferred in a cycle in which both ``tvalid`` and ``tready`` are high, and a source keeps its beat stable while ``tready`` is low.
``scan_en`` must be low in function mode.

Data layout
-----------

A voxel has 32 signed 8-bit input channels.
A coordinate is packed as ``c = {z, y, x}``, 8 bits each, so ``c[7:0]`` is ``x``.
The chunk holds up to 512 voxels, numbered 0 to 511.
Voxel ``v`` is stored in feature bank ``v[1:0]`` at rows ``{v[8:2], 0}`` (channels 0 to 15) and ``{v[8:2], 1}`` (channels 16 to 31), channel ``i`` of a row in byte ``i mod 16``.

The hash table has 1,024 slots.
Slot ``s`` is row ``s[9:2]`` of hash bank ``s[1:0]``.
An entry is 34 bits, ``{valid, z, y, x, voxel[8:0]}`` from bit 33 down to bit 0.

A weight bank holds one column group of ``C`` output channels.
For offset ``k`` (0 to 26), input channel ``i`` (0 to 31) and column ``j`` (0 to ``C`` - 1), let ``n = C * i + j``.
The weight byte sits in row ``2 * C * k + n / 16``, byte ``n mod 16``, as a signed 8-bit value.
Row ``54 * C`` (162 in this build) holds the requantizer settings: for column ``j``, bytes ``4j`` and ``4j + 1`` hold the unsigned 16-bit scale (low byte first), byte ``4j + 2`` holds the shift in bits 5 to 0 (bits 7 and 6 are ignored), and byte ``4j + 3`` is zero.
Column ``j`` of group ``g`` computes output channel ``C * g + j``.
Where that channel does not exist (column 2 of group 10 in this build), the host sends zero weights and a zero scale for it, so its output byte is zero.
The engine computes that column like any other and does not force the byte to zero.

Offset ``k`` moves a site by ``dx = k mod 3 - 1``, ``dy = (k / 3) mod 3 - 1`` and ``dz = k / 9 - 1``, so ``x`` changes fastest and offset 13 is the site itself.

Load stream
-----------

``load_tdest`` selects the packet type. It must stay constant within a packet, and ``load_tlast`` marks the last beat.

.. list-table::
   :header-rows: 1

   * - ``load_tdest``
     - packet
     - beats
   * - 0
     - features
     - a header beat, then two beats for each voxel
   * - 1
     - hash entries
     - one beat for each entry
   * - 2
     - weights
     - exactly ``54 * C + 1`` beats (163)
   * - 3
     - hash clear
     - one beat, and each further beat clears again

Features.
The header beat holds the first voxel index ``V`` in ``tdata[8:0]``, all other bits zero.
Data beat ``2m`` carries channels 0 to 15 of voxel ``V + m`` (channel ``i`` in byte ``i``) and data beat ``2m + 1`` carries its channels 16 to 31.
The voxel index counts modulo 512.
A packet may end after its header or after any data beat, and each data beat writes its half of the voxel, so a header alone writes nothing.

Hash entries.
Each beat writes one slot: ``tdata[9:0]`` is the slot index and ``tdata[49:16]`` the 34-bit entry.
Other bits are ignored. A packet may hold any number of entries.
The table must follow the builder's rule of the specification: a key stands in at most one slot, and in its second slot only while its home slot holds another valid key.
The engine relies on it, so it may report a miss from an empty home slot without using the second slot.

Weights.
Beat ``r`` is row ``r`` of the weight bank that is not in use (see "Weight banks").
The packet is accepted only if ``load_tlast`` comes with beat ``54 * C``.
A packet that ends earlier, or runs past that beat, leaves the bank empty and sets the weight length error.
Beats past row ``54 * C`` are dropped up to ``load_tlast``.

Hash clear.
Each beat of a type 3 packet writes an invalid entry to all 1,024 slots, which takes 256 cycles.
``load_tready`` is low during the clear.
A core reset starts the same clear of its own (see "Resets").

Features, hash entries and the hash clear are held at the pin (``load_tready`` low) from the start of a layer until it is done, because the running layer reads those banks.
A packet of these types that is still arriving when a layer starts is held in the middle, and the part already written stays written.
The core takes no start while an accepted clear beat waits or its clear runs, so a layer never reads a partly cleared table, and a start written then is taken once the clear has written its last row.
Weight packets are accepted while a layer runs.
Up to two beats of a weight packet are taken before its bank, the one not in use, is empty, and the rest are held until it is.
From then on a cycle without a beat never lowers ``load_tready`` before the packet's last beat, so a pause of the source costs no cycle.
For example, group 1 sent right behind group 0 after a core reset has two beats taken, and its third beat waits until pass 0 has begun.

The load stream is taken strictly in order, so a held beat also holds every packet behind it.
The host must therefore follow three rules:

* Start is written only after every feature, hash and clear packet of the chunk has been accepted.
* A feature, hash or clear packet of a later chunk is offered only once the layer has started (see "Start").
* While a layer runs, the load stream carries no packet of a later chunk ahead of a weight packet that the running layer still needs.

Take a host that queues the features, the hash entries and group 0, and writes start before the last feature beat has been accepted.
The remaining feature beats are held until the layer is done, group 0 waits behind them, and pass 0 waits for its bank for ever.
The engine flags such a deadlock.
It sets ``load_order_error`` whenever a pass cannot begin because the other bank is not ready while a feature, hash or clear beat is held at the load pin.
Because the stream is ordered, such a beat can never let the weights through, so the flag has no false alarms.
The layer stays waiting, and only a core reset ends it.

Weight banks
------------

The engine has two weight banks and a bank pointer that names the bank in use.
A core reset empties both banks and sets the pointer to bank 0.
A weight packet always goes to the other bank, the one that the pointer does not name, and only once that bank is empty.
A bank becomes full when its packet has been accepted, and it is ready for a pass from then until a pass begins on it.

The pointer toggles at every pass change, and the start of a layer counts as one.
A pass begins only once the other bank is ready, and the pointer toggles in that cycle, so a packet that is still arriving keeps its bank.
So pass 0 of a layer runs on the bank that was loaded last, and while pass ``p`` runs the host may load group ``p + 1`` into the other bank.
The bank of a pass becomes empty again once the last tile of that pass has taken its scales, which is before that tile's results have left.
Under output back pressure that can be after the next pass has ended, and the pass after it then waits until the bank has been emptied and loaded with its group.
The pointer carries over from one layer to the next, so the group 0 weights of the next layer can be loaded during the last pass of a layer or after it.

Example, G = 2, after a core reset: the host sends group 0 (to bank 1) and starts the layer; the pointer moves to bank 1 and pass 0 runs.
The host sends group 1, which goes to bank 0 because it is empty.
When pass 0 has seen all its sites, the pointer moves to bank 0 and pass 1 runs.
Bank 1 is emptied when pass 0's last tile has taken its scales, and the next layer's group 0 may then be loaded into it.

Site stream
-----------

A site beat holds ``{8'b0, z, y, x}`` (bits 31 to 24 are ignored).
``site_tlast`` closes a tile of 1 to 16 sites.
The host sends the chunk's ``N`` output sites once for each pass, in the same order each time, so a layer takes ``G * N`` site beats.
Any coordinate may be a site, a site may repeat, and each pass may cut its tiles differently.
``site_tready`` is low while no layer runs, and rises two ``core_clk`` cycles after a layer starts (see "Start").
While both tile buffers are free, as at the start of a layer, the engine takes a site beat in every cycle in which one is offered until it holds two whole tiles, so a source without pauses sends the first two tiles of a layer in consecutive cycles.
The layer's cycle count is the number of the cycle in which the last output beat is transferred minus the number of the first cycle in which ``site_tready`` is high.
After a layer has taken its ``G * N`` sites, ``site_tready`` stays low until the next layer starts.

Malformed tiles are closed by the engine, and the flag in ``STATUS`` records the event.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - 17th site of a tile without ``site_tlast`` on the 16th
     - the tile is closed after 16 sites, the 17th site starts a new tile, and the tile size error is set
   * - site ``N`` of a pass without ``site_tlast``
     - the tile is closed there, the next beat belongs to the next pass, and the site count error is set (the tile size error is not set, even when the site is the 16th of its tile)
   * - ``site_tlast`` with fewer than ``N`` sites in the pass so far
     - normal, the pass goes on with the next tile

Fewer than ``N`` sites in a pass cannot be told apart from a slow host, so the engine waits. A core reset ends the layer.

Output stream
-------------

Each pass sends one beat for each site, in the order in which the sites arrived, with ``out_tlast`` on the last site of each tile.
Byte ``j`` of a beat (bits ``8j + 7`` to ``8j``) is output channel ``C * g + j`` of that site in pass ``g``, as a signed 8-bit value, for ``j < C``.
Bytes from ``C`` up are zero.
In this build a beat of pass ``g`` holds channels ``3g``, ``3g + 1`` and ``3g + 2`` in bytes 0 to 2 and zero in byte 3.

.. list-table:: Output beat at three columns
   :header-rows: 1

   * - byte
     - passes 0 to 9
     - pass 10
   * - 0 (bits 7 to 0)
     - channel ``3g``
     - channel 30
   * - 1 (bits 15 to 8)
     - channel ``3g + 1``
     - channel 31
   * - 2 (bits 23 to 16)
     - channel ``3g + 2``
     - zero, from the zero weights and scale that the host sends for the absent channel 32
   * - 3 (bits 31 to 24)
     - zero
     - zero

A layer sends ``G * N`` beats, pass by pass.
The engine holds a beat while ``out_tready`` is low, and back pressure eventually stops the site stream.

Control ring
------------

The ring carries 6-byte frames, one byte per ``ring_clk`` cycle with ``ring_*_valid`` high.
Frames are separated by at least one idle cycle (valid low).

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

The node forwards every byte one ``ring_clk`` cycle later.
A frame whose done bit is set is forwarded unchanged.
A frame with the done bit clear and a non-zero hop count is forwarded with the hop count decremented.
A frame with the done bit clear and a hop count of zero is executed by this node and forwarded with the done bit set.
A read returns the register's value in the data bytes of the same frame (the value at the time the address byte arrives), and a write forwards its data unchanged.

A node executes only whole frames: six valid bytes that follow an idle cycle.
A write takes effect at the end of the idle cycle that follows its sixth byte, and a run of valid bytes that is shorter or longer than six writes nothing.
Such a run is still forwarded one cycle later with its first byte handled as a header, and the values of its other bytes are free.
After its own reset a node neither executes nor forwards until it has seen an idle cycle, so a frame cut by the reset is never taken for a new one.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
   * - 0
     - ``ID``
     - read
     - [7:0] ``C``, [15:8] ``GMAX``, [31:16] ``16'h5CE0``
   * - 1
     - ``LAYER``
     - read, write
     - [9:0] site count ``N``, [19:16] group count ``G``, [24] ReLU enable, other bits read as zero; reset value 0
   * - 2
     - ``CONTROL``
     - write
     - [0] start, reads as 0
   * - 3
     - ``STATUS``
     - read, write 1 to clear
     - see below

Other addresses read as zero and ignore writes.
Writes to ``LAYER`` are ignored while ``STATUS.busy`` is set.

.. list-table::
   :header-rows: 1

   * - ``STATUS`` bit
     - name
     - meaning
   * - 0
     - ``busy``
     - a start is pending or a layer runs
   * - 1
     - ``done``
     - a layer has completed since the last start
   * - 8
     - ``weight_length_error``
     - a weight packet had the wrong length
   * - 9
     - ``tile_size_error``
     - a tile had more than 16 sites
   * - 10
     - ``site_count_error``
     - site ``N`` of a pass came without ``site_tlast``
   * - 11
     - ``load_order_error``
     - a pass waited for its weights behind a held feature, hash or clear beat (see "Load stream")
   * - 16
     - ``start_refused``
     - a start was written while busy or during the reset-seen handshake, or with ``N`` outside 1 to 512 or ``G`` outside 1 to ``GMAX``
   * - 17
     - ``core_reset_seen``
     - the core was reset; a start pending at the time was dropped

Bits 0, 1 and 8 to 11 are kept in the core and read through synchronizers.
A read whose address byte reaches the node three ``ring_clk`` cycles or more after a core event returns the new value of these bits.
The events are the layer's last output beat (``busy`` and ``done``), the layer start and a core reset (the error bits clear), and for an error the cause: a wrong weight packet's last beat taken into its bank, a malformed tile's site beat taken into a tile buffer, or a pass that begins to wait behind a held beat.
So a tile error shows by the time ``done`` is set for its layer.
A start write sets ``busy`` and clears ``done`` at once, so a read right behind the start frame returns the new ``busy`` and ``done`` with the old error bits.
Bits 8 to 11 are cleared when a layer starts and by a core reset, and writes do not change bits 0 to 11.
So the host reads ``load_order_error`` before it resets the core to end the waiting layer.
Bits 16 and 17 are kept in the ring node and cleared by writing 1.
``core_reset_seen`` is set within seven ``ring_clk`` cycles after a core reset ends, and a write that clears it before the reset-seen handshake is over may leave it set.
After power-up both resets leave ``core_reset_seen`` set.

Start
-----

Writing 1 to ``CONTROL.start`` with a valid ``LAYER`` raises a start request, which crosses to the core with a four-phase handshake.
The core takes the request when it is idle, copies ``N``, ``G`` and the ReLU enable, and the layer runs with those values until its last output beat has been sent.
``STATUS.busy`` stays set from the write until the layer is done, and ``STATUS.done`` is then set.
Before it writes start, the host has every feature, hash and clear packet of the chunk accepted (see "Load stream").

The request passes a two-stage synchronizer, and the layer starts at most four ``core_clk`` cycles after the later of the write taking effect (see "Control ring") and the end of any hash clear accepted before it.
A feature, hash or clear beat transferred from the layer start on is held, ``load_tready`` falls one cycle later unless a weight beat is next, and ``site_tready`` rises two cycles later, so within six ``core_clk`` cycles of the write when no clear is in the way.
The host cannot see the layer start, so it offers a later chunk's feature, hash or clear packet only once the start has surely passed.
A safe point is one ``ring_clk`` cycle after the ring master has taken back the start frame's last byte, but no sooner than 300 ``core_clk`` cycles after a clear accepted before the start, or else any time after ``STATUS.done`` has been read as 1.
The last engine on the ring forwards the sixth byte during the idle cycle that follows it, so the master takes that byte back at the same ``ring_clk`` edge at which the write takes effect.
The further ``ring_clk`` cycle (10 ns) covers the four ``core_clk`` cycles (3.6 ns) in which the layer starts.

A start is refused in three cases: while ``STATUS.busy`` is set (a start is pending or a layer runs), while the ring node takes part in the reset-seen handshake that follows a core reset, and when ``N`` or ``G`` is out of range.
A refused start sends no request to the core, sets ``start_refused`` and changes nothing else.
The reset-seen handshake begins a few ``ring_clk`` cycles after a core reset ends, and it is over by the time a read of ``STATUS`` that shows ``core_reset_seen`` as 1 has passed the node.
So after a core reset the host waits for ``core_reset_seen``, clears it, loads the chunk and the weights again, and then writes start.

Resets
------

Both resets are synchronous and active low, and either can be asserted alone.
No port accepts a transfer while the logic behind it is in reset, and a beat transferred at the edge that first samples ``core_rst_n`` low is dropped with the reset.
``site_tready`` is low during a core reset and in the first cycle after it, and rises from the second cycle on when the engine can take a beat.
Every core reset starts a hash clear of all 256 rows of every hash bank, so no entry of the old table survives the reset.
``load_tready`` stays low during the reset and for the 256 cycles of that clear, which begins in the second cycle after the reset because the core reset is registered once inside the block, so it rises in the 258th cycle after the reset (counting the first cycle with ``core_rst_n`` high as cycle 1).
These figures hold for a reset of any length, one cycle included, because the stream ready and valid registers stay in reset until the core leaves it.
An offered beat is simply held by the source until then.
A core reset invalidates the loaded chunk, so the host sends the hash table and the features again before the next start.

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - core reset alone
     - all core registers return to idle; the three streams stop; the running layer and any packet or tile in flight are dropped; both weight banks are empty and the bank pointer is 0; the hash table is cleared and the feature bank contents stay; ``STATUS.done`` and the error bits clear; the ring node sees the reset and sets ``core_reset_seen``
   * - core reset during a hash clear
     - the clear that the reset starts covers every slot again, so no entry of the old table is left
   * - start written before the clear that follows a core reset has ended
     - the core takes it once the clear has ended; both weight banks are empty, so pass 0 waits for the next weight packet
   * - packet cut by a core reset
     - the stream sources restart at a packet or tile boundary; the remaining beats of a cut packet, if the source sends them, are taken as a new packet, so a cut weight packet ends with the wrong length and sets the weight length error
   * - start during a core reset, or a core reset with a start pending, or a start written after a core reset before the reset-seen handshake begins
     - the request is dropped once the core is out of reset, ``core_reset_seen`` is set and ``busy`` clears
   * - ring reset alone
     - ring registers return to their reset values and ``ring_out_valid`` stays low; a running layer completes with the shape it copied at its start, and so does a start whose write took effect before the reset, since the core takes it within four ``core_clk`` cycles when no hash clear holds it back (see "Start"), while a start frame cut by the reset has no effect; the node then waits for an idle cycle; ``STATUS`` reads ``core_reset_seen`` as 0 afterwards, since the core was not reset
   * - ring frames during a ring reset
     - not forwarded and not executed; a frame that is under way when the reset ends is ignored up to the next idle cycle

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - feature, hash or clear packet while a layer runs
     - held at the pin until the layer is done
   * - weight packet while its target bank is still in use or full
     - up to two beats are taken and the rest are held at the pin until the bank is empty; the bank in use is never written
   * - start while busy (a start pending or a layer running)
     - refused, ``start_refused`` set
   * - start while the reset-seen handshake is under way
     - refused, ``start_refused`` set, and no request reaches the core
   * - start while a feature, hash or clear packet of the chunk is still arriving
     - not allowed; the rest of the packet is held until the layer is done, so the layer reads a partly loaded chunk, and a pass that then waits for weights behind the held beats sets ``load_order_error`` and waits until a core reset
   * - feature, hash or clear beat of a later chunk offered while a start is on its way to the core
     - not allowed; a beat transferred before the layer starts is written, and the layer may read it
   * - packet of a later chunk ahead of a weight packet that the running layer still needs
     - not allowed; the packet is held, the pass that needs the weights sets ``load_order_error`` and waits until a core reset
   * - ``LAYER`` write while busy
     - ignored
   * - start without loaded weights
     - the layer starts and pass 0 waits until its bank is full, which the next weight packet on the load stream fills
   * - ring reset during the reset-seen handshake that follows a core reset
     - a ring reset taken before the node has acknowledged the core reset cuts the handshake, which runs again afterwards, so ``core_reset_seen`` reads 1; a ring reset taken after the acknowledge leaves ``core_reset_seen`` at 0, as for a ring reset alone
   * - ring read of ``STATUS`` in the same cycle as a core event
     - either the old or the new value is returned; the order is free
   * - sites of the next pass while the current pass drains
     - taken in order; the pass boundary is kept by counting ``N`` sites
