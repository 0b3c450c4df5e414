Pamplonita-INT interface
========================

This is what the force pipelines, the network interface and the host see of the block at its ports and registers. It is written to be verified from. Every number that a testbench needs is here, and the reference model in ``model/`` follows it.

Ports
-----

All force, position and migration ports are timed against ``clk`` and registered at the block edge. The ring ports are timed against ``ring_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - north
     - core clock, 941 ps
   * - ``rst_n``
     - in
     - 1
     - north
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     - north
     - ring clock, 4.0 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - north
     - ring reset, active low
   * - ``fast_tvalid``, ``fast_tready``, ``fast_tlast``
     - in, out, in
     - 1
     - west
     - fast (bonded) force stream, AXI4-Stream
   * - ``fast_tdata``
     - in
     - 64
     - west
     - force packet
   * - ``slow_tvalid``, ``slow_tready``, ``slow_tlast``
     - in, out, in
     - 1
     - west
     - slow (long-range) force stream, AXI4-Stream
   * - ``slow_tdata``
     - in
     - 64
     - west
     - force packet
   * - ``pos_tvalid``, ``pos_tready``, ``pos_tlast``
     - out, in, out
     - 1
     - west
     - position stream, AXI4-Stream
   * - ``pos_tdata``
     - out
     - 256
     - west
     - two position records
   * - ``mig_out_valid``, ``mig_out_data``
     - out
     - 1, 256
     - east
     - leaving atoms, credit based
   * - ``mig_out_credit``
     - in
     - 1
     - east
     - one credit returned per cycle high
   * - ``mig_in_valid``, ``mig_in_data``
     - in
     - 1, 256
     - east
     - arriving atoms, credit based
   * - ``mig_in_credit``
     - out
     - 1
     - east
     - one credit granted per cycle high
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - north
     - register ring, from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - north
     - register ring, to the next node
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 9, 9
     - south
     - scan, chains 0 to 7 on ``clk`` and 8 on ``ring_clk``

In functional use ``scan_en`` is held low. ``scan_out`` is driven only once the chains are stitched in the layout.

Data formats
------------

Force packet
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits of ``tdata``
     - Field
   * - 8:0
     - slot (bit 0 selects the bank)
   * - 14:9
     - reserved, ignored
   * - 15
     - null: the beat carries no force and is neither accumulated nor counted
   * - 31:16
     - force x, two's complement
   * - 47:32
     - force y
   * - 63:48
     - force z

The beat with ``tlast`` high is the last of the class's step and is accumulated like any other unless its null bit is set. A step with no forces is a single null beat with ``tlast``.

State word
~~~~~~~~~~

Each atom is one 256-bit word. The same layout is used in the state SRAMs and in migration flits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0, 63:32, 95:64
     - position x, y, z: unsigned fraction of the periodic box edge (2^32 is one edge)
   * - 127:96, 159:128, 191:160
     - velocity x, y, z: two's complement, position units per inner step
   * - 199:192
     - type (bits 195:192 select the factor, bits 199:196 are carried)
   * - 200
     - end marker (migration flits only, zero in a stored atom)
   * - 207:201
     - flags, carried unchanged
   * - 255:208
     - atom tag, carried unchanged

An end-marker flit has bit 200 set. Its other bits are ignored on input and zero on output.

Position record
~~~~~~~~~~~~~~~

A position beat holds two 128-bit records, record 0 in bits 127:0 and record 1 in bits 255:128.

.. list-table::
   :header-rows: 1

   * - Bits of a record
     - Field
   * - 95:0
     - position x, y, z as in the state word
   * - 103:96
     - type byte
   * - 112:104
     - slot
   * - 126:113
     - zero
   * - 127
     - valid

Record 1 is valid only when record 0 is valid. The order of atoms within a step is free, and a beat may carry one record at any time.

Force streams
-------------

Each class (fast and slow) has its own accumulator per slot, three 21-bit two's-complement sums. An accepted, non-null packet adds its sign-extended components to the slot's sums, modulo 2^21. The sums therefore do not depend on the order of arrival, and packets may name any slot in any order, the same slot in consecutive cycles included.

