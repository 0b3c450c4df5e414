Pamplonita-INT integration notes
================================

The chip carries 24 copies of ``pamplonita``, one per home cell. Each copy is a flat hard macro of 183.924 x 141.480 um with its own clock trees and power grid. It takes two asynchronous clocks and two resets, faces the force pipelines on the west and the network interface on the east, and is fed from the bumps through its M9 straps. The port and register behaviour is specified in the interface document (Pamplonita-INT interface), and this note covers what the chip level and the neighbouring blocks must provide.

Release 1.4 is a new layout of the block with two faults of the function mended and the shift-mode ``scan_out`` budget set to the tester's strobe. A run of N = 0 leaves the velocities as loaded (interface document, Passes), and the ring node keeps a fetched value until its read is repeated, so that every read that the ring master repeats is answered (interface document, Register ring). The outline and every pin are release 1.3's, and so release 1.2's: the LEF is release 1.3's to the byte, and ``make check-views`` compares its pins and outline with release 1.2's LEF (``views/release_1.2/pamplonita.lef``). A chip floorplan made for release 1.1, 1.2 or 1.3 therefore takes release 1.4 in place of any of them with no other change. The SDC and Liberty views differ from release 1.3's, because the placement, the clock tree and the routing inside the block are new.

The layout carries a field of spare cells for a later change in the metal layers alone (see Spare cells). Release 1.4's own figures come from run 29, a ``make signoff NUM_CORES=8`` from a clean checkout of ec81ed7: setup +13.2 ps at SS, hold +7.5 ps at FF, the worst port register 27.9 ps from the mean arrival at SS, 6,833.8 um2 of cells, 2.70% of IR drop on VDD and 102.27 mW at TT. The timing ECO of this release swaps the threshold voltage of data cells only, and no clock cell. The table of Timing at the ports is release 1.4's (run 29). The tables of the section Clocks and the insertion delays are still release 1.1's (run 20), since they were not measured again on a later layout, and a sentence that names run 29 gives the new figure.

Pins
----

Every signal pin is on M4 (west and east edges) or M5 (north and south edges), at the edge of the die. Positions are pin centres in um from the die's lower-left corner.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
     - Position along the edge (um)
   * - west
     - slow force stream (``slow_*``)
     - 67
     - M4
     - y 1.3 to 24.6
   * - west
     - position stream (``pos_*``)
     - 259
     - M4
     - y 25.0 to 116.5
   * - west
     - fast force stream (``fast_*``)
     - 67
     - M4
     - y 116.8 to 140.2
   * - east
     - arriving atoms (``mig_in_*``, ``mig_in_credit``)
     - 258
     - M4
     - y 1.2 to 70.6
   * - east
     - leaving atoms (``mig_out_*``, ``mig_out_credit``)
     - 258
     - M4
     - y 70.9 to 140.3
   * - north
     - ring input (``ring_in_*``)
     - 17
     - M5
     - x 73.7 to 89.1
   * - north
     - ``ring_rst_n``, ``ring_clk``, ``clk``, ``rst_n``
     - 4
     - M5
     - x 90.1, 91.0, 92.0, 92.9
   * - north
     - ring output (``ring_out_*``)
     - 17
     - M5
     - x 93.9 to 109.3
   * - south
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - 16
     - M5
     - pairs from x 12.0 to 172.0, about 22.7 um apart
   * - south
     - ``scan_in[8]``, ``scan_en``, ``scan_out[8]``
     - 3
     - M5
     - x 91.0, 92.0, 92.9

That is 393 pins on the west edge, 516 on the east, 38 on the north and 19 on the south. The supply pins ``VDD`` and ``VSS`` are the block's M9 straps and nothing else. They run north to south over the whole core (y 1.07 to 140.41), 2 um wide at a pitch of 6 um per rail, with VDD and VSS alternating 3 um apart (30 VDD and 31 VSS straps). Signals stay on M1 to M7 and M8 carries the block's power, so the chip grid lands on the M9 straps from above and the chip routes nothing over the block below M9.

Clocks
------

``clk`` is the core clock (941 ps) and ``ring_clk`` the register ring clock (4.0 ns). They are asynchronous to each other. The crossings inside the block are synchronised and bounded by a maximum delay in the constraints. In scan shift both run at 5.0 ns. Each clock has a tree inside the block that starts at its pin. The chip delivers an edge at the pin, and the Liberty models carry the insertion delay.

