Pamplonita-INT specification
============================

Pamplonita-INT holds the atoms of one home cell of the node's spatial decomposition. It adds up the bonded (fast) and long-range (slow) forces as they stream in, integrates velocities and positions with a multiple-time-step (RESPA) schedule, streams the new positions back to the force pipelines and exchanges atoms that cross the cell boundary with the network. The chip carries 24 copies. Each is one flat ASAP7 macro, ``pamplonita``, with a 941 ps core clock, about 50,000 standard cells and ten SRAM macros.

What the neighbours see at the ports and registers is set out in the interface document (Pamplonita-INT interface). This document describes how the block is built and derives its main sizes and margins.

Data flow
---------

Force packets enter on the west edge, one per cycle per class, and are added into per-slot accumulators held in two-port register files. When a class's step is complete, a kick lane walks every slot of its bank, reads the atom's state word and both accumulator words, applies the kick and the drift, writes the state back and clears the accumulators. New positions leave on the west edge toward the force pipelines. At an outer-step boundary the atoms that left the home cell go out on the east link and arrivals come in on the other.

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
     - Storage
   * - ``force_ingress`` (2)
     - AXI4-Stream input register and ready control, one per class
     - 2 x 66 b
   * - ``accumulate`` (2)
     - read-modify-write of a slot's three 21-bit sums, one packet per cycle
     - four 128x64 register files per class
   * - ``kick_lane`` (``KICK_LANES``)
     - one pass over a bank: kick, drift, wrap, leave test, write back
     - one 256x256 single-port SRAM per bank
   * - ``position_egress``
     - pairs records two to a beat, output FIFO, AXI4-Stream master
     - FIFO of 256-bit beats
   * - ``migrate_out``, ``migrate_in``
     - credit links, end markers, slot allocation
     - four-flit receive buffer
   * - ``slot_map``
     - free and leave bitmaps, atom count
     - 2 x 512 b
   * - ``sequencer``
     - runs, passes, markers, migration release, clear sweep
     - counters
   * - ``regs``
     - configuration and status in the core domain
     - factor table, cell bounds, control
   * - ``ring_node``
     - register ring node in the ring domain
     - frame and handshake registers

Slots
~~~~~

The cell has 512 slots. Bit 0 of a slot number selects the bank (even or odd), bits 8:1 the slot within the bank. Each bank's 256 slots map onto one 256x256 state SRAM and, per class, two 128-word register files, with bit 8 of the slot selecting the half (lo or hi) and bits 7:1 the word. The accumulator word packs the x, y and z sums in bits 20:0, 41:21 and 62:42, and bit 63 is zero.

Accumulate loop
---------------

Each class has its own pipeline with three stages.

* R: the packet's word address goes to the read port of all four register files and the read enable to the selected one. The packet is checked against the free and leave bitmaps here and dropped as a stray if its slot is not a live atom.
* A: the register file presents the word from its output register. The pipeline selects the bank and half (four ways), then chooses between that word, bypass 1 (the sum register) and bypass 2 (a one-cycle copy of the sum that is being written), adds the sign-extended forces and loads the sum register.
* W: the sum register drives the write port.

A packet that follows another to the same slot by one cycle takes the sum register. One that follows by two cycles reads the register file on the same edge on which the earlier write lands, so it reads the old word and takes bypass 2 instead. One that follows by three reads the written word. Bypass 1 wins over bypass 2 when both match. So the three-way select is complete and the loop is one cycle, with no multicycle path. Bypass valid bits are cleared when the class's marker is accepted, so a sum from one step can never feed the next.

The loop is the block's tightest path. With 941 ps, a setup uncertainty of 28 ps, a register-file clock-to-output of 218 ps derated by 10% (240 ps) and about 30 ps of setup at the sum register, about 640 ps remain for the select, the 21-bit add and the wire back, or about 600 ps after the 5% derate. The four register files of a class are therefore placed around their own pipeline (see Floorplan).

Passes
------

The pass schedule, the kick and drift arithmetic and the leave test are given in the interface document (Passes). A run is P, then for each outer step one B and k - 1 KD passes, then K. Every inner step is one pass, so a step at two lanes takes 512 cycles plus the pipeline fill, and the boundary step adds migration.

We keep velocities at half steps (leapfrog form). The closing fast half-kick of one inner step and the opening one of the next use the same forces, so they merge into the full fast kick of each pass. At an outer boundary the closing slow half-kick of one outer step and the opening one of the next merge the same way into the full slow kick of B. The first B of a run applies only the opening halves and K only the closing ones. A run of no outer steps (N = 0) is P and K, and since it opens no half-kick its K closes none. That K still reads and clears both classes' accumulators, so the force streams see the same deliveries as in any run, but it applies no kick and the velocities stay whole-step values. Running B first in each outer step puts the slow kick at inner times 0, k, 2k and so on, where the RESPA method has it. The interface document's worked example (k = 4) shows the positions that follow.

Kick lane
~~~~~~~~~