``fast_tready`` and ``slow_tready`` follow these rules.

* Both are low while the core is in reset, during every clear sweep, and between runs.
* Within a step, from its rise to its ``tlast`` beat, the class's ``tready`` stays high, so the stream accepts one packet every cycle.
* After a class's ``tlast`` beat is accepted, its ``tready`` stays low until the pass that reads that class has read and cleared every slot. It then rises, and the next step's packets may follow.

A packet that names a free slot, or a slot whose atom is marked to leave, is discarded. It changes no sum and increments ``STRAY_COUNT``. This covers packets to departed atoms and stray packets that arrive during migration. An arrival takes its slot in the cycle in which its state word is written. A packet accepted before that cycle is discarded, and one accepted in that cycle or later is added. The arrival's position record is sent after the write, so forces computed from it are always added.

The slow stream delivers once per outer step and the fast stream once per inner step, as set out under Passes below. The force pipelines compute each delivery from the positions of the step named there.

Position stream
---------------

Every pass except the stop pass sends positions. A step's positions end with exactly one beat with ``pos_tlast``, which may carry zero, one or two records, and every other beat carries one or two. ``pos_tready`` may be held low for any time. The kick lanes then stall and the pass takes longer, but nothing is lost. The receiver of the position stream must never make ``pos_tready`` wait for ``fast_tready`` or ``slow_tready``, because a stalled pass does not release the accumulators.

Passes
------

A run is started by the ``COMMAND`` register with ``LOG2K`` (k = 1, 2, 4 or 8) and ``OUTER_STEPS`` (N) set. It begins with a 128-cycle clear sweep of every accumulator word, then runs these passes over all occupied slots.

.. list-table::
   :header-rows: 1

   * - Pass
     - Kicks (fast, slow)
     - Drift
     - Positions sent
     - Accumulators read and cleared
   * - P, start
     - none
     - no
     - every atom
     - none
   * - B, first boundary
     - half, half
     - yes, then leave test
     - stayers, then arrivals
     - fast and slow
   * - B, boundary
     - full, full
     - yes, then leave test
     - stayers, then arrivals
     - fast and slow
   * - KD, inner
     - full, none
     - yes
     - every atom
     - fast
   * - K, stop
     - half, half
     - no
     - none
     - fast and slow

The order is P, then N outer steps of one B followed by k - 1 KD passes, then K. The first B of the run uses half kicks. With N = 0 the run is P and K, and K applies no kick. It still reads and clears both classes' accumulators for every slot, so each stream delivers one step, for the positions of P, and the velocities stay as loaded.

Each pass reads the forces computed from the positions sent by the pass before it. So the fast stream delivers once after each pass that sends positions, and the slow stream delivers once for the positions sent just before each B and before K. For example, at k = 4 and N = 2 the passes are P, B, KD, KD, KD, B, KD, KD, KD, K. The fast stream delivers nine steps and the slow stream three, computed from the positions of P, of the third KD and of the sixth KD.

The sequences for two outer steps (N = 2) are:

.. list-table::
   :header-rows: 1

   * - k
     - Passes
     - Fast deliveries
     - Slow deliveries
   * - 1
     - P, B (half), B, K
     - 3
     - 3
   * - 2
     - P, B (half), KD, B, KD, K
     - 5
     - 3
   * - 4
     - P, B (half), KD, KD, KD, B, KD, KD, KD, K
     - 9
     - 3
   * - 8
     - P, B (half), KD x 7, B, KD x 7, K
     - 17
     - 3

A pass that reads a class waits until that class's ``tlast`` beat has been accepted and its pipeline has drained. Pass B waits for both classes. With ``pos_tready`` high, a B or KD pass raises ``fast_tready`` at most 1,048 cycles (one lane) or 536 cycles (two lanes) after the last ``tlast`` beat that it waits for.

Kick and drift arithmetic
~~~~~~~~~~~~~~~~~~~~~~~~~

