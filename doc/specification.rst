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

We keep velocities at half steps (leapfrog form). The closing fast half-kick of one inner step and the opening one of the next use the same forces, so they merge into the full fast kick of each pass. At an outer boundary the closing slow half-kick of one outer step and the opening one of the next merge the same way into the full slow kick of B. The first B of a run applies only the opening halves and K only the closing ones. Running B first in each outer step puts the slow kick at inner times 0, k, 2k and so on, where the RESPA method has it. The interface document's worked example (k = 4) shows the positions that follow.

Kick lane
~~~~~~~~~

A lane walks the slots of its bank in ascending order. The state SRAM has one port, so each slot takes a read turn and a write turn, and the lane keeps several slots in flight to cover the SRAM latency and its own pipeline. For each slot it reads the accumulator words of the classes that the pass kicks and clears them through the register files' write ports in the same slot turn. A free slot gets its accumulators cleared but its state is not touched and no record is sent.

Per axis the lane forms the product of the atom's factor with the pre-scaled sum of the two classes' forces, so the kick rounds exactly once. The scale by 2^(e + 1) has only the few amounts that the passes use (0 to 4), so it is built as a sporadic shifter in the manner of the sporadic logarithmic shifter paper (Section III), as a small set of hard-wired shifts behind a multiplexer, not as a full barrel shifter.

With ``KICK_LANES`` = 2 the lanes take one bank each, in parallel. With 1 the lane takes the even bank and then the odd bank, and an inner step takes 1,024 cycles plus fill. The block is built with one lane (see Size).

Positions
~~~~~~~~~

The lanes hand their records to ``position_egress``, which pairs them into beats. When its FIFO is nearly full it stalls the lanes, which then issue no new slot. The threshold leaves room for every record still in flight. Because a stalled pass keeps the accumulators, the force pipelines must not make ``pos_tready`` wait for ``fast_tready`` or ``slow_tready`` (interface document, Position stream).

Migration
---------

Migration is released after each B. ``migrate_out`` scans the leave bitmap in groups, reads each leaving atom through the bank's state SRAM port, sends it when it holds a credit and sets its free bit. ``migrate_in`` holds arrivals in its buffer until ``migrate_out`` has read the last leaving atom, then places them, so every slot that a leaving atom held is free before any arrival is placed and the placement does not depend on timing. It keeps a running count of free slots per bank to choose the bank, and finds the lowest free slot by a search over groups of the bank's bitmap. Both units use a bank's SRAM port only when no pass is running.

The link protocol, slot allocation and the pipeline that reads and writes the bitmaps were model-checked in Murphi before their RTL was written (``make model``). What the models found is folded into the interface document, and each counterexample is a testbench run.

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

Both resets are synchronised in their own domain and used synchronously, since the scan flops have no asynchronous reset. Every clock gate's enable is the unit's busy term OR its domain's in-reset level, so a synchronous reset reaches every gated flop. The minimum lengths in the interface document follow from the synchronisers. A core reset must last until the ring node has seen it, which takes up to three ``ring_clk`` cycles (12 ns, 13 ``clk`` cycles) after the core synchroniser's two cycles, and we ask for 64 ``clk`` cycles (60 ns) to leave a wide margin. A ring reset of 16 ``ring_clk`` cycles is seen by the core within three ``clk`` cycles.

The modes are ``func`` and ``shift``. Scan uses muxed-D scan flops, swapped in after the floorplan: eight chains on ``clk`` and one on ``ring_clk``, none ending on a synchroniser's first stage. Clock gates are the kit's ICG cell behind the ``clock_gate`` wrapper, with the test enable tied to ``scan_en``.

The chains are stitched twice. After global placement they run by location, so that placement sees them. Once the clock tree is built they are stitched again by clock leaf (``flow/scan_restitch.tcl``). The ``clk`` flops are cut into eight groups of equal count, taken leaf by leaf from west to east, and each chain walks the leaves of its group from the latest clock arrival to the earliest, in bins of 8 ps, with the flops of one leaf in placement order. A step between two flops of one leaf shares the whole clock path, so it meets hold with the flop's own clock-to-output delay, and a step to another leaf goes to an earlier clock except within one bin. Hold repair buffers the few steps that still need it, so no lockup latch is used. The chain order is written to ``scan_chains.txt`` beside the netlist, and the placed order to ``scan_chains_placed.txt`` for the floorplan check.

Clock tree
~~~~~~~~~~

