Pamplonita-INT integration notes
================================

The chip carries 24 copies of ``pamplonita``, one per home cell. Each copy is a flat hard macro with its own clock tree and power grid. This note lists what the chip level and the neighbouring blocks must provide. The port and register behaviour itself is in the interface document (Pamplonita-INT interface).

Views
-----

``make views`` writes the hand-off views into ``build/views/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``pamplonita.gds``
   * - abstract
     - ``pamplonita.lef``
   * - timing, slow and fast corners
     - ``pamplonita_ss.lib``, ``pamplonita_ff.lib``
   * - netlist
     - ``pamplonita.v``
   * - parasitics
     - ``pamplonita.spef``
   * - constraints
     - ``pamplonita_func.sdc``, ``pamplonita_shift.sdc``

Each Liberty view is written in a session with only its own corner loaded, from constraints without driving cells, so that the fast view carries the fast clock-to-output and no driver delay is counted twice at the top.

Placement and pins
------------------

The force and position streams leave the west edge and face the force pipelines. The migration links leave the east edge toward the network interface. Clocks, resets and the register ring enter on the north edge, with ``clk`` at the centre, and the scan ports sit on the south edge. Signals use M1 to M7. M8 and M9 carry only power, and the M9 straps are the block's supply pins, so the chip grid should land on them from above.

Clocks and resets
-----------------

``clk`` and ``ring_clk`` are asynchronous to each other. Every crossing inside the block is synchronised, and the constraints bound each one by a maximum delay. At the chip level, the core clock of the 24 copies and of the neighbouring force pipelines and network interfaces should come from one tree, since the port budgets of 376 ps and 518 ps assume registers on both sides clocked from the same edge.

The signed-off layout (runs/, run 07 after the ECO) has +0.9 ps of setup at SS and +0.1 ps of hold at FF, so the chip's first flat timing run should be read for hold at the block's ports and along its scan chains before the block's timing views are trusted.

``rst_n`` is shared with the network interface at both ends of each migration link. Both ends must reset together, and the interface must wait at least 16 cycles after its own reset ends before it grants its first credit. ``ring_rst_n`` is shared by every node of the ring and by the ring master.

Neighbour rules
---------------

* The receiver of the position stream must never make ``pos_tready`` wait for ``fast_tready`` or ``slow_tready``.
* The force pipelines deliver one fast step after every pass that sends positions, and one slow step for the positions sent just before each boundary pass and before the stop pass.
* The network interface sends exactly one end marker per boundary, never runs more than one marker ahead, and drains its receive buffer whatever the state of its own sending.
* The ring master enumerates the ring after every ring reset and retries any access that is answered not ready.

Power
-----

For the static IR-drop check each SRAM is counted at its specified power (6 mW for the 256x256 state SRAM and 3 mW for the 128x64 register file). The specification allows 3% of drop per rail in all. The chip grid and the bumps take part of that, so the share left for the block is set by the chip floorplan and is not fixed here.

The block is fed by flip-chip bumps landing on its M9 straps. The analysis assumes a bump every 50 um in x and y for each rail, with the VSS bumps 25 um off the VDD bumps in both directions and the first VDD bump at (18, 46.55) um from the die's lower-left corner. Each bump is a 16 um pad. A bump map that leaves a point of the core farther from its nearest bump of each rail than this one (about 35 um) needs the drop analysed again.

The M8 and M9 straps are 2 um wide at a pitch of 6 um, alternating VDD and VSS, so the bumps can land almost anywhere. The sign-off analysis counts about 4 W/mm2 (run 04), so the drop is mostly in the lateral spreading on M7 to M9.