The port budgets count from the mean clock arrival at the block's registers, and the registers behind the ports are balanced to that mean. At the chip level the core clock of the 24 copies, of the force pipelines and of the network interfaces should come from one tree, since the budgets of 376 ps and 518 ps assume registers on both sides that are clocked from the same edge.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion delay, earliest to latest register (ps)
     - Mean arrival (ps)
     - Worst port register offset from the mean (ps)
   * - ``clk``
     - SS
     - 182.1 to 307.3
     - 242.8
     - 28.3
   * - ``clk``
     - TT
     - 131.7 to 224.3
     - 176.0
     - 23.9
   * - ``clk``
     - FF
     - 103.7 to 178.1
     - 139.2
     - 21.6
   * - ``ring_clk``
     - SS
     - 54.1 to 70.1
     - 61.6
     - 2.0
   * - ``ring_clk``
     - TT
     - 39.5 to 51.7
     - 45.2
     - 2.0
   * - ``ring_clk``
     - FF
     - 31.5 to 41.8
     - 36.4
     - 2.1

The insertion delays are read by ``make check-physical`` at every register clock pin in the functional mode, the earliest with the early OCV derate and the latest with the late one. In shift mode the ``clk`` tree reads 182.1 to 297.4 ps at SS, 131.7 to 214.6 ps at TT and 103.7 to 172.2 ps at FF, and the ``ring_clk`` figures are the same. The mean arrivals and offsets are from sign-off.

Sign-off holds the port registers of ``clk`` to 47.05 ps from the mean. In run 29 (release 1.4) all 894 are within 27.9 ps at SS (``u_migrate_out.mig_out_data[3]``), 24.7 ps at TT and 23.3 ps at FF (``u_ingress_fast.packet_slot[5]``), with no clock cell swapped after the tree, and the worst register clock pin has 51.9 ps of transition at TT (``u_sequencer.slow_enable``), against sign-off's 60 ps. In run 20 all 895 were within that at every corner, with the clock gates and the SRAM clock feeds on tap buffers of their own, and the ECO swapped no clock buffer for skew. Its one clock swap, made for hold, is on the leaf of a scan chain's first flop, and it moved the worst offset at SS by 0.004 ps. The worst is ``u_migrate_in.flit_data[34]``, behind ``mig_in_data[34]``, 28.3 ps late at SS. The port timing below counts each register at its actual arrival, so this late capture is already in the migration input figures. The worst clock transition in the same run is 52.7 ps at a register clock pin at TT, against sign-off's 60 ps, and 85.7 ps inside the ``clk`` tree at SS, against the 120 ps of the constraints.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring node. Both are active low. Each is synchronised by two flops in its domain and then used synchronously, because the scan flops have no asynchronous reset. Both clocks must therefore run while a reset is asserted.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Shared with
   * - ``rst_n``
     - 64 ``clk`` cycles (60 ns)
     - the network interface at both ends of each migration link
   * - ``ring_rst_n``
     - 16 ``ring_clk`` cycles (64 ns)
     - every node of the ring and the ring master

At power-up both clocks are started, both resets are asserted for at least their minimum length, and they are released in either order. The block enters core reset two or three ``clk`` cycles after ``rst_n`` falls and leaves it two or three cycles after ``rst_n`` rises. It then clears every accumulator word in a sweep of 128 cycles. Until the sweep ends, no force, position or migration port accepts or grants anything, and a ring access to the node is answered not ready. Credits returned on ``mig_out_credit`` after the block has left reset are counted, during the sweep as well. The ring node leaves reset on the second ``ring_clk`` edge after ``ring_rst_n`` rises. The ring master starts its first frame no earlier than the third edge and enumerates the ring after each ring reset.

Either reset may be asserted alone at any time. A core reset loses the atoms in the cell and on both links. The network interface must reset with the block, and a reset of one end of a link alone is not supported. A ring reset leaves the core and its registers as they were.

The reset pins have no clock outside the block. The constraints bound each from its pin to the first synchroniser stage by one period of its domain (941 ps for ``rst_n`` and 4.0 ns for ``ring_rst_n``) and do not check hold on them. The chip's reset distribution should meet the same bound.

Migration link start-up
-----------------------

Each sender on a link holds a credit count that starts at zero after its reset, and it sends only while the count is above zero. Our receive buffer holds four flits. After our reset and the clear sweep, the block grants four credits on ``mig_in_credit``, one per cycle, the first at most 136 cycles after ``rst_n`` rises. It then grants one for every flit that it takes from the buffer.