The tool builds one tree for each clock net: ``clk``, ``ring_clk`` and the output of every clock gate. A gate that needs more delay than the root gives is then fed by a tap buffer of its own, which starts beside the driver of an upper net of the ``clk`` tree, so that the net sees one more pin on a short wire. Three measured passes move each tap buffer to the upper net that lands its registers nearest the mean arrival of the ungated registers, each keeps the best net it found, and a tap buffer more than 60 um from its gate then moves halfway along. Each SRAM clock pin gets a buffer of its own beside it, and the buffers of one macro share a tap buffer placed the same way (the register files 30 ps early, for their read path into the sum register). Hung straight on the upper nets, as in release 1.0, the gates loaded them with long wires, and every move shifted the rest of the tree.

Every pin of both trees, buffers and gates included, is held to a transition of 120 ps in both modes by ``set_max_transition -clock_path``. That is twice sign-off's 60 ps at register clock pins. A slower edge comes from a long wire into a leaf buffer, and such a wire delays its leaf by the same time at both corners while the cells are about 40% faster at FF, so the leaf's registers are late against the mean at one corner and early at the other. With the tool's default leaf clusters of 50 um, run 07 had leaf buffers up to 80 um from their driver, 213 ps edges at SS and 67 ps of wire ahead of one leaf. Its port registers on that leaf needed about 85 ps of hold delay at FF, which cost the migration inputs their setup at SS. The tree is now built with leaf clusters of at most 20 um and a buffer every 40 um, and each leaf buffer is a ``BUFx6f``, which drives a 20 um cluster of up to 30 clock pins within the edge at half the input capacitance and internal energy of the ``BUFx12f`` that the builder picks by itself (runs, run 17). With 30 um clusters, one leaf net of run 14 was routed partly on M2 and gave three register clock pins 71.9 ps at TT, against sign-off's 60 ps. The builder can still leave a branch buffer more than 100 um from some of its leaf buffers (159 ps at SS in run 08), so each group of leaf buffers more than 40 um from its driver gets a buffer of its own at its centre, and a register left on a branch net is moved to the nearest leaf net on the mean. ``make check-physical`` reads the transition at every pin of the tree at each corner and mode, and fails above the limit.

Sign-off holds every port register to 5% of the period (47.05 ps) from the mean arrival, and the tree is built to keep them within 40 ps. The first and last flop of each scan chain count as port registers, so each chain starts and ends on the flops nearest the mean. In run 20 the worst port register was 28.3 ps from the mean at SS on the routed block. The timing ECO still swaps the threshold voltage of the leaf clock buffer of any port register more than 40 ps off the mean, and of its parent where that is not enough, but in run 20 it had none to swap. In release 1.0 the gated branches landed 30 to 50 ps after the ungated registers, and the ECO swapped 12 buffers to bring the worst port register from 52.8 to 38.5 ps.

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

Hold is repaired after the clock tree and again after global route, and each stage first reads the SDC again, so that the port delays count from the register nearest the mean under that stage's own estimate. Each repair runs three passes with a margin for each class of path (``flow/hold_repair.tcl``), the largest first, with the classes of smaller margin held out of the earlier passes. A margin is the amount by which the flow's hold slack at global route exceeded sign-off's on the routed block for 99% of the class's endpoints in run 11 (runs, timing correlation), plus about 6 ps that the ECO's hold target asks for.

.. list-table::
   :header-rows: 1

   * - Class
     - Gap at global route, 99% (run 11)
     - Margin
   * - register to register and SRAM inputs
     - 11.9 ps and 6.6 ps
     - 15 ps
   * - port inputs
     - 5.1 ps, with the stage's own reference register
     - 11 ps
   * - scan data inputs
     - 3.7 ps within one clock leaf, 9.2 ps between leaves
     - 10 ps

Register paths keep 15 ps instead of 18 ps, so the tail of that class is left to the ECO, which mends sign-off's own timing at FF to +6.5 ps by threshold-voltage swaps: RVT cells on the data path, and where none is left, an SLVT leaf buffer for the capturing flop. The scan data inputs fed from a ``scan_in`` port fall outside the correlation's classes. A chain's first flop is the one nearest the mean clock arrival, not the one nearest its port, so its input buffer drives a long net, and in run 18 global route gave that path at FF 20.1 ps of hold slack where sign-off read 1.4 ps on the routed block, 19.4 ps of it from the estimate of the buffer and its net. The ECO's swaps brought it to +8.2 ps.

Floorplan
---------