A lane walks the slots of its bank in ascending order. The state SRAM has one port, so each slot takes a read turn and a write turn, and the lane keeps several slots in flight to cover the SRAM latency and its own pipeline. For each slot it reads the accumulator words of the classes that the pass kicks and clears them through the register files' write ports in the same slot turn. A free slot gets its accumulators cleared but its state is not touched and no record is sent. The K of an N = 0 run sets ``skip_kick`` in the pass configuration, and the lane then masks both classes' forces to zero after reading them, so the kick adds nothing.

Per axis the lane forms the product of the atom's factor with the pre-scaled sum of the two classes' forces, so the kick rounds exactly once. The scale by 2^(e + 1) has only the few amounts that the passes use (0 to 4), so it is built as a sporadic shifter in the manner of the sporadic logarithmic shifter paper (Section III), as a small set of hard-wired shifts behind a multiplexer, not as a full barrel shifter.

With ``KICK_LANES`` = 2 the lanes take one bank each, in parallel. With 1 the lane takes the even bank and then the odd bank, and an inner step takes 1,024 cycles plus fill. The block is built with one lane (see Size).

Positions
~~~~~~~~~

The lanes hand their records to ``position_egress``, which pairs them into beats. When its FIFO is nearly full it stalls the lanes, which then issue no new slot. The threshold leaves room for every record still in flight. Because a stalled pass keeps the accumulators, the force pipelines must not make ``pos_tready`` wait for ``fast_tready`` or ``slow_tready`` (interface document, Position stream).

Migration
---------

Migration is released after each B. ``migrate_out`` scans the leave bitmap in groups, reads each leaving atom through the bank's state SRAM port, sends it when it holds a credit and sets its free bit. ``migrate_in`` holds arrivals in its buffer until ``migrate_out`` has read the last leaving atom, then places them, so every slot that a leaving atom held is free before any arrival is placed and the placement does not depend on timing. It keeps a running count of free slots per bank to choose the bank, and finds the lowest free slot by a search over groups of the bank's bitmap. Both units use a bank's SRAM port only when no pass is running.

The link protocol, slot allocation and the pipeline that reads and writes the bitmaps were model-checked in Murphi before their RTL was written (``make model``). What the models found is folded into the interface document, and each counterexample is a testbench run.

Migration counts
----------------

``regs`` keeps two counts of migration, ``LEAVE_COUNT`` and ``ARRIVE_COUNT`` (interface document, Migration counts). Each is a 16-bit register that adds its event in every cycle and wraps. A write that is accepted at its address loads the event of that cycle instead, as for ``STRAY_COUNT``, so an event on the edge of a clear is kept. The addresses 0x0E and 0x0F lie in the range whose writes are dropped while the block is busy or clearing, and the counts move only while it is busy, so a clear never meets an event in practice.

The events come straight from registers that already exist, so the counts need no pipeline stage of their own. The top level forms them (``leave_flit`` and ``arrival_write``) and passes them to ``regs``.

.. list-table::
   :header-rows: 1

   * - Count
     - Event
     - Registers tapped
   * - ``LEAVE_COUNT``
     - ``mig_out_valid`` and not bit 200 of ``mig_out_data``
     - the two output port registers in ``migrate_out``
   * - ``ARRIVE_COUNT``
     - either bank's state write by ``migrate_in``
     - ``migrate_in``'s two ``state_ce`` registers

The read multiplexer of ``regs`` selects the counts at 0x0E and 0x0F as it does any other register, and a fetch loads its output into the 16 read data registers (``access_read_data``). A fetch on the edge of an event therefore returns the count before that event. Synthesised, the RTL has 32 registers more than release 1.1's netlist, the two counts.

Release 1.2 made this change as a functional ECO on release 1.1's final layout, with the RTL, testbench and model changes kept as patches, so that release 1.1's placement, clock tree and routing stayed as signed off. Release 1.3 builds the counts from the RTL with the rest of the block (see RTL freeze).

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Count
     - Use
   * - ``u_state_even``, ``u_state_odd``
     - fakeram7_256x256
     - 33.25 x 84.0
     - 2
     - state word per slot, single port
   * - ``u_acc_{fast,slow}/acc_{even,odd}_{lo,hi}``
     - fakeregfile_128x64
     - 8.36 x 33.6
     - 8
     - accumulators, one read and one write port

Both are reached only through the wrappers ``sram_state`` and ``sram_accum``. The kit ships no usable simulation model for the register file, so the project has its own with the LEF's pins (``tb/models/fakeregfile_128x64.sv``). Its read of a word that is written on the same edge returns the old word, which the accumulate loop relies on. Both macros have only a typical timing view, so their arcs are derated by 10% in the constraints. Their signal pins lie on one vertical edge on M4, and M1 to M4 are blocked over them.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - ``clk``
     - ``clk``
     - 0.941 ns (func), 5.0 ns (shift)
     - everything but the ring node
   * - ``ring_clk``
     - ``ring_clk``
     - 4.0 ns (func), 5.0 ns (shift)
     - ``ring_node``

The two clocks are asynchronous. A register access crosses from ``ring_node`` to ``regs`` by a four-phase request and acknowledge, each through a two-flop synchroniser, with the address and data held stable while the request is high. Each domain also sends its synchronised in-reset level to the other. The constraints bound every crossing with a maximum delay instead of cutting it.