For each axis, with ``F_f`` and ``F_s`` the 21-bit sums, ``s`` the 16-bit unsigned ``FACTOR`` of the atom's type and ``e_f``, ``e_s`` the shift exponents of the pass,

    n = s * (F_f * 2^(e_f + 1) + F_s * 2^(e_s + 1))

    v' = (v + RNA(n / 2^13)) mod 2^32

    x' = (x + v') mod 2^32 (drift passes only)

where a class that the pass does not kick contributes zero, and RNA rounds to the nearest integer with ties away from zero. The exponents are:

.. list-table::
   :header-rows: 1

   * - Kick
     - Exponent
   * - fast, full
     - 0
   * - fast, half
     - -1
   * - slow, full
     - log2 k
   * - slow, half
     - log2 k - 1

So the table holds the inner-step factor with 12 fractional bits (a product ``F * s`` of 4096 is a velocity change of one unit), a full slow kick at k = 4 is four times that at k = 1, and each kick rounds exactly once. Positions wrap over the periodic box by the modulo. Velocities wrap too, which the force pipelines must avoid by their scaling.

Example: k = 4, one atom with ``s`` = 4096, no fast force and a slow sum of 1 on x, x = v = 0, N = 1. P sends x = 0. The first B adds RNA(4096 * 1 * 2^2 / 2^13) = 2 to v and drifts to x = 2. The three KD passes drift to 4, 6 and 8. K adds 2 more, so v = 4 and x = 8.

Leave test
~~~~~~~~~~

After the drift in pass B, an atom leaves the home cell when on any axis, with ``h`` the top 16 bits of the new position, ``LO`` differs from ``HI`` and ``((h - LO) mod 2^16) >= ((HI - LO) mod 2^16)``, where ``LO`` and ``HI`` are that axis's ``CELL_LO`` and ``CELL_HI`` registers. An axis with ``LO`` equal to ``HI`` spans the whole box, so no atom leaves across it. A cell may wrap over the box edge (``LO`` above ``HI``). A leaving atom's state is written back kicked and drifted, and its position is not sent.

Migration
---------

Both links carry one 256-bit flit per cycle at most, each an atom (a state word) or an end marker. Each sender holds a credit count that starts at zero after its reset and sends only while the count is above zero. A cycle with a credit signal high returns one credit.

Our receive buffer holds four flits. After our reset and its clear sweep, the block grants four credits, one per cycle, the first at most 136 cycles after ``rst_n`` rises. It then grants one for every flit that it takes from the buffer. The network interface must likewise wait at least 16 cycles after its own reset ends before granting its first credit, because the two ends synchronise the shared ``rst_n`` separately and can leave reset up to two cycles apart. A credit pulse that reached our block while it was still in reset would be lost. The protocol model shows that three cycles of delay are the least that work at that skew, so 16 leaves a margin of 13. As the ends also enter reset up to two cycles apart, an end in reset ignores flits and credits that still come in, and credits granted before a reset are void at both ends.

The network interface must take our flits from its buffer, and return their credits, whatever the state of its own sending. Otherwise ``UNLOAD`` can wait for credits while our buffer is full of arrivals that the interface cannot send.

Within the block, ``migrate_out`` holds one word at a time. The free bit of a leaving atom's slot sets, and its leave bit clears, in the cycle after its word is read. ``migrate_in`` chooses a slot in one cycle and writes the word and clears the free bit in the next.

After every pass B the sequencer releases migration.

1. The block sends every atom marked to leave, in ascending slot order, and frees each slot once its word has been read. It then sends one end marker.
2. Arrivals received before the release wait in the buffer. Once every leaving atom has been read, the block places the buffered and later arrivals in their order of arrival. Each goes to the lowest free slot of the bank with more free slots, the even bank on a tie. Its position record is sent on the position stream. It is not kicked or drifted, since its sender already did both.
3. The network interface sends exactly one end marker for the boundary, after its last arrival. It may send its marker and the next boundary's arrivals before our marker, but never more than one marker ahead. Migration ends when our end marker has been sent and the interface's has been taken from the buffer. The step's ``pos_tlast`` beat follows, and the run goes on.

If an arrival finds no free slot in the cell, it stays in the buffer and its credit is withheld. ``STATUS.overflow`` is set and the run waits. No atom is ever overwritten. Only a core reset leaves this state.

