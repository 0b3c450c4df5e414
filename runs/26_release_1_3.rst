Run 26: release 1.3 from a clean checkout
=========================================

Run 26 is ``make signoff NUM_CORES=8`` from a clean checkout of 05724fc with ``build/`` empty, started at 06:19 UTC. It ended at 07:43 UTC after 83 minutes, with exit status 0 and no line in ``build/verdicts``.

Every stage gave run 25's database checksums (``3_5_place_dp`` ``c9460c36``, ``4_1_cts`` ``fdfb194b``, ``5_1_grt`` ``d906d092``, ``5_2_route`` ``edc5fe72``), and the ECO's final database has the trial's checksum (``eco/6_final.odb`` ``6527b22a1e8cf093232ea02e451c94ec``). The five text views equalled the ones committed from the trial byte for byte. Detailed routing took 34 minutes and ended with 0 violations. Sign-off's timing group read the routed block at +2.8 ps of setup at SS and +6.6 ps of hold at FF, and the ECO made the trial's swaps::

    ECO: 597 cells in the clock network, none of them to be swapped
    ECO: setup round 1, 22 cells swapped
    ECO: hold round 1, 0 cells swapped

The five scripts passed, and so did every check of sign-off, ``rebuilt`` included, and ``record`` wrote its 18 figures to runs/signoff.csv::

    PASS reset_x_check netlist: outputs=9 unknown=0 core_samples=460 ring_samples=106 until_ns=439.9
    PASS scan_shift_check 9 chains, 7573 flops, longest 938, every chain shifts with its traced length and polarity
    PASS physical_targets utilisation_pct 56.27, outline_aspect 1.3000, slvt_pct 5.00, 15 targets met
    PASS views_check 51 checks on .../views
    968 pins and the outline compared: PASS
    spare field: PASS
    PASS  rebuilt      5 of 5 items passed, 1 s
    SIGNOFF PASS pamplonita: 29 passed; not applicable: frozen, antenna, levels, faults, record

``signoff run signoff/pamplonita.toml --release -j 8 --out build/signoff/release13`` then ran on the same build from 07:45 to 07:57 UTC and passed, ``record`` among its checks::

    SIGNOFF PASS pamplonita: 30 passed; not applicable: frozen, antenna, levels, faults

Figures
-------

Measured on run 26's final layout (the flow variant ``eco``). The area by group comes from ``scripts/area_groups.tcl``, the hold buffers from ``scripts/hold_buffers.tcl``, the power of the field, the hold buffers and the clock tree from ``runs/field_trial/power_groups.py`` on sign-off's power by instance, and the ``scan_in`` holds from ``runs/scan_in_correlation/scan_in.tcl`` on sign-off's parasitics and effective constraints of the final layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 24)
     - Run 26
   * - setup at SS, hold at FF (sign-off)
     - +14.08 ps, +6.68 ps
     - +11.74 ps, +6.59 ps
   * - hold from the ``scan_in`` ports at FF, func and shift
     - +8.2 ps at ``scan_in[3]``, after an SLVT leaf buffer
     - +20.9 ps (``scan_in[3]``), +43.6 (8), +44.3 (6), +49.4 (7), +52.0 (0), +54.4 (1), +57.9 (2), +58.1 (5), +60.0 ps (4), the same in both modes
   * - port-register skew at SS, TT, FF
     - 27.8 ps at SS
     - 25.8, 23.6, 22.6 ps (``u_migrate_in.flit_data[210]``)
   * - clock cells swapped by the ECO
     - 1 (release 1.1's SLVT leaf buffer)
     - 0; 22 data cells to SLVT
   * - hold buffers (SRAM, scan, port, other)
     - 1,208
     - 1,134 (116, 122, 387, 509)
   * - cell area (sign-off)
     - 6,787.0 um2
     - 6,798.2 um2
   * - of it: spare field, hold buffers, clock tree, flops, other logic
     - 0, 123.2, 108.4, 2,749.8, 3,805.6
     - 48.9, 115.7, 110.0, 2,749.8, 3,773.7
   * - power at TT, total and clock, sequential, combinational, macro
     - 102.14 mW
     - 102.20 mW: 3.764, 6.610, 3.010, 88.813
   * - of it: spare field, hold buffers, clock-tree cells
     - 0, 0.071, 3.645 (run 20)
     - 0.040 (448 cells), 0.061 (1,134), 3.756 (585)
   * - IR drop VDD, VSS
     - 2.79%, 2.37%
     - 2.72%, 2.37%
   * - register clock slew at TT; worst tree pin at SS
     - 52.7 ps; 85.7 ps
     - 58.6 ps (``u_migrate_in.state_wdata[151]``); 108.2 ps (``sram_clock_buffer_3/A``)
   * - SLVT share, placed cells, wire length
     - 5.57%, 47,430, 391,278 um
     - 5.00%, 47,492, 390,494 um
   * - spare field
     - none
     - 21 clusters, 448 cells, 0.94% of the cells, farthest functional flop 33.4 um, farthest spare flop from its leaf 16.2 um

The ``scan_in`` paths have 12.9 ps or more above the 8 ps target, and the ECO needed no hold swap at all. The port registers' skew came from the tree alone. Area rose by 11.2 um2 over release 1.2 with the 48.9 um2 field, since the new placement needed 74 fewer hold buffers and 31.9 um2 less other logic than release 1.1's layout with the counters' ECO. Setup at SS fell to +11.7 ps and the worst register clock pin rose to 58.6 ps at TT, both on another placement of the same logic, and both within their limits.

``runs/26_field.png`` is run 26's final layout drawn by ``scripts/layout_picture.py`` with ``HIGHLIGHT='^spare_'``, the 21 clusters black.

Not checked in this run: a metal-only change on the field, and the field's coverage and leaf distances on any other placement.