The ring node holds one fetched value at a time, for the read that fetched it. A repeat of that read collects it, and a 10-bit count drops it 1,024 ``ring_clk`` cycles after the fetch if no repeat comes. While a value is held, a read of another address is answered not ready and starts no fetch, and writes go through without touching the value. So two reads repeated in turn, or a read between writes, are each answered within a few attempts (interface document, Register ring).

Both resets are synchronised in their own domain and used synchronously, since the scan flops have no asynchronous reset. Every clock gate's enable is the unit's busy term OR its domain's in-reset level, so a synchronous reset reaches every gated flop. The minimum lengths in the interface document follow from the synchronisers. A core reset must last until the ring node has seen it, which takes up to three ``ring_clk`` cycles (12 ns, 13 ``clk`` cycles) after the core synchroniser's two cycles, and we ask for 64 ``clk`` cycles (60 ns) to leave a wide margin. A ring reset of 16 ``ring_clk`` cycles is seen by the core within three ``clk`` cycles.

The modes are ``func`` and ``shift``. Scan uses muxed-D scan flops, swapped in after the floorplan: eight chains on ``clk`` and one on ``ring_clk``, none ending on a synchroniser's first stage. Clock gates are the kit's ICG cell behind the ``clock_gate`` wrapper, with the test enable tied to ``scan_en``.

The chains are stitched twice. After global placement they run by location, so that placement sees them. Once the clock tree is built they are stitched again by clock leaf (``flow/scan_restitch.tcl``). The ``clk`` flops are cut into eight groups of equal count, taken leaf by leaf from west to east, and each chain walks the leaves of its group from the latest clock arrival to the earliest, in bins of 8 ps, with the flops of one leaf in placement order. A step between two flops of one leaf shares the whole clock path, so it meets hold with the flop's own clock-to-output delay, and a step to another leaf goes to an earlier clock except within one bin. Hold repair buffers the few steps that still need it, so no lockup latch is used. The chain order is written to ``scan_chains.txt`` beside the netlist, and the placed order to ``scan_chains_placed.txt`` for the floorplan check.

Clock tree
~~~~~~~~~~

The tool builds one tree for each clock net: ``clk``, ``ring_clk`` and the output of every clock gate. A gate that needs more delay than the root gives is then fed by a tap buffer of its own, which starts beside the driver of an upper net of the ``clk`` tree, so that the net sees one more pin on a short wire. Three measured passes move each tap buffer to the upper net that lands its registers nearest the mean arrival of the ungated registers, each keeps the best net it found, and a tap buffer more than 60 um from its gate then moves halfway along. Each SRAM clock pin gets a buffer of its own beside it, and the buffers of one macro share a tap buffer placed the same way (the register files 30 ps early, for their read path into the sum register). Hung straight on the upper nets, as in release 1.0, the gates loaded them with long wires, and every move shifted the rest of the tree.

Every pin of both trees, buffers and gates included, is held to a transition of 120 ps in both modes by ``set_max_transition -clock_path``. That is twice sign-off's 60 ps at register clock pins. A slower edge comes from a long wire into a leaf buffer, and such a wire delays its leaf by the same time at both corners while the cells are about 40% faster at FF, so the leaf's registers are late against the mean at one corner and early at the other. With the tool's default leaf clusters of 50 um, run 07 had leaf buffers up to 80 um from their driver, 213 ps edges at SS and 67 ps of wire ahead of one leaf. Its port registers on that leaf needed about 85 ps of hold delay at FF, which cost the migration inputs their setup at SS. The tree is now built with leaf clusters of at most 20 um and a buffer every 40 um, and each leaf buffer is a ``BUFx6f``, which drives a 20 um cluster of up to 30 clock pins within the edge at half the input capacitance and internal energy of the ``BUFx12f`` that the builder picks by itself (runs, run 17). With 30 um clusters, one leaf net of run 14 was routed partly on M2 and gave three register clock pins 71.9 ps at TT, against sign-off's 60 ps. The builder can still leave a branch buffer more than 100 um from some of its leaf buffers (159 ps at SS in run 08), so each group of leaf buffers more than 40 um from its driver gets a buffer of its own at its centre, and a register left on a branch net is moved to the nearest leaf net on the mean. ``make check-physical`` reads the transition at every pin of the tree at each corner and mode, and fails above the limit.

Sign-off holds every port register to 5% of the period (47.05 ps) from the mean arrival, and the tree is built to keep them within 40 ps at SS. Nothing after the tree corrects them, because the timing ECO swaps no clock cell (see Hold margins). The first and last flop of each scan chain count as port registers. A chain ends on the reset flop nearest the mean, and it starts on the flop nearest its ``scan_in`` port among those within 10 ps of the mean (on the flop nearest the mean if none is), so that the net from the port stays short. In release 1.0 the gated branches landed 30 to 50 ps after the ungated registers, and the ECO of that time swapped 12 clock buffers to bring the worst port register from 52.8 to 38.5 ps. With the tap buffers of release 1.1 the tree met 40 ps by itself, and in run 20 the worst port register was 28.3 ps from the mean at SS with no swap.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside delay
     - Left inside (941 ps less 28 ps uncertainty)
   * - force and position streams
     - 376 ps
     - 537 ps
   * - migration links
     - 518 ps
     - 395 ps
   * - register ring (4.0 ns)
     - 2.0 ns
     - 1.97 ns