Commands
~~~~~~~~

While the block is idle, ``COMMAND`` also starts two transfers without a run.

* ``LOAD`` places arrivals as in step 2, without sending their positions, until the interface's end marker has been taken. The interface sends one end marker after the load's last arrival.
* ``UNLOAD`` sends every atom's state word unchanged, in ascending slot order, frees each slot, and then sends an end marker.

Arrivals still buffered when the block stops are placed by the next ``LOAD`` or by the next run's first release. A run loads nothing. A host loads the cell, runs, and unloads to read the final state. Velocities in the cell are whole-step values between runs.

Register ring
-------------

Every node registers ``ring_in_valid`` and ``ring_in_data`` and sends them on in the next ``ring_clk`` cycle, changed only where the frame is its own. A frame is two consecutive valid words, a header and a data word. Idle cycles may fall between frames but not within one.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - 15:14
     - operation: 0 read, 1 write, 2 enumerate, 3 reserved (passed on unchanged)
   * - 13:12
     - status: sent as 0, set to 1 (done) or 2 (not ready) by the addressed node
   * - 11:7
     - node number
   * - 6:0
     - register address

An enumerate frame's header, and the data word of a write or of a read answered 2, pass on unchanged.

Enumerate sets every node's number. Each node takes bits 4:0 of the data word as its number and sends the data word on incremented by one. After a ring reset a node has no number and passes reads and writes on unchanged until it is enumerated.

A node answers a read or write for its number with status 2 while the core is in reset or in a clear sweep. Otherwise the answer depends on whether the node's previous access is still crossing to the core, and on the one read value that the node can hold. An access keeps the node crossing for at most 16 ``ring_clk`` cycles from its header.

* A write is answered 1 when the previous access is no longer crossing, and 2 while it is. The core applies a write answered 1 within 16 ``ring_clk`` cycles.
* A read is answered 1, with the register's value in the data word, when the node holds a value fetched for that address. The held value is then dropped.
* Any other read is answered 2. If the node holds no value and its previous access is no longer crossing, the read also starts a fetch of its address. A read that finds a value held for another address starts no fetch.

The host repeats a read that is answered 2. A held value stays until a repeat of its read collects it, or until 1,024 ``ring_clk`` cycles after its fetch completed, when the node drops it. A host must therefore repeat a read within 1,024 ``ring_clk`` cycles of its previous attempt, or the fetch is lost and the read starts over. Writes never change the held value, so after a write to the held address the read that collects the value returns the register's value from before the write.

A write reaches its register on the third ``clk`` edge after the ``ring_clk`` edge that samples its data word, and a fetch takes the register's value on the third ``clk`` edge after the edge that samples the read's header. The crossing is a two-flop synchroniser, so in silicon either can come one ``clk`` edge later when the two edges nearly coincide. A testbench that relies on these edges should keep its ``ring_clk`` edges at least 50 ps away from the ``clk`` edges.

Registers
---------

Registers are 16 bits and sit in the core domain. Read-write registers reset to zero with ``rst_n``. Addresses not listed read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x00
     - ``ID``
     - read
     - 0x5049
   * - 0x01
     - ``COMMAND``
     - write
     - 1 run, 2 load, 3 unload, other values ignored, reads as zero
   * - 0x02
     - ``LOG2K``
     - read-write
     - log2 k in bits 1:0, bits 15:2 read as zero
   * - 0x03
     - ``OUTER_STEPS``
     - read-write
     - N
   * - 0x04
     - ``STATUS``
     - read, write one to clear bits 5:4
     - bit 0 busy, bit 1 clearing, bits 3:2 activity (0 idle, 1 run, 2 load, 3 unload), bit 4 overflow, bit 5 write dropped, bits 15:6 zero. A ring read never returns bit 1 set, because the node answers not ready during a sweep.
   * - 0x05
     - ``STRAY_COUNT``
     - read, any write clears
     - discarded packets, saturating, each counted on the third ``clk`` edge after the edge that accepts it
   * - 0x06
     - ``ATOM_COUNT``
     - read
     - occupied slots. Within an activity, the edge on which the count follows a placement or a departure is free.
   * - 0x07
     - ``STEP_COUNT``
     - read
     - outer steps finished in the current or last run, each counted on the ``clk`` edge after the one that accepts the ``pos_tlast`` beat of its last pass
   * - 0x08 to 0x0D
     - ``CELL_LO_X``, ``CELL_HI_X``, ``CELL_LO_Y``, ``CELL_HI_Y``, ``CELL_LO_Z``, ``CELL_HI_Z``
     - read-write
     - home cell bounds, top 16 bits of a position
   * - 0x0E
     - ``LEAVE_COUNT``
     - read, any write clears
     - atom flits sent on ``mig_out_*``, wrapping
   * - 0x0F
     - ``ARRIVE_COUNT``
     - read, any write clears
     - atoms placed from ``mig_in_*``, wrapping
   * - 0x10 to 0x1F
     - ``FACTOR_0`` to ``FACTOR_15``
     - read-write
     - per-type factor s

