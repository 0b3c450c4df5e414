Run 21: ECO trials on release 1.1's layout
==========================================

Run 21 is the set of trials of the functional ECO (specification, Release 1.2) on run 20's final layout, copied into a working build, at ``NUM_CORES=8``. The patched RTL was synthesised as flow variant ``counters`` (``make eco-synth``), and ``make counters`` was run again after each fix. The trials decided how the patch is routed, where its clock leaf is tapped and what the script checks. Their layouts were not signed off.

Patch and placement
-------------------

Every trial built the same patch: 227 cells, of which 32 ``SDFHx1`` flops, 194 gates and one clock buffer, on release 1.1's 125,205 instances (fill included). The resynthesised RTL has 7,544 flops against release 1.1's 7,512, so the counts are the only new registers. With every start cell LOCKED the legaliser kept each cell within 6.7 um of its start, around (104.8, 134.4) um, next to the read data registers and west of ``u_state_odd``.

::

    ECO: 227 cells added to 125205
    ECO: patch placed around (104.8, 134.4) um, farthest cell 6.7 um away

Clock tap
---------

The counters' leaf buffer adds one input pin to an upper ``clk`` net, and every leaf below that net slows down. With placement parasitics before and after, that was measured for each upper net that feeds a leaf buffer within 40 um of the counters.

The first trial hung a ``BUFx6f`` beside the leaf buffer of the read data registers on ``clknet_4_13__leaf_clk`` and moved that net's sinks by 1.86 ps at SS. Beside the net's driver instead, as the tap buffers of the clock gates stand, the moves fell to 0.5 to 1.3 ps, but on ``clknet_4_13__leaf_clk`` itself only a ``BUFx5`` in SLVT stayed under 1 ps (0.98 ps). That trial swapped the buffer's size in place after legalising another size, and the fill's placement check found the overlap after routing (``DPL-0005 Overlap check failed (1)``). Legalised at its own width, the same buffer moved the sinks by 1.65 ps, so the estimated tree of the net changes with the exact site of the new pin.

The script now tries each net with the buffer beside its driver and beside each of the three leaf buffers nearest the counters, three buffer sizes each, and judges the counters' latency against their neighbours within 20 um. The candidates that kept every sink within 1 ps, from the last trial:

=========================  =======================  ===============  ===========  ========================  =========
Upper net                  Beside                   Buffer           Sink move    Counters vs neighbours    Slew, SS
=========================  =======================  ===============  ===========  ========================  =========
``clknet_4_12__leaf_clk``  driver                   ``BUFx4f`` SLVT  0.89 ps      within, 1.5 ps off        102.9 ps
``clknet_4_12__leaf_clk``  driver                   ``BUFx5`` SLVT   0.59 ps      within, 2.4 ps off
``clknet_4_12__leaf_clk``  ``clkbuf_leaf_69_clk``   ``BUFx5`` SLVT   0.68 ps      within, 1.8 ps off
``clknet_4_13__leaf_clk``  ``clkbuf_leaf_76_clk``   ``BUFx5`` SLVT   0.91 ps      within, 5.9 ps off        57.7 ps
``clknet_4_15__leaf_clk``  driver                   ``BUFx4f`` SLVT  0.91 ps      within, 2.5 ps off
=========================  =======================  ===============  ===========  ========================  =========

Nearest the middle alone, the choice fell on ``clknet_4_12__leaf_clk``, whose driver is 30 um from the counters, and the counters' clock pins got 102.9 ps edges at SS. The script therefore also asks for at most 60 ps there, sign-off's limit at TT, and takes the ``BUFx5`` in SLVT beside ``clkbuf_leaf_76_clk``:

::

    ECO: counters' leaf buffer clkbuf_leaf_counts_clk (BUFx5_ASAP7_75t_SL) on clknet_4_13__leaf_clk
    ECO: largest move of an existing clock sink 0.91 ps
    ECO: SS latency of the counters 282.3 to 287.6 ps, of their neighbours 278.3 to 303.3 ps
    ECO: FF latency of the counters 152.4 to 156.7 ps, of their neighbours 149.0 to 170.6 ps
    ECO: counters' clock pin slew at most 57.7 ps (latest corner)

The margin to the 1 ps rule is 0.09 ps, and it rests on placement parasitics. The routed figures come from the before-and-after report on the extracted layouts (``make counters-report``).

Scan and port registers
-----------------------

The counters join chain 4 between ``u_regs.access_read_data[7]`` and ``u_regs.access_read_data[13]``, which grows from 930 to 962 flops and keeps its output polarity. The script finds the port registers by walking the cones of the ports in the database, since ``find_timing_paths`` path ends crashed OpenROAD with both corners loaded (``sta::PathExpanded::expand``). It finds 895, the figure that sign-off gives for release 1.1, at most 37.7 ps from the mean clock arrival at SS under the placement estimate (28.3 ps routed in run 20).

Routing
-------

The first route split the patch and the routing into two sessions. Global routing was started incrementally in the second one, and the patch's pins were connected again to mark their nets, but the router left all 227 new nets without wires (``FLW-0926``), while the 38 tapped nets whose wires had been removed were routed. In that route detailed routing kept the wires of all but 134 of the 48,505 nets of the start layout (by each net's wire length and shape count), among them the clock trunks ``clknet_0_clk``, ``clknet_1_0_0_clk`` and ``clknet_1_1_0_clk``.

Global routing now starts before the first edit, in the session that makes the patch, as the documented order has it, and every net is routed (626 violations after the first pass of detailed routing, none after the fifth, 25 minutes). That route, however, gave new wires to almost every net of the block: sign-off's ``frozen`` check on the last trial's layout counted 31,453 rerouted nets, with 227 cells added and none removed, resized or moved, and ports, pins, pin order, outline, placement and clock tree unchanged but for the counters' leaf. That count was spoiled by the timing round, which wrote the database after extraction had dropped the router's patches (runs, run 22). On run 22's layout, written correctly, sign-off counts 381 rerouted nets.

Checks on the trial layout
--------------------------

The timing round found every setup path through the patch 20 ps or more from failing at SS. The worst hold through it was the scan step into the first counter, +4.2 ps at FF, from ``u_regs.access_read_data[7]``, whose leaf is 26 ps earlier than the counters' at FF. No patch gate sits on that path, so the round swapped nothing. The chain step for the counters is now chosen from a flop clocked no earlier than any counter to one clocked no later, at SS and at FF.

On the extracted layouts, the largest move of a release 1.1 clock pin was +3.69 ps at SS and +2.18 ps at FF (``u_migrate_out.credits[14]``), against 0.91 ps estimated before routing, since the router also rerouted the upper net and clock trunks.

The netlist had a net and a cell both named ``counts_act_nand``. Icarus rejected it, so the scan shift and four-state reset checks could not compile, and the views check found no parasitics for that net in the SPEF. With the net renamed in a copy of the netlist, ``scripts/scan_shift_check`` passed (9 chains, 7,544 flops, longest 962) and ``scripts/reset_x_check netlist`` passed. The patch now names that net ``counts_act_n``. ``scripts/physical_targets`` passed on the trial layout (utilisation 56.06%, SLVT 5.57%, 15 targets met).
