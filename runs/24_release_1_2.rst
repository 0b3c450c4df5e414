Runs 23 and 24: the counters' leaf gathered round its buffer, release 1.2 from one clean make signoff
======================================================================================================

Run 22's ECO failed sign-off's ``clocks`` check on one item: the counters' clock pins reached 61.9 ps at TT against 60 ps. This record covers the third attempt at that figure, a trial of it on release 1.1's layout, run 23 (a clean ``make signoff`` that stopped in the ECO's GDS merge) and run 24 (a clean ``make signoff`` of 79252f2 that built and signed off both releases).

Cause of the slew miss
----------------------

The ECO's tap search judges each candidate's slew on placement parasitics. Read back on run 22's placed patch with the same session setup, those give the counters' leaf 7.2 fF of wire but no wire delay: every one of the 32 clock pins had the same arrival (287.6 ps) and the same slew as the buffer's output (55.0 ps at the buffer, 57.7 ps at the pins, SS). On sign-off's extracted layout the same leaf had 7.9 fF of wire, 58.0 ps at the buffer's output and up to 73.3 ps at the pins at SS (41.1 and 61.9 ps at TT): 15 to 21 ps came from the wires between the buffer and its farthest flops. The buffer stood at (99.1, 132.4) um, beside ``clkbuf_leaf_76_clk``, at the west edge of the square from (100.9, 130.5) to (110.3, 140.0) um that the 32 flops had taken beside the read data registers, so the farthest flop was 14.3 um away along the axes.

A larger buffer was not the way out. A trial of the search with more sizes and with the buffer at the centre of the flops (not committed) showed that a new input on ``clknet_4_13__leaf_clk`` moves the net's sinks by about 1.4 ps for each fF of input capacitance, so only ``BUFx5`` (0.63 fF) stays under the 1 ps rule beside ``clkbuf_leaf_76_clk``, and ``BUFx8`` (0.85 fF) already gave 1.2 ps there. A buffer at the centre of the flops, where the leaf is shortest, hangs a stub on the upper net and moved its sinks by 1.3 to 2.9 ps on that net and by up to 11 ps on others. Starting every patch cell at the upper net's driver instead of the read data registers (not committed either) put the flops round the driver, and the legaliser then gave the buffer the same site whether it was meant for the driver, a leaf buffer or the flops' centre, with 1.5 ps or more of sink movement.

The fix keeps the tap as the search chooses it and moves the flops instead: once the buffer stands, the 32 flops are legalised again around it with every other cell LOCKED (d46af9b). The script now also stops if the counters' latency then leaves their neighbours' range at SS or FF, and ``make counters-report`` gives the counters' clock pin slew on the extracted layout at SS and FF.

Trial on release 1.1's layout (d46af9b)
---------------------------------------

In the development build, whose release 1.1 database has run 20's checksum, ``make counters counters-final counters-report`` and the views took 45 minutes. The patch log:

::

    ECO: counters' leaf buffer clkbuf_leaf_counts_clk (BUFx5_ASAP7_75t_SL) on clknet_4_13__leaf_clk
    ECO: counters legalised around their leaf buffer, farthest 5.7 um away along the axes (14.3 um before)
    ECO: largest move of an existing clock sink 0.91 ps
    ECO: SS latency of the counters 282.3 to 284.3 ps, of their neighbours 278.3 to 303.3 ps
    ECO: FF latency of the counters 152.8 to 154.5 ps, of their neighbours 149.0 to 170.6 ps
    ECO: counters' clock pin slew at most 51.2 ps (latest corner)
    ECO: counters in chain 3 between u_slot_map.free_set_q$_SDFF_PN0_ and u_migrate_in.state_ce\[0\]$_SDFF_PN0_, clocked at 155.7 and 150.0 ps at FF against 152.8 to 154.5 ps

The counters now join chain 3 rather than chain 4: the chain step nearest to the flops' new place is another one, and it still runs from a later to an earlier clock around them, by 1.2 and 2.8 ps at FF. On the flow's extraction the counters' clock pins reached 56.0 ps at SS and 38.9 ps at FF (run 22: 73.3 ps at SS). Sign-off's ``clocks`` check on that layout passed, with the block's slowest clock pin a release 1.1 register at 52.7 ps at TT, and named the pending row as one to remove. A whole sign-off of the ECO configuration on that layout, without ``--record``, then ended in ``SIGNOFF PASS pamplonita-counters: 31 passed; not applicable: antenna, levels, faults``. The pending row was removed and the views rewritten from that layout before run 23.

Run 23
------

``make signoff NUM_CORES=8`` from a clean checkout of d46af9b, started at 20:14. Release 1.1's part gave run 20's layout and ``SIGNOFF PASS pamplonita: 29 passed; not applicable: frozen, antenna, levels, faults, record`` with its scripts passing, and the ECO's patch, placement, tap and routing gave the trial's log lines. It stopped in ``make counters-final``: under ``make signoff``'s ``-j 2`` the final report and the GDS merge, two targets of one ORFS call, ran side by side, and the merge looked for ``6_final.def`` before the report had written it. Run 22 had run that step alone, so it had not shown. 79252f2 runs the two one after the other. Its remaining ECO steps were then run from 79252f2 on the same build, in the order that ``make signoff`` runs them (``make counters-final``, ``counters-report``, the views, the four scripts and the ECO's sign-off, without ``--record``): the four scripts passed (scan shift through 9 chains and 7,544 flops, longest 961), the sign-off ended in ``SIGNOFF PASS pamplonita-counters: 31 passed; not applicable: antenna, levels, faults``, and ``--release`` on that build passed as well. Since one step of run 23 came from a later commit, run 23 is not the release; run 24 is.