The network interface must wait at least 16 cycles after its own reset ends before it grants its first credit on ``mig_out_credit``. The two ends synchronise the shared ``rst_n`` separately and can leave reset up to two cycles apart, and a credit pulse that reaches the block while it is still in reset is lost. The protocol model shows that a delay of three cycles is the least that works at that skew, which leaves a margin of 13 cycles. Credits granted before a reset are void at both ends.

Scan
----

The block has nine muxed-D scan chains. They are stitched by location after placement and again by clock leaf after the clock tree, where each ``clk`` chain walks the leaves of its strip of the block from the latest clock arrival to the earliest. Chains 0 to 7 are on ``clk`` and chain 8 on ``ring_clk``. Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. The first and last flops of a chain are port registers. Each chain starts on the flop nearest its ``scan_in`` port among those within 10 ps of the mean clock arrival, and ends on the reset flop nearest the mean. The release 1.4 chains are:

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - ``scan_out`` polarity
   * - 0
     - ``clk``
     - 935
     - inverted
   * - 1, 2, 3, 5, 6, 7
     - ``clk``
     - 936 each
     - as shifted in
   * - 4
     - ``clk``
     - 939
     - inverted
   * - 8
     - ``ring_clk``
     - 95
     - inverted

All 7,556 functional flops and the 29 spare flops are on chains, 7,585 in all. No chain crosses between the clocks or ends on the first stage of a synchroniser. ``scan_en`` is held high while shifting, which also opens the clock gates, and low in functional use. The tester shifts both clocks at 200 MHz from separate sources. ``scan_in`` arrives up to 2.0 ns after an edge, and the tester strobes ``scan_out`` within the first 40% of the period, so ``scan_out`` must be valid 2.0 ns after the edge that launches it. The shift constraints therefore give ``scan_in`` an input delay of 2.0 ns and ``scan_out`` an output delay of 3.0 ns. Each chain ends on a reset flop, so ``scan_out`` is known once reset has been held for one clock. A spare flop's D is tied low, so it shifts like any other flop and holds 0 in functional use. ``make check-scan`` traces the chains on the final netlist and shifts each of them in simulation.

Spare cells
-----------

