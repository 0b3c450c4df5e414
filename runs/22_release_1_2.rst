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
     - {{FINAL_RESULT}}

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

{{FINAL_SECTION}}
