Run 22: release 1.1 rebuilt and the functional ECO
===================================================

Run 22 began as ``make signoff NUM_CORES=8`` from a clean checkout of 8435785, with ``build/`` empty. Its release 1.1 part ran to the end: every flow stage gave the same database checksum as run 20 (``5_2_route`` ``b155c53b76eef8c339f4``), and release 1.1's configuration on the rebuilt layout ended in ``SIGNOFF PASS pamplonita: 29 passed; not applicable: frozen, antenna, levels, faults, record``, with ``runs/signoff.csv`` written again unchanged. The run took 90 minutes to that point.

Its ECO part did not finish from that checkout. The ECO script of 8435785 swapped the clock tap's buffer size in place after legalising another size (run 21), so its session was stopped as it started, and the rest of the ECO was run from later commits on the same build, from a second checkout:

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Result
   * - release 1.1 flow, routed-block timing, timing ECO, views, sign-off
     - 8435785 (clean checkout)
     - SIGNOFF PASS; ``check-views`` failed on a configuration that 8450bf2 corrects, and passed again from 8450bf2 (51 checks)
   * - ``make counters-layout`` (synthesis, patch, placement, clock tap, scan stitch, routing, timing round, report, views)
     - 9019554
     - done in 40 minutes
   * - first ECO sign-off
     - f41b56c
     - stopped: routing and LVS failed on a database written after extraction, clocks failed on slew
   * - ``make counters-final``, ``counters-report``, views, scripts, ECO sign-off
     - b0fe490
     - the four scripts pass; ``SIGNOFF FAIL`` with 29 passed and ``clocks`` failed on the counters' clock slew

The patch and placement
-----------------------

The patch is run 21's: 227 cells on release 1.1's 125,205 instances, within 6.7 um of (104.8, 134.4) um. The clock tap was chosen among 60 candidates as in run 21's last trial:

::

    ECO: counters' leaf buffer clkbuf_leaf_counts_clk (BUFx5_ASAP7_75t_SL) on clknet_4_13__leaf_clk
    ECO: largest move of an existing clock sink 0.91 ps
    ECO: SS latency of the counters 282.3 to 287.6 ps, of their neighbours 278.3 to 303.3 ps
    ECO: FF latency of the counters 152.4 to 156.7 ps, of their neighbours 149.0 to 170.6 ps
    ECO: counters' clock pin slew at most 57.7 ps (latest corner)
    ECO: counters in chain 4 between u_regs.factors\[90\]$_SDFFE_PN0P_ and u_migrate_in.state_wdata\[29\]$_DFFE_PP_, clocked at 160.3 and 137.7 ps at FF against 152.4 to 156.7 ps
    ECO: 895 port registers, at most 37.7 ps from the mean clock arrival at SS (placement estimate)

Detailed routing ended with no violation (642 after the first pass) and 390,902 um of wire against release 1.1's 388,318 um. The timing round found every setup path through the patch 20 ps or more from failing, and the worst hold through it +8.1 ps at FF. That is inside its 15 ps band, so the round ran, but every path in the band had no patch gate to swap, only the counters' own flops, and it swapped nothing.

First ECO sign-off
------------------

The first sign-off of the ECO configuration passed lock, rebuilt, placement, size, grid, structure, parasitics, electrical, slack, crossings, corners, equiv, design, macros, bench (16 runs), frozen, coverage, exceptions, constrained, sdc, power and ir before it was stopped. Three checks failed:

::

    FAIL  routing      5 of 21 items passed, 598 s
            fail rules/Min_Area/M2: 14443 in .../routing/violations.txt
            note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
    FAIL  lvs          6 of 7 items passed, 187 s
            fail gds/wires: 10 wires, vias or pins of the database are missing from the GDS
    FAIL  clocks       14 of 16 items passed, 302 s
            fail slew/func/TT: 61.925 ps (at most 60), u_regs.leave_count[11]$_SDFF_PP0_/CLK; 10 of 7544 pins over

The timing round extracted the routed patch in the session that then wrote the database, and extraction drops the router's patches. The round now reads the SPEF of an extraction session of its own (b0fe490), and ``make counters-final`` was run again from the routed patch. The counters' clock pins reached 61.9 ps at TT on the routed leaf, where the placement estimate gave 57.7 ps at SS. The choice of the tap allows 60 ps at SS on that estimate, which was too little margin.

ECO sign-off
------------

With the timing round rerun from the routed patch (b0fe490), ``make counters-final`` and ``make counters-report`` took 12 minutes, the views were unchanged, and the four scripts passed. The ECO's sign-off took about 17 minutes:

::

    FAIL  clocks       14 of 16 items passed, 304 s
            fail slew/func/TT: 61.925 ps (at most 60), u_regs.leave_count[11]$_SDFF_PP0_/CLK; 10 of 7544 pins over
    SIGNOFF FAIL pamplonita-counters (not signed off): 29 passed; failed: clocks; not applicable: antenna, levels, faults, record

=================================  ===============================  ===============================
Figure (sign-off)                  Release 1.1 (run 22, as run 20)  Release 1.2 (run 22, ECO)
=================================  ===============================  ===============================
setup at SS, TT, FF                +14.36, +177.2, +238.5 ps        +14.08, +178.6, +238.6 ps
hold at FF, TT, SS                 +6.95, +11.72, +13.88 ps         +6.63, +11.47, +13.77 ps
port-register skew at SS           28.3 ps                          27.8 ps
register clock slew at TT          52.7 ps                          61.9 ps (the counters' leaf)
cell area, placed cells            6,755.4 um2, 47,203              6,787.0 um2, 47,430
cells added, removed, moved        (start)                          227, 0, 0 (none resized)
nets rerouted                      (start)                          381
wire length                        388,319 um                       390,903 um
IR drop (VDD)                      2.79%                            2.79%
power at TT                        102.162 mW                       102.139 mW
of it clock, sequential, comb.     3.653, 6.581, 3.114 mW           3.659, 6.594, 3.075 mW
of it macro                        88.813 mW                        88.811 mW
registers, synthesised cells       7,512, 45,178                    7,544, 45,173
mutants, coverage                  30/30, 20/20, 99.29%, 98.78%     30/30, 20/20, 99.31%, 98.80%
=================================  ===============================  ===============================

The power of the two layouts differs by less than the workload's own change: the patched bench reads the counts after every activity, and the combinational and switching power fell slightly while the clock and sequential power rose by the counters' 32 flops and their leaf. The 381 rerouted nets are the patch's 227, about 40 that it taps or restitches, and about 110 that the router moved beside them. 23 of those are clock nets, among them the four upper nets that the clock tap's search connected for a moment (``clknet_4_7``, ``4_12``, ``4_14`` and ``4_15``), the ``clk`` and ``ring_clk`` trunks and the roots of the clock gates.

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
largest move of a clock pin, SS / FF   (start)      +3.79 / +2.42 ps
=====================================  ===========  ==========

The setup from the tapped registers now ends at the read data registers, through the new OR gates. The port outputs lost margin to the long branches that the taps hang on the port registers' output nets.

.. image:: 22_eco_cells.png

The ECO's cells, black, around ``regs`` at the north edge between the state SRAMs (window 80 to 135 um by 105 to 141.5 um).

Not run: the release sign-off, since ``clocks`` fails, and a single clean ``make signoff`` of the final commit.