Every port on these interfaces meets a register next to its pin, so the inside budget covers the pin wire and one buffer. Port delays are measured from the mean clock arrival at the registers, so port registers are balanced to the tree's mean.

Hold margins
~~~~~~~~~~~~

Hold is repaired after the clock tree and again after global route, and each stage first reads the SDC again, so that the port delays count from the register nearest the mean under that stage's own estimate. Each repair runs four passes with a margin for each class of path (``flow/hold_repair.tcl``). Register and SRAM inputs come first, with the port and scan data inputs held out. The paths from the ``scan_in`` ports to the chains' first SI pins follow in a pass of their own, with every other endpoint held out, since their margin may be the largest. Port inputs come next and the other scan data inputs last. For the register, port and scan classes a margin is the amount by which the flow's hold slack at global route exceeded sign-off's on the routed block for 99% of the class's endpoints in run 11 (runs, timing correlation), plus about 6 ps that the ECO's hold target asks for. The ``scan_in`` class has only nine paths. Its margin must be at least 8 ps plus the largest gap between the flow's hold at global route and sign-off's on them in a trial route, 19.6 ps on run 25's (runs, scan-input correlation), and it is 25 ps. A build at 20 ps left ten pins of a 44-load net in the stream band up to 3 ps over sign-off's 320 ps slew limit, through a different legalisation of its buffers, and the timing ECO, which only swaps cells, cannot mend a slew that the wire sets. The trial's 25 ps passed every check.