A first estimate put the standard cells at about 6,150 um2 (scan flops at 0.36 um2, logic at about 0.08) and the macros at 7,834 um2, so that at the starting utilisation of 56% the core was about 25,000 um2, or about 180 x 139 um at 1.3:1. The floorplan script derives the outline from the synthesized netlist instead, counting the cells, the growth from the scan swap and the macros. With one lane that is 5,715 um2 of cells, 529 um2 of scan growth and 7,833 um2 of macros, so the core is 181.1 x 138.8 um (25,128 um2) and the die 183.2 x 140.9 um. Runs 01 to 04 were made with an earlier outline that also counted 424 um2 of planned hold buffers (core 183.9 x 140.9 um), which left the floorplan at 54.4%.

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

The reference model (``model/pamplonita_model.py``) is written from the interface document and is bit-exact at the level of transactions: accumulator sums, states after each pass, positions of each step, migration and the final state read back by ``UNLOAD``. The self-checking testbench drives both force streams from a model of the force pipelines, whose forces are a fixed function of the positions it receives, so any wrong position corrupts every later result. Its runs are listed below, and the design review table (Pamplonita-INT design review) names the run that covers each finding.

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
     - directed, on 40 atoms that the testbench loads and checks itself: same-slot packets one, two and three cycles apart and on both streams in one cycle, with sums that wrap, checked in the velocities after K; next-step packets offered during K (never taken); a read and a clear of ``STRAY_COUNT`` timed against ``clk`` inside a stray flood, checked exactly, with at least one stray counted on the edge of the clear; an unload with two credits returned one to six cycles after their flits, at least one credit counted as another is spent, and the credit count checked exactly with returns stopped
   * - ``corners``
     - a marker packet to the first slot of a pass, packets offered while ``tready`` is low and between runs, ``STRAY_COUNT`` saturation and clear, an N = 0 run
   * - ``ring``
     - enumeration, frames for other nodes, not-ready answers and retries, back-to-back writes, dropped configuration writes during a run, a ring reset in mid-access

The runs take about 5 s of simulation together. With no mutant on, every run passes on the RTL and on the synthesized netlist (``signoff`` gatesim on ``1_2_yosys.v``).

Protocol models
~~~~~~~~~~~~~~~

``make model`` runs two Murphi models with rumur, and ``make -C formal selftest`` shows each of them failing on five planted faults. The message model (``formal/link.m``) has both link ends, two slots per bank, five atoms, our four-flit buffer and a two-flit interface buffer, zero link latency, end markers, the release after pass B, slot allocation, ``LOAD``, ``UNLOAD``, the overflow stop and a reset of both ends with up to two cycles of skew. It checks that every atom is in exactly one place, that credits balance, that markers and ``pos_tlast`` come in order, that no flit or credit reaches an end in reset, and that the only stop is the overflow stop (398,000 states, 9 s). The pipeline model (``formal/pipeline.m``) follows both accumulate pipelines cycle by cycle with their bypasses, the stray check, the passes' read and clear, and the migration units' reads and writes, over one slot per bank (4.3 million states, 92 s). It keeps sums modulo 3, because modulo 4 took 285 s, and it leaves out deadlock, lane stalls and the full cell, which the message model covers. Neither model has more than one reset after power-on, a one-sided reset or a link latency above zero.

RTL freeze
----------

The RTL is frozen as it stood for run 05, the first ``make signoff`` from a clean checkout (runs/, run 05). From then on, a change to ``rtl/`` needs a reason from a sign-off report, a review finding or a failing test, and the change and its reason are recorded in runs/. The outline is fixed with it at 183.924 x 141.480 um, and two goals of the sign-off configuration hold it there. The flow, the constraints and the placement inside the outline may still change, and ``make signoff`` rebuilds the block from them.

Release 1.2: migration counts
-----------------------------

Release 1.2 adds ``LEAVE_COUNT`` and ``ARRIVE_COUNT`` (interface document, Migration counts) to ``regs``. It is made as a functional ECO on release 1.1's final layout, so that the signed-off placement, clock tree and routing stay as they are. Release 1.1's RTL, testbench and flow scripts are left unchanged, and ``make`` still rebuilds release 1.1's layout from them. The RTL, testbench and model changes are patches in ``eco/``, which ``make eco-sources`` applies to a copy under ``build/eco/src``.

Logic
~~~~~

Each count is a 16-bit register that adds its event and wraps. A write that reaches it loads the event of that cycle, as ``STRAY_COUNT`` does. The events come straight from registers that already exist, so the counts need no pipeline stage of their own:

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

Release 1.1's read multiplexer gives zero at 0x0E and 0x0F. The patch therefore leaves it alone and ORs the selected count into the input of each of the 16 read data registers when a fetch addresses 0x0E or 0x0F. The write decode is rebuilt from the handshake's registers (request, acknowledge and ring-in-reset synchronisers), the ring node's held address and direction, and the sequencer's ``activity`` and ``state``, whose sweep states give ``clearing``. The resynthesised RTL has exactly 32 registers more than release 1.1's netlist, the two counts.