While the block is busy or clearing, writes to 0x01 to 0x03 and 0x08 to 0x1F are dropped and set ``STATUS.write_dropped``, so a run always sees one configuration.

Migration counts
~~~~~~~~~~~~~~~~

``LEAVE_COUNT`` and ``ARRIVE_COUNT`` let the host balance load and check that atoms are conserved across the node. ``LEAVE_COUNT`` counts every atom flit that the block sends on ``mig_out_*``, in a run, a load or an unload. End markers (bit 200 set) are not counted. The flit is counted on the ``clk`` edge that ends the cycle in which it is on ``mig_out_valid``. ``ARRIVE_COUNT`` counts every atom that takes a slot from ``mig_in_*``, a run's arrivals and those of ``LOAD`` alike. The atom is counted on the ``clk`` edge that writes its state word, which ends the cycle in which it takes its slot. The network's end markers and an arrival that waits for a slot in a full cell are not counted.

Both counts are 16 bits and wrap from 0xFFFF to zero. They reset to zero with ``rst_n``, keep their value through ``ring_rst_n`` and are cleared by any write, whatever its data. Their addresses lie in 0x08 to 0x1F, so a write while the block is busy or clearing is dropped and sets ``STATUS.write_dropped``, and the host clears them while the block is idle. Both counts move only while the block is busy, when a write to them is dropped, so a clear never meets a counted event. If one did, the write would clear only what was counted before that edge, as for ``STRAY_COUNT``. Reads are served during a run, and a fetch takes the value counted before its edge, so an event on that edge is seen by the next read.

The counts are kept modulo 2^16 so that the atoms of a cell add up across any number of events. From a clear of both counts, or from a core reset, which clears them and empties the cell, after every complete activity (a run, a load or an unload that has ended, with ``STATUS.busy`` low):

``ATOM_COUNT`` (after) - ``ATOM_COUNT`` (at the clear) = ``ARRIVE_COUNT`` - ``LEAVE_COUNT``, modulo 2^16

For example, a load of 512 atoms into an empty cell followed by an unload gives ``ARRIVE_COUNT`` = ``LEAVE_COUNT`` = 512 and ``ATOM_COUNT`` = 0. After 127 such pairs both counts read 0xFE00, and the 128th brings them to zero again. A saturating count would break the identity once either count reached 0xFFFF.

Resets
------

``rst_n`` resets the core domain. The cell is then empty, every accumulator word is cleared by a 128-cycle sweep that follows the reset, the credit counts are zero and the registers hold zero. Atoms in the cell or on either link are lost, so the network interface, which shares ``rst_n``, must reset at the same time. A reset of one end alone is outside this specification. The reset is synchronised by two flops, so the block sees it two or three ``clk`` cycles after ``rst_n`` falls and leaves it two or three cycles after ``rst_n`` rises. From then on, and through the sweep, no force, position or migration port accepts or grants anything, and a ring access to the node is answered not ready. Credits returned on ``mig_out_credit`` after the block has left reset are counted, during the sweep as well. A beat accepted in the cycles before the reset is seen is lost with the rest of the cell.