Run 24
------

``make signoff NUM_CORES=8`` from a clean checkout of 79252f2 with ``build/`` empty, started at 21:56 and ended at 23:47 UTC with exit status 0 and no line in ``build/verdicts``. Every release 1.1 stage gave run 20's database checksums (``eco/6_final.odb`` ``50587740d8961c6843f514654dd9020d``), and release 1.1's configuration ended in ``SIGNOFF PASS pamplonita: 29 passed; not applicable: frozen, antenna, levels, faults, record`` with its four scripts passing. The ECO's final database had the same checksum as the trial's and run 23's (``c3abe768dd9bc45d3692634fe57cc222``), its views equalled the committed ones byte for byte, its four scripts passed, and its configuration ended in ``SIGNOFF PASS pamplonita-counters: 30 passed; not applicable: antenna, levels, faults, record``. ``signoff run signoff/pamplonita_counters.toml --release -j 6 --out build/signoff/release12`` on that build then gave ``SIGNOFF PASS pamplonita-counters: 31 passed; not applicable: antenna, levels, faults``.

The timing round found every setup path through the patch 20 ps or more from failing and every hold path 15 ps or more, in both modes, and swapped nothing.

=================================  ===============================  ===============================
Figure (sign-off)                  Release 1.1 (run 24, as run 20)  Release 1.2 (run 24, ECO)
=================================  ===============================  ===============================
setup at SS, TT, FF                +14.36, +177.2, +238.5 ps        +14.08, +177.7, +239.0 ps
hold at FF, TT, SS                 +6.95, +11.72, +13.88 ps         +6.68, +11.56, +13.93 ps
port-register skew at SS           28.3 ps                          27.8 ps
register clock slew at TT          52.7 ps                          52.7 ps (the same release 1.1 pin)
cell area, placed cells            6,755.4 um2, 47,203              6,787.0 um2, 47,430
cells added, removed, moved        (start)                          227, 0, 0 (none resized)
nets rerouted                      (start)                          378
wire length                        388,319 um                       391,278 um
IR drop (VDD)                      2.79%                            2.79%
power at TT                        102.162 mW                       102.137 mW
of it clock, sequential, comb.     3.653, 6.581, 3.114 mW           3.659, 6.593, 3.075 mW
of it macro                        88.813 mW                        88.811 mW
mutants, coverage                  30/30, 20/20, 99.29%, 98.78%     30/30, 20/20, 99.31%, 98.80%
=================================  ===============================  ===============================

Against run 22's ECO, the clock and the power are as they were, hold at FF rose from +6.63 to +6.68 ps and the wire grew by 375 um. The 378 rerouted nets, compared net by net in sign-off's frozen DEFs of the development trial (whose database equals run 24's), are the patch's 227, 40 whose connections the patch changed (the tapped registers' outputs, the read data registers' inputs, the restitched scan steps and ``clknet_4_13__leaf_clk``), 38 clock nets that the router moved (the ``clk`` and ``ring_clk`` trunks, the roots of the clock gates, the four upper nets that the tap search connected for a moment and ``clknet_leaf_76_clk`` beside the new buffer) and 74 other nets beside them; that comparison counts one more than sign-off's 378.

Timing on the tapped nets, in the flow's own timing of the extracted layouts (``make counters-report``), in ns as the reports print them:

=====================================  ===========  ==========
Path                                   Before       After
=====================================  ===========  ==========
``mig_out_valid`` output, setup at SS  +0.21        +0.13
``mig_out_data[200]`` output, SS       +0.19        +0.07
``mig_out_valid`` output, hold at FF   +0.07        +0.10
``mig_out_data[200]`` output, FF       +0.09        +0.12
worst setup from a tapped register     +0.24        +0.19
worst hold from a tapped register      +0.01        +0.02
largest move of a clock pin, SS / FF   (start)      +4.42 / +2.93 ps
counters' clock pin slew, SS / FF      (none)       56.0 / 38.9 ps
=====================================  ===========  ==========

.. image:: 24_eco_cells.png

The ECO's cells, black, around ``regs`` at the north edge between the state SRAMs (window 80 to 135 um by 105 to 141.5 um). The dense black group on the west is the 32 counters round their leaf buffer; the gates stand east of it by the read data registers.