Gate-level patch
~~~~~~~~~~~~~~~~

``flow/eco_counters.tcl`` builds the patch cell by cell on release 1.1's final database: 32 scan flops (``SDFHx1``), 194 gates and one clock buffer, 227 cells in all. A carry into bit i of a count is the event NOR a running OR of the complements of the lower bits, since each flop gives only its complement. No start cell is removed, resized or moved. Each cell starts next to the registers that it feeds or taps, the counters next to the read data registers, and the legaliser then moves it to the nearest free sites while every start cell is LOCKED. The script stops if a cell lands east of the west edge of ``u_state_odd``, where the migration buses cross the macro on M6 and run to the east edge.

The counters' 32 flops hang on a leaf of their own. Adding them to an existing leaf would shift its latency and eat the margins of its sinks, and a gated leaf (a ``migrate_in`` entry's, for instance) gets an edge only when its unit is busy, so counts would be lost. The leaf buffer is tapped from an ungated upper ``clk`` net one level above the leaves. The script tries each upper net that feeds a leaf buffer within 40 um of the counters, with the new buffer beside the net's driver or beside one of the three leaf buffers of that net nearest the counters, and with three buffers (``BUFx4f`` and ``BUFx5`` in SLVT, ``BUFx6f`` in LVT), each legalised at its own width. With placement parasitics before and after, it takes the candidate that moves no existing clock sink by more than 1 ps at SS or FF and that lands the counters within the arrivals of their neighbours at both corners (the registers of ungated leaves within 20 um, the read data registers among them), nearest the middle of that range, with at most 60 ps at the counters' clock pins at SS. Without that last rule the second trial took a ``BUFx4f`` beside the driver of ``clknet_4_12__leaf_clk``, 30 um from the counters, and gave them 102.9 ps edges. It stops if no candidate qualifies, or if the chosen one moves a sink by more than 1 ps once placed. The flops are then legalised again around the chosen buffer, every other cell LOCKED, so that the leaf's wires stay short: placement parasitics give a leaf almost no wire delay, and in run 22, where the buffer stood at the west edge of the 10 um square that the flops had taken, the routed leaf reached 73.3 ps at SS and 61.9 ps at TT against 57.7 ps estimated, and failed sign-off's 60 ps. The script stops if the counters then fall outside their neighbours' arrivals at either corner. It reports the touched part of the tree, the counters' clock pin slew and the port registers against the mean arrival at SS before routing, and ``make counters-report`` gives the counters' clock pin slew on the extracted layout at SS and FF.

A new pin on an upper net slows every leaf below it. On release 1.1's layout a ``BUFx6f`` beside the nearest net's driver moved that net's sinks by 1.26 ps at SS, and the smaller buffers moved them by 0.6 to 1.7 ps depending on where the legaliser put them, since the net's estimated tree changes shape with the new pin (runs, ECO trial).

The flops join the ``clk`` scan chain step nearest to them between two flops of ungated leaves, in nearest-neighbour order, so the chain grows by 32 and keeps its output polarity. Chain 8, which shifts on ``ring_clk``, is never chosen.

Routing and timing
~~~~~~~~~~~~~~~~~~

The fill is removed, global routing starts incrementally from the routed block, and the nets that the patch made or whose pins it changed lose their wires. Detailed routing then routes them, fill is placed again and the supplies are connected. Detailed routing keeps most other wires: in run 22 sign-off counted 381 rerouted nets, the patch's 227, about 40 that it taps or restitches and about 110 beside them, 23 of them clock nets and the clock trunks among them. ``make counters-report`` therefore compares every clock pin of release 1.1 and the paths from the tapped registers on the extracted layouts before and after. A timing round follows in three sessions, setup at SS and hold at FF in both modes, on a SPEF that a session of its own extracts with the flow's rules, since extraction drops the router's patches from the wires it reads and a session that extracts must not write the database (runs, run 22). It looks at every path through a patch cell's input and swaps the patch's own gates on a path a threshold voltage faster or slower where the path is within 20 ps (setup: release 1.2's 10 ps and the routed block's 10 ps repair margin) or 15 ps (hold: the correlation's register-path margin, which holds the 6 ps target) of failing. The round runs on any path inside that band, not only on a violation. A swap keeps the footprint, so no wire moves.

The sign-off configuration ``signoff/pamplonita_counters.toml`` judges the result against the patched RTL, with ``[frozen]`` holding ports, pins, pin order, outline, placement and the clock tree of release 1.1's final database, and only the patch's own cells excepted.