A core reset also drops any read value that the ring node holds, so no read after the reset returns a value from before it. An atom or credit that reaches the block in the first cycles after ``rst_n`` rises, before the block has left reset, is ignored.

``ring_rst_n`` resets the ring node, which loses its number, any access in flight and any read value that it holds. A write answered done before the reset may be lost. The core domain and its registers are not changed.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Why
   * - ``rst_n``
     - 64 ``clk`` cycles
     - covers the core synchroniser and lets the ring node see the core in reset through its own synchroniser (at most 3 ``ring_clk`` cycles, 16 ``clk`` cycles)
   * - ``ring_rst_n``
     - 16 ``ring_clk`` cycles
     - lets the core side see the ring in reset and drop its half of the handshake

Both may be asserted together or alone, at any time. After either ends, the first access of the other side is served normally. The ring node leaves reset on the second ``ring_clk`` edge after ``ring_rst_n`` rises and passes words on unchanged until then, so the ring master, which shares ``ring_rst_n``, starts its first frame no earlier than the third edge.

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one slot, register or link in one cycle, or on the read value that the ring node holds, or says that the order is free.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - same slot on one stream one, two or three cycles apart
     - each added, one per cycle, and no packet waits
   * - same slot on both force streams in one cycle
     - both added, each to its own class
   * - packet of a class while the pass that reads that class runs
     - they never meet, because the class's ``tready`` stays low from its ``tlast`` beat until the pass has read and cleared every slot. A packet offered in that time waits and is added to the next step's sum.
   * - slow packet during a KD pass, to a slot that the pass kicks
     - added to the slow sum, which a KD pass neither reads nor clears
   * - packet to a free or leaving slot
     - discarded and counted
   * - packet to a slot that an arrival takes
     - discarded if accepted before the cycle of the arrival's write, added otherwise
   * - arrival and leaving atom on one slot at one boundary
     - every leaving atom is read, and its slot freed, before any arrival is placed. An arrival can take the slot of an atom that left at the same boundary, and never overwrites one that is leaving.
   * - several arrivals
     - placed in order of arrival by the slot rule above
   * - credit on ``mig_out_credit`` two cycles before a flit appears on ``mig_out_valid`` (the block registers both, so it counts the credit in the cycle in which it spends another on that flit)
     - both take effect, so the count neither loses nor gains a credit
   * - flit on ``mig_in_valid`` in the cycle in which the block grants a credit
     - both take effect
   * - write of one to ``STATUS.overflow`` while an arrival waits for a slot
     - the bit stays set, because the block sets it again in every cycle while the arrival waits and the set wins over the clear
   * - write to ``STRAY_COUNT`` on the ``clk`` edge on which a discarded packet is counted
     - the packet is kept, because the write clears only what was counted before that edge
   * - write to ``LEAVE_COUNT`` or ``ARRIVE_COUNT`` on the ``clk`` edge on which an event is counted
     - they never meet, because events are counted only while the block is busy and the write is then dropped
   * - fetch of ``LEAVE_COUNT`` or ``ARRIVE_COUNT`` on the ``clk`` edge on which an event is counted
     - the fetch returns the count before that edge
   * - write to ``LEAVE_COUNT`` or ``ARRIVE_COUNT`` while the block is busy or clearing
     - dropped, the count goes on and ``STATUS.write_dropped`` is set
   * - core reset on the edge of a count or of a write to it
     - the count is zero after the reset and the event is lost with the rest of the cell
   * - ring access during a pass
     - reads served, configuration writes dropped
   * - ring write and read of one register by the core
     - the core applies writes one at a time in ring order
   * - two reads of one node in flight, repeated in turn
     - the read that starts its fetch first is served first. The other is answered 2 until that value is collected or dropped, and starts its own fetch on its next attempt. While the host repeats both, each is answered 1 within a few attempts.
   * - write between the attempts of a read
     - the write is applied. A read whose fetch started before the write returns the value fetched before it, also where the write changes the register that the read names (a ``COMMAND`` write changes ``STATUS``).
   * - write to the held address
     - the write is applied and the held value stays as fetched, so the read that collects it returns the register's value from before the write
   * - atoms within a position step
     - order free