.. list-table::
   :header-rows: 1

   * - Class
     - Gap at global route
     - Margin
   * - register to register and SRAM inputs
     - 11.9 ps and 6.6 ps (99%, run 11)
     - 15 ps
   * - ``scan_in`` ports to the chains' first SI pins
     - 11.6 ps, the largest of the nine (run 25's trial route, runs, scan-input correlation)
     - 25 ps
   * - port inputs
     - 5.1 ps, with the stage's own reference register (99%, run 11)
     - 11 ps
   * - scan data inputs
     - 3.7 ps within one clock leaf, 9.2 ps between leaves (99%, run 11)
     - 10 ps

Register paths keep 15 ps instead of 18 ps, so the tail of that class is left to the timing ECO (``flow/eco.tcl``). The ECO times the routed block as sign-off does and swaps the threshold voltage of data cells only, to SLVT for setup at SS and to RVT for hold at FF in both modes. Hold is mended to +6.5 ps, and to +8 ps on the paths from the ``scan_in`` ports. The ECO collects the clock network from the ``clk`` and ``ring_clk`` ports through buffers, inverters and clock gates, and it never swaps or resizes a cell of it, nor a spare cell (see ECO provision).

The ``scan_in`` paths became a class of their own after run 18. A chain's first flop was then the one nearest the mean clock arrival rather than the one nearest its port, so its input buffer could drive a long net. Global route gave the path from ``scan_in[3]`` at FF 20.1 ps of hold slack where sign-off read 1.4 ps on the routed block, 19.4 ps of it from the estimate of the buffer and its net, and the repair stages added no buffer. Release 1.1's ECO then brought the path to +8.2 ps only by swapping the capturing flop's leaf clock buffer to SLVT. We now start each chain near its port (see Clock tree), repair the nine paths to a margin measured on them, and hold them to +8 ps with data cells alone, so that no clock cell has to change.

Floorplan
---------

A first estimate put the standard cells at about 6,150 um2 (scan flops at 0.36 um2, logic at about 0.08) and the macros at 7,834 um2, so that at the starting utilisation of 56% the core was about 25,000 um2, or about 180 x 139 um at 1.3:1. Up to release 1.2 the floorplan script derived the outline from the synthesized netlist at 56%, and from run 05 on it gave a die of 183.924 x 141.480 um. Release 1.3 fixes those figures in the flow configuration. The die runs from (0, 0) to (183.924, 141.48) and the core from (1.08, 1.08) to (182.844, 140.4), so that the macros and pins, which are placed from the core, stay where release 1.2 had them. The core is then 181.764 x 139.32 um (25,323.4 um2). At the end of the floorplan stage the standard cells, taps aside, take 6,366.9 um2 and the macros 7,833.2 um2, a starting utilisation of 56.07%, and the spare-cell field (see ECO provision) brings it to 56.27%. The LEF's pins must stay exactly as release 1.2's, and ``make check-views`` compares them with release 1.2's LEF.

From west to east the core holds these bands.

1. Stream band, about 60 um wide. The fast accumulator register files sit in a row along the north edge and the slow ones along the south edge, each row as two facing pairs with the class pipeline between them and just inside the row. The south row is mirrored top to bottom so that the read-data pins face the pipeline in both rows. The force ingress registers sit at the west edge next to their class and the position FIFO in the middle of the edge.
2. ``u_state_even``, MY, pins facing east.
3. Kick channel, about 40 um, holding both lanes, the migration read and write multiplexers, ``regs`` near the north edge and the sequencer.
4. ``u_state_odd``, R0, pins facing west into the same channel.
5. Migration band, about 13 um, with the link registers and the receive buffer at the east edge.

Both state SRAMs are centred vertically, leaving bands of about 27 um above and below for logic and wires. Over a macro only M6 runs east to west (M5 and M7 are vertical, M8 and M9 carry power), which gives about 850 usable tracks over 84 um after the straps and the router's derating. The migration buses (about 516 wires) cross ``u_state_odd`` on M6, about 60% of it, and the position wires (about 260) cross ``u_state_even``. The accumulator data starts in the north and south rows and takes the bands above and below ``u_state_even``. Macros get a halo for the hold buffers that their pins need (about five buffers per switching input).

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - west
     - fast and slow force streams, position stream
     - 393
   * - east
     - migration links
     - 516
   * - north
     - clocks, resets, register ring
     - 38
   * - south
     - scan
     - 19

Signals route on M1 to M7. The power grid uses the M1 and M2 rails, M5 and M6 straps over the logic and the macros, M7 at twice the stock density, and M8 and M9 straps, 2 um wide at a 6 um pitch, that are the block's supply pins. The bump map assumed for the IR-drop analysis is given in the integration notes (Power). The clock enters at the north centre. The SRAM clock pins hang on the register tree rather than a separate macro tree.

ECO provision
-------------

The block carries a field of spare cells, so that a later change of logic can be made in the metal layers alone. Such a change connects spare cells with new wires and leaves every placed cell, the clock tree and the scan order as they are. The field is laid out with the block. ``flow/spare_field.tcl`` places it at the end of the floorplan stage, before global placement, and fixes every spare cell, so that the placer, the clock tree and the repairs work around it.

Clusters
~~~~~~~~

The field is 21 clusters on a coarse grid over the standard-cell area. Their positions follow from the macros and ports of the floorplan, which the script queries, and it writes each cell's site to a plan (``spare_field.txt``) beside the netlist.

.. list-table::
   :header-rows: 1

   * - Region
     - Clusters
   * - stream band
     - four at the quarter points of the logic between the accumulator rows, and one in the ingress strip beside each row
   * - north of the state SRAMs
     - four control clusters at the corners of a 16 by 12 um rectangle where ``regs`` and the sequencer are placed, one at the west end and one above ``u_state_odd``
   * - kick channel
     - one at its south end, 6 um east of the centre line, and two on the centre line at one half and six sevenths of the SRAMs' height
   * - south of the state SRAMs
     - one at the west end in the bottom rows, one at the west edge of ``u_state_odd`` and one below the migration band
   * - migration band
     - three small clusters beside ``u_state_odd``, near its north and south ends and at its middle

The strip south of the kick channel holds only the lanes' gated registers, 270 of the 278 flops there in the trial, so a spare flop in it would find no ungated leaf within 20 um (runs, run 25). Its cluster therefore stands at the kick channel's south end, where the channel's ungated registers begin, and the west one in the bottom rows beside the ungated class pipeline of the south pair channel. The west side of the control rectangle stands at the mean x of the clock, reset and ring ports, which are all on the north edge, and its middle at the middle of the strip north of the state SRAMs, so it lies inside the core. The script stops if a cluster does not fit within 8 um of its centre. No cluster stands in an accumulator pair channel, the 9 um channel between the two register files of a pair, because those channels hold the class pipeline and the hold buffers of the register files' pins.

.. list-table::
   :header-rows: 1

   * - Kind
     - Clusters
     - Cells per cluster
     - Masters
   * - control
     - 4
     - 28
     - 3 ``SDFHx1``, 3 ``NAND2x1``, 4 ``NOR2x1``, ``AOI21x1``, ``OAI21x1``, 2 ``XOR2x1``, ``XNOR2x1``, 3 ``INVx1``, 2 ``BUFx2``, 2 ``AO22x1``, ``FAx1``, 3 ``HB1xp67``, ``TIEHIx1`` and ``TIELOx1``
   * - grid
     - 14
     - 21
     - ``SDFHx1``, 2 ``NAND2x1``, 2 ``NOR2x1``, ``AOI21x1``, ``OAI21x1``, ``XOR2x1``, ``XNOR2x1``, 3 ``INVx1``, 2 ``BUFx2``, ``AO22x1``, ``FAx1``, 3 ``HB1xp67``, ``TIEHIx1`` and ``TIELOx1``
   * - band
     - 3
     - 14
     - ``SDFHx1``, ``NAND2x1``, ``NOR2x1``, ``AOI21x1``, ``OAI21x1``, ``XOR2x1``, ``INVx1``, ``BUFx2``, ``AO22x1``, ``MAJx2``, 2 ``HB1xp67``, ``TIEHIx1`` and ``TIELOx1``

The mix follows release 1.2's patch, which used flops, NOR2, XOR2 and a few AND, OR and NAND gates. The control clusters are denser, since a change of the register map lands near ``regs``. ``AO22x1`` stands in for a two-input multiplexer, which the kit lacks, and ``FAx1`` and ``MAJx2`` give a carry. ``TIEHIx1`` is a spare logic 1, with its output open. The ``HB1xp67`` delay cells are there because a metal-only change cannot swap a cell to mend hold. The gates are LVT, the design's first threshold voltage, and the delay cells RVT. In all the field has 448 cells, 29 of them flops, and 48.89 um2 of cell area, and it raises the starting utilisation from 56.07% to 56.27%.

Rules
~~~~~

The script connects each spare flop's CLK to the ``clk`` net and its SE to the chains' buffered scan enable, and the scan stitching puts it in a ``clk`` chain like any other flop. The tree builder clusters sinks by place and count, and in the trial it hung three spare flops on leaves 22 to 41 um away, so once the tree is built each spare flop moves to the nearest leaf buffer of the ungated register tree that also clocks functional flops. The field must meet these rules on the final layout, and ``make check-spare`` (``scripts/spare_field_check``, part of ``make signoff``) checks them there.

1. Every input of a spare gate, and the D of every spare flop, is tied low by its cluster's own ``TIELOx1``, and no spare gate's output drives a net. A flop's CLK, SE and SI are its clock and scan connections and are not tied.
2. A spare flop is the design's own scan flop (``SDFHx1`` in LVT) and is stitched into one of the chains 0 to 7. Chain 8, which shifts on ``ring_clk``, never takes a spare flop.
3. A spare flop is clocked by a leaf buffer within 20 um whose path up to the ``clk`` port runs through buffers and inverters alone, and whose net also clocks at least one functional flop and no SRAM clock pin. A spare flop therefore never hangs on a gated leaf, an SRAM's clock buffer or ``ring_clk``. The field adds no leaf buffer of its own.
4. Every functional flop lies within 35 um, in a straight line, of the centre of a cluster that has a spare flop with D tied low and at least eight spare gates. Every spare cell other than a flop and the ``TIELOx1`` counts as a gate here, the buffers, delay cells and ``TIEHIx1`` included.
5. Each master is in the kit's LEF and off the flow's list of cells not to use (``DONT_USE_CELLS``, given in the Makefile). The scan flop is the exception, because that list bars ``SDF*`` only to keep synthesis and repair off scan flops, which the scan swap puts in. The spare flop must be the master of most functional flops.
6. The field takes at most 60 um2 of cell area and 0.5% to 1.5% of the standard cells, counted without tap and fill cells.
7. Each cell stands, fixed, on the site that the plan gives it.

The script writes the plan at the floorplan stage, before placement, the clock tree, the repairs and the ECO, so a cell that any of them moves later fails rule 7. ``make check-spare-selftest`` runs in CI on the placed block, and the check must fail there on a deleted cluster and on a cell moved by three sites. The check's report gives the field by master and by cluster, and for each region the largest distance from a functional flop to a usable cluster.

The platform's own list bars every ``*xp*`` cell, ``HB1xp67`` among them. The flow's list replaces it and names the ``xp`` logic cells that it bars by family, which leaves the HB delay cells free, and the check reads the flow's list. The script stops if a master is missing from the LEF or on that list, or if the field is over 60 um2.

The gates, the tie cells and the tie nets carry ``dont_touch`` from insertion, so that no repair of the flow resizes, removes or reconnects them (``repair_tie_fanout`` and ``repair_design`` among them). The spare flops do not, since the clock tree builder stops on a ``dont_touch`` sink. The timing ECO skips every spare cell by name, so a spare flop keeps the design's master.

Rule 4 counts every functional flop and measures a straight line, and both make the field look nearer than it is. The ``ring_clk`` registers have no spare flop on their clock, so a change in the ``ring_clk`` domain is out of scope for a metal-only change. A register behind a clock gate can be served only through a recirculating multiplexer (see Using the field). Near a macro a wire is longer than the straight line, since a flop in a pair channel is reached through the channel's mouth and logic beside a state SRAM goes round it.

Using the field
~~~~~~~~~~~~~~~

A metal-only change starts from the new RTL, synthesised and compared with the block's netlist, so that the changed logic is known gate by gate. That logic is then mapped onto the masters of the field alone. The field has no AND or OR gates and no three-input NAND or NOR, so each of those is built from NAND2, NOR2 and INV spares, with ``AO22x1`` for a multiplexer and ``FAx1`` or ``MAJx2`` for a carry (runs, paper mapping). Each mapped gate takes a spare of its master in the nearest cluster, and each new register a spare flop. Note that ``SDFHx1`` gives only QN, so the logic in front of a spare flop or after it takes the inversion. A used spare input is disconnected from the tie net and connected to its new net, and a logic 1 comes from the cluster's ``TIEHIx1``. A spare flop keeps its clock, scan enable and scan connections, so that the tree and the scan order stay as they are. Its D is reconnected, and its QN gets the new loads beside the next flop's SI.

Spare flops sit on ungated leaves. A new register that belongs behind a clock gate is therefore made with a recirculating multiplexer in front of a spare flop: an ``AO22x1`` selects between the new data and the flop's own value, which an ``INVx1`` on QN gives back, with the gate's enable and its complement as the selects.

The new wires are routed incrementally on the final layout. The touched nets lose their wires and the router routes them again, with every cell where it stands. Sign-off then judges the result against the new RTL, with the ports, pins, outline, placement and clock tree of this layout held frozen.

A path that misses hold takes ``HB1xp67`` cells from the cluster in series, since no cell can be swapped. Setup has no such remedy, so the new logic must stay within the clusters nearest its registers. A change that needs a new clock gate, an SRAM port or more cells near one spot than the nearby clusters hold cannot be made in metal alone. Release 1.2's counts, at 32 flops and 194 gates near ``regs``, are such a change (runs, paper mapping).

Power
-----

For the static IR-drop check each 256x256 SRAM is counted at 6 mW and each 128x64 register file at 3 mW, 36 mW for the ten macros, on top of the standard cells' power from the workload. The drop must stay within 3% per rail. The sign-off analysis adds these figures to the power that the macros' Liberty views already give (about 3 mW for a state SRAM and 5.9 mW for a register file at the workload's activity), so it counts 88.8 mW for the macros and 104 mW in all (run 06). The grid is sized to meet 3% under that count. With the macros at the specified figures alone, the same grid dropped 1.5% on VDD, on the layout of run 04 (runs/, runs 05 and 06).

Size
----

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Cells synthesized (first estimate)
   * - force ingress and accumulate, both classes
     - 900
     - 7,500
   * - kick lanes (2)
     - 2,400
     - 20,000
   * - position egress
     - 1,300
     - 4,000
   * - migration and slot bitmaps
     - 2,700
     - 10,000
   * - sequencer, regs, ring node
     - 1,000
     - 5,500
   * - total synthesized
     - 8,300
     - 47,000

Hold buffers at the 1,172 switching SRAM inputs (about five each) and for scan and the ports add about 9,000 cells as placed. ``KICK_LANES`` is the sizing parameter. Cells are counted at the first synthesis and after the first placement with hold repair, and the parameter is set to come nearest 50,000 cells as placed. The kick channel holds either lane count.

The first synthesis (runs/, run 01) gave 57,673 cells with two lanes and 44,536 with one, and 62,900 and 49,257 instances after placement, before hold repair. A lane came out at about 13,000 cells, well above the estimate of 10,000 in the size table, because the multipliers and adders that meet 941 ps need carry-save trees and prefix adders. Two lanes would place at about 69,000 cells, one at about 55,000, so ``KICK_LANES`` is 1. The inner step then takes 1,024 cycles plus fill, and the throughput of the force streams is unchanged.

Verification
------------

The reference model (``model/pamplonita_model.py``) is written from the interface document and is bit-exact at the level of transactions: accumulator sums, states after each pass, positions of each step, migration, the migration counts and the final state read back by ``UNLOAD``. The self-checking testbench drives both force streams from a model of the force pipelines, whose forces are a fixed function of the positions it receives, so any wrong position corrupts every later result. It has 12 runs, listed below (``reset_random`` runs with two seeds), and the design review table (Pamplonita-INT design review) names the run that covers each finding.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - ``workload``
     - 420 atoms, back-to-back runs at k = 1 (N = 3), 2, 4 and 8 (N = 2) with migration at every boundary, same-slot runs one to three cycles apart, sums that wrap, null beats; the slow-kick scaling check (k = 4 against k = 1); the stall and step-time figures. Fails unless same-slot packets one, two and three cycles apart on each stream, one slot on both streams in one cycle, an arrival into a slot vacated at the same boundary and a flit arriving as a credit is granted were each seen.
   * - ``backpressure``
     - ``pos_tready`` withheld for whole B and KD passes while next-step packets are offered, and 60% random ``pos_tready``. Fails unless fast packets waited for the pass that reads them, slow packets were taken during a KD pass and an arrival took a slot vacated at the same boundary.
   * - ``migration``
     - full-cell overflow with the credit withheld, a write of one to ``STATUS.overflow`` that must leave it set, a nearly full cell, credit exhaustion, early arrivals, leaving and arriving atoms in one bank, stray packets to free and leaving slots followed by arrivals into them. Fails unless the same three collisions as in ``backpressure`` were seen.
   * - ``exodus``
     - half the cell and then the whole cell leaving, with an interface that grants 300 credits and returns them only when its buffer is full. Fails unless a credit was counted in the cycle in which another was spent.
   * - ``reset_traffic``
     - ``rst_n`` alone in mid-migration with the interface released first and a read value held in the ring node, then in the first cycle after ``rst_n`` rises an atom and a credit from the interface (ignored, with one credit in circulation so that a counted one would show), a null force beat (held until the next run) and a ring read (answered not ready, then the reset value). ``ring_rst_n`` alone in mid-access during a run, with an enumerate on the first ``ring_clk`` edge that the specification allows.
   * - ``reset_random`` (two seeds)
     - both resets at their minimum lengths, from power-on and then alone and together from random points of a run (``rst_n`` alone, then ``ring_rst_n`` alone in mid-access with the run going on, then both), and at every cycle offset of a ring-to-core register write (then a check of the register and a fresh write) and of a ring read with its fetch back (then a read that must return the value after the reset)
   * - ``reset_ports``
     - both resets together at their minimum lengths while both force streams are inside a step, with the first-cycle accesses of ``reset_traffic`` on the links and the force stream, the first enumerate and a read during the sweep (not ready, then the reset value), then a full load, run and unload
   * - ``collisions``
     - a run of N = 0 on four atoms loaded into slots 0 to 3 (k = 1, every factor 4096, atom 0 at velocity x = -759), with one fast packet of force (2, 2, 2) per atom and a slow null beat, which fails if ``UNLOAD`` returns any state word changed. Then a directed run of N = 1 at k = 1 on 40 atoms that the testbench loads and checks itself: same-slot packets one, two and three cycles apart and on both streams in one cycle, with sums that wrap, checked in the velocities after B's half kick and in B's position step; packets of B's step offered while B reads (taken after it, and checked in K's half kick) and packets offered after the last step (never taken); a read and a clear of ``STRAY_COUNT`` timed against ``clk`` inside a stray flood, checked exactly, with at least one stray counted on the edge of the clear; an unload with two credits returned one to six cycles after their flits, at least one credit counted as another is spent, and the credit count checked exactly with returns stopped
   * - ``corners``
     - a marker packet to the first slot of a pass, packets offered while ``tready`` is low and between runs, ``STRAY_COUNT`` saturation and clear, an N = 0 run
   * - ``ring``
     - enumeration, frames for other nodes, not-ready answers and retries, back-to-back writes, dropped configuration writes during a run, a ring reset in mid-access. Reads of ``FACTOR_2`` and ``FACTOR_11`` in turn, a header every 2 to 16 ``ring_clk`` cycles, and a read of ``FACTOR_2`` between writes to a ``CELL_LO`` or ``CELL_HI`` register, a frame every 6, 9 and 12 cycles, each read sent again until it is done. Fails unless every read is answered done with its register's value within four attempts. Then the held value: a read of another address while it is held (not ready, after which the held read returns its own value), a write while it is held (applied), a write to the held address (the held read returns the value from before the write), and an abandoned read, which must hold off a read of another address until 1,024 to 1,064 ``ring_clk`` cycles after it
   * - ``counts``
     - 240 atoms with heavy migration, up to 90 arrivals and at least 40 leavers at each boundary, in runs at k = 1, 2, 4 and 8, with the counts cleared while idle and writes to them dropped during a run; timed fetches and dropped clears of ``LEAVE_COUNT`` through unloads of a full cell, and of ``ARRIVE_COUNT`` against single arrivals in a seven-boundary run; a ring reset alone in an unload and while idle, which must leave the counts alone; core resets in an unload and in a load, with a read in the first ring cycle after (not ready) and the next load and unload counted from zero; 128 loads and unloads of a full cell, through 0xFFFF to zero. Fails unless a fetch of each count met a counted event on its edge and another came on the edge after one, and a dropped clear met one. The scripted cases of the other runs also check both counts, and ``ATOM_COUNT`` against them, after each load, run and unload.

With no mutant on, every run passes on the RTL and on the synthesized netlist (``signoff`` gatesim on ``1_2_yosys.v``).

Protocol models
~~~~~~~~~~~~~~~

``make model`` runs two Murphi models with rumur, and ``make -C formal selftest`` shows each of them failing on five planted faults. The message model (``formal/link.m``) has both link ends, two slots per bank, five atoms, our four-flit buffer and a two-flit interface buffer, zero link latency, end markers, the release after pass B, slot allocation, ``LOAD``, ``UNLOAD``, the overflow stop and a reset of both ends with up to two cycles of skew. It checks that every atom is in exactly one place, that credits balance, that markers and ``pos_tlast`` come in order, that no flit or credit reaches an end in reset, and that the only stop is the overflow stop (398,000 states, 9 s). The pipeline model (``formal/pipeline.m``) follows both accumulate pipelines cycle by cycle with their bypasses, the stray check, the passes' read and clear, and the migration units' reads and writes, over one slot per bank (4.3 million states, 92 s). It keeps sums modulo 3, because modulo 4 took 285 s, and it leaves out deadlock, lane stalls and the full cell, which the message model covers. Neither model has more than one reset after power-on, a one-sided reset or a link latency above zero.

RTL freeze
----------

The RTL is frozen as it stood for run 05, the first ``make signoff`` from a clean checkout (runs/, run 05). From then on, a change to ``rtl/`` needs a reason from a sign-off report, a review finding or a failing test, and the change and its reason are recorded in runs/. The outline is fixed with it at 183.924 x 141.480 um, and two goals of the sign-off configuration hold it there. The flow, the constraints and the placement inside the outline may still change, and ``make signoff`` rebuilds the block from them.

Release 1.3 took release 1.2's patched sources into ``rtl/``, ``tb/`` and ``model/``, byte for byte as release 1.2's ``make eco-sources`` wrote them, and the reason is recorded in runs/ (runs, run 25). Release 1.4 changes ``sequencer``, ``kick_lane``, ``pamplonita_pkg`` and ``ring_node`` for two faults that failing tests showed, a run of N = 0 that half-kicked every velocity and ring reads that were never answered done, and the reasons are recorded in runs/ (runs, run 27). ``make signoff`` builds release 1.4 alone. Releases 1.0, 1.1, 1.2 and 1.3 are rebuilt from their own commits (ab721a4, 3f2a914, 1c70888 and 05724fc).