The layout holds 21 clusters of spare cells, 448 cells and 48.9 um2 in all (specification, ECO provision). They are there for a later change of the block's logic made in the metal layers alone, and the chip needs nothing for them. Each cluster has scan flops (``SDFHx1``), NAND2, NOR2, AOI21, OAI21, XOR2, XNOR2, INV and BUF gates, ``AO22x1`` for a multiplexer, a full adder or majority cell, ``HB1xp67`` delay cells and a ``TIEHIx1``, and every input is tied low by the cluster's own ``TIELOx1``. The spare flops are on ungated ``clk`` leaves and in scan chains 0 to 7, so they shift in test and hold 0 in use. The field draws 0.04 mW at TT on the sustained workload (run 26, sign-off's power by instance), almost all of it the spare flops' clock pins.

A metal-only change keeps the cells, the clock tree and the pins, so the chip can take such a release in place of this one, but its SDC and Liberty views will change, as any new routing changes the timing at the ports.

Timing at the ports
-------------------

The budgets outside the block are 376 ps for the force and position streams, 518 ps for the migration links and 2.0 ns for the register ring, counted from the mean clock arrival, with a minimum of zero. In shift mode ``scan_in`` has 2.0 ns and ``scan_out`` 3.0 ns. The table gives the worst slack of the paths between each interface's pins and their registers in the functional mode, with 5% OCV and the block's extracted parasitics, and the scan rows are from shift mode. It is release 1.4's, written by ``runs/port_timing/port_timing.tcl`` from the timing sessions of run 29's sign-off.

.. list-table::
   :header-rows: 1

   * - Interface
     - Direction
     - Setup at SS (ps)
     - Hold at SS (ps)
     - Setup at FF (ps)
     - Hold at FF (ps)
   * - force streams
     - in
     - 89.7
     - 46.5
     - 331.7
     - 13.1
   * - force streams
     - out
     - 335.4
     - 152.5
     - 426.3
     - 74.7
   * - position stream
     - in
     - 16.5
     - 88.7
     - 217.4
     - 41.0
   * - position stream
     - out
     - 222.5
     - 151.0
     - 368.7
     - 71.9
   * - migration links
     - in
     - 99.8
     - 54.0
     - 254.2
     - 16.4
   * - migration links
     - out
     - 141.9
     - 131.9
     - 263.1
     - 64.7
   * - register ring
     - in
     - 1311.8
     - 53.8
     - 1649.8
     - 20.5
   * - register ring
     - out
     - 1787.2
     - 132.7
     - 1878.7
     - 63.7
   * - scan (shift mode)
     - in
     - 2631.4
     - 51.5
     - 2813.1
     - 24.8
   * - scan (shift mode)
     - out
     - 1665.6
     - 167.9
     - 1797.8
     - 84.5

The block's worst setup path is inside it (+13.2 ps at SS, into ``u_acc_fast.stray``), and so is its worst hold (+7.5 ps at FF, into ``g_one_lane.u_lane0.g_axis[2].u_axis.velocity_q[9]``). The smallest port margins of release 1.4 are hold at FF at the force stream inputs (+13.1 ps from ``fast_tvalid``), the migration inputs (+16.4 ps from ``mig_in_data[111]``) and the register ring inputs (+20.5 ps from ``ring_in_valid``), and setup at SS at ``pos_tready`` (+16.5 ps). The ``scan_out`` ports meet their 3.0 ns output delay with 1,665.6 ps to spare at SS.

Flat timing at the chip level has read hold inside a block 4 to 6 ps worse than the block alone. The timing ECO therefore mends hold to +6.5 ps at FF where a swap can, and the block keeps that target. A flat run should be read first for hold at FF at the scan, migration and register ring inputs. In release 1.4 the nine ``scan_in`` paths have +24.8 ps or more at FF in both modes (run 29, ``scan_in[3]`` the least), since each chain starts near its port and the paths are repaired as a class of their own. Where they are worse than that, the integrator should first check the clock at the block's pin. The block was timed with ``clk`` driven by a ``BUFx4_ASAP7_75t_R``, and a slower edge from the chip's tree changes the insertion delay and with it the hold at the port registers. The flat run must also read the block's SPEF. A hold reading more than 6 ps below the block's figure should be traced to the clock or the parasitics before the block is changed.

Neighbour rules
---------------

* The receiver of the position stream must never make ``pos_tready`` wait for ``fast_tready`` or ``slow_tready``.
* The force pipelines deliver one fast step after every pass that sends positions, and one slow step for the positions sent just before each boundary pass and before the stop pass.
* The network interface sends exactly one end marker per boundary and per ``LOAD``, never runs more than one marker ahead, and drains its receive buffer whatever the state of its own sending.
* The network interface waits 16 cycles after its reset before its first credit (see Migration link start-up).
* The ring master enumerates the ring after every ring reset, starts no frame before the third ``ring_clk`` edge after it, and retries any access that is answered not ready. It repeats a read within 1,024 ``ring_clk`` cycles of its previous attempt, because the node drops a fetched value that is not collected by then (interface document, Register ring).

Power
-----

The block draws 102.3 mW at TT on the sustained workload in the functional mode (run 29), about 3.9 W/mm2 over its outline. The SRAM macros are modelled only by the kit's abstract LEF and a typical Liberty view, and this figure and the IR drop below are estimates. For the IR-drop analysis each SRAM is counted at the power that its Liberty view gives plus its specified figure (6 mW for a 256x256 state SRAM and 3 mW for a 128x64 register file). That is 88.8 mW for the ten macros, against 36 mW at the specified figures alone, which keeps the result on the safe side.

.. list-table::
   :header-rows: 1

   * - Rail
     - Static IR drop
     - Worst point
   * - VDD
     - 2.70% (18.9 mV)
     - ``sram_clock_buffer_12`` at (49.8, 3.0) um
   * - VSS
     - 2.37% (16.6 mV)
     - ``u_acc_fast.acc_even_lo.u_macro`` at (9.3, 123.2) um

The figures are run 29's. The specification allows 3% of drop per rail in all. The analysis feeds the block at its bumps with ideal supplies. The drop in the chip grid and the bumps adds to these figures, and the block leaves 0.30% of the budget on VDD and 0.63% on VSS to the chip level.

The analysis assumes flip-chip bumps that land on the M9 straps. Each rail has a bump every 50 um in x and y, with the VSS bumps 25 um off the VDD bumps in both directions. The first VDD bump is at (18, 46.55) um from the die's lower-left corner and the first VSS bump at (43, 21.55) um, which gives eight VDD and nine VSS bumps over the block. Each bump is a 16 um pad. Inside the bump array no point is farther than about 35 um from a bump of each rail. At the die edges the farthest points are 52 um from a VDD bump (on the south edge) and 49 um from a VSS bump (on the west edge), and the worst drop of each rail lies near those edges. A bump map that leaves any point of the core farther from its nearest bump of a rail than this one needs the drop analysed again.

Because the M8 and M9 straps are nearly solid, the bumps can land almost anywhere on the block, and most of the drop is in the lateral spreading on M7 to M9.

Views
-----

``make views`` writes the hand-off views of the final layout into ``build/views/``, and ``make check-views`` reads them back as the chip level would. Both are part of ``make signoff``. The views are taken from the flow variant ``eco`` unless ``RESULTS_VARIANT`` names another.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made by
   * - layout
     - ``pamplonita.gds``
     - copy of the final GDS
   * - abstract
     - ``pamplonita.lef``
     - ``write_abstract_lef``, then edited
   * - timing, SS and FF
     - ``pamplonita_ss.lib``, ``pamplonita_ff.lib``
     - ``write_timing_model``, one corner a session, then edited
   * - netlist
     - ``pamplonita.v``
     - copy of the final netlist
   * - parasitics
     - ``pamplonita.spef``
     - copy of the final SPEF
   * - constraints
     - ``pamplonita_func.sdc``, ``pamplonita_shift.sdc``
     - the flow's SDC with every port delay resolved on the final tree

The abstract has the clock pins marked as clocks and obstructions over the whole outline on M1 to M8. The abstract writer puts the M8 straps into the supply pins and an obstruction on M9. The M8 shapes are moved into the M8 obstruction and the M9 obstruction is dropped, which leaves the M9 straps as the only supply pins, open for the chip grid.

Each Liberty view is written in a session that loads only its own corner, because a session with both corners gave the fast view the slow clock-to-output. The model is built from the functional SDC without its driving cells. The timer counts an input's driving cell into each arc from that input (35 ps on clock-to-output at SS in run 04), and the chip would count its driver a second time. The case analysis on ``scan_en`` and the exceptions on the reset pins are left out as well, which gives ``scan_en``, ``rst_n`` and ``ring_rst_n`` setup and hold arcs like the other inputs. The handed-off SDC keeps all three. With the clock source latency at zero, the arcs carry the insertion delay of the tree. The model's area is replaced by the outline and the supplies become ``pg_pin`` groups. Each input gets the slew limit of the kit cell pin behind it, and each output the capacitance limit of its driver less the block's wire and pins on the net.

There is one SPEF, because the kit's extraction rules hold one process corner. Sign-off extracts the same wire capacitance at SS, TT and FF (67.4 pF in all in run 29).

The SDC views stand alone. The flow's SDC counts port delays from a register near the mean clock arrival, which only a session with the block's tree can resolve. ``make views`` times the final layout once for each mode and corner, records the arrival of each reference register and checks that the port delays land on it. It then writes each delay as a plain number from the clock edge at the clock pin, the maximum from SS and the minimum from FF, rounded outward to 0.1 ps. A maximum is exact at SS and a minimum at FF, since the tree's arrival differs between the corners. The header names the flow variant, the sha256 checksum of ``pamplonita.v`` that the delays belong to, and the mean arrival and reference register of each clock at SS and at FF.

``make check-views`` checks that the views are all present and hold no path, date, host or user, that the GDS has one top cell with the outline's extent, that the netlist links, and that each driver with a load has parasitics. It compares the LEF's size, pins, directions, edges and layers with the netlist and the specification's floorplan, and checks the supply pins on M9 alone and the obstructions. For each Liberty view it checks the area, the supply pins, and the direction, capacitance, limit and arcs of each pin. Each SDC must read on the Liberty at both corners without warnings, name the netlist's checksum and hold no reference to the installation.

Run 29 wrote release 1.4's views from its final layout, and ``make check-views`` passed all 51 of its checks on them and found the LEF's pins and outline equal to release 1.2's. Release 1.2's views stay in ``views/release_1.2/``. The figures in the rest of this paragraph are run 20's. The LEF's supply pins are the 30 VDD and 31 VSS straps on M9. The reserved bits 14:9 of ``fast_tdata`` and ``slow_tdata`` are not read by the netlist, so these 12 inputs have no arcs and no slew limit in the Liberty views. With the Liberty views and the flat SDCs, the check recorded a worst functional hold slack of +14.8 ps at FF and -53.0 ps at SS. Hold should be read at FF only, because the minimum delays are exact there and not at SS.
