Run 29: release 1.4 from a clean checkout
=========================================

Run 29 is ``make signoff NUM_CORES=8`` from a clean checkout of ec81ed7 with ``build/`` empty, started at 19:15 UTC. It ended at 21:23 UTC after 128 minutes, with exit status 0 and no line in ``build/verdicts``. It ran beside a CI run of f081ba9 for its first hour, and detailed routing took 53 minutes against run 28's 39.

Every stage gave run 28's database checksums (``3_5_place_dp`` ``1ec323a8``, ``4_1_cts`` ``1b7a7dfe``, ``5_1_grt`` ``c838b0fc``, ``5_2_route`` ``33437027``), and the ECO's final database has the trial's checksum (``eco/6_final.odb`` ``30a4a1df3d999f96aab0772d9dc0064e``). The five text views equalled the ones committed from the trial byte for byte. Sign-off's timing group read the routed block at -0.2 ps of setup at SS, and the ECO made the trial's swaps::

    ECO: setup round 1, 23 cells swapped
    ECO: hold round 1, 2 cells swapped
    ECO: hold round 1, 0 cells swapped
    ECO: setup round 1, 0 cells swapped

The five scripts passed, and so did every check of sign-off, ``rebuilt`` included, and ``record`` wrote its 18 figures to runs/signoff.csv::

    PASS reset_x_check netlist: outputs=9 unknown=0 core_samples=460 ring_samples=106 until_ns=439.9
    PASS scan_shift_check 9 chains, 7585 flops, longest 939, every chain shifts with its traced length and polarity
    PASS physical_targets utilisation_pct 56.43, outline_aspect 1.3000, slvt_pct 5.16, 15 targets met
    PASS views_check 51 checks on /var/cache/pamplonita/run29_build/views
    968 pins and the outline compared: PASS
    spare field: PASS
    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  mutants      2 of 2 items passed, 897 s
    SIGNOFF PASS pamplonita: 29 passed; not applicable: frozen, antenna, levels, faults, record

The control mutants scored 19 of 20, with mutant 98 (``migrate_in.sv:312``, the former mutant 97) a survivor, as in run 28 and in CI. ``make mutant97`` proved it equivalent at the ports on this RTL.

``signoff run signoff/pamplonita.toml --release -j 8 --out build/signoff/release14`` then ran on the same build from 21:23 to 21:39 UTC and passed, ``record`` among its checks::

    SIGNOFF PASS pamplonita: 30 passed; not applicable: frozen, antenna, levels, faults

Figures
-------

Measured on run 29's final layout (the flow variant ``eco``). The area by group comes from ``scripts/area_groups.tcl``, the hold buffers from ``scripts/hold_buffers.tcl`` (both run on run 28's final database, whose checksum run 29's equals), and the port slacks from ``runs/port_timing/port_timing.tcl`` on run 29's sign-off sessions (``runs/port_timing/run29.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 26)
     - Run 29
   * - setup at SS, hold at FF (sign-off)
     - +11.74 ps, +6.59 ps
     - +13.21 ps, +7.46 ps
   * - ``scan_out`` setup at SS in shift mode
     - +2,712.2 ps at 2.0 ns (run 20)
     - +1,665.6 ps at 3.0 ns (``scan_out[3]``)
   * - hold from the ``scan_in`` ports at FF, func and shift
     - +20.9 ps (``scan_in[3]``)
     - +24.8 ps (``scan_in[3]``)
   * - port-register skew at SS, TT, FF
     - 25.8, 23.6, 22.6 ps
     - 27.9, 24.7, 23.3 ps
   * - clock cells swapped by the ECO
     - 0; 22 data cells to SLVT
     - 0; 23 data cells to SLVT, 2 scan flops to RVT
   * - hold buffers (SRAM, scan, port, other)
     - 1,134 (116, 122, 387, 509)
     - 1,182 (133, 117, 387, 545)
   * - cell area (sign-off)
     - 6,798.2 um2
     - 6,833.8 um2
   * - of it: spare field, hold buffers, clock tree, flops, other logic
     - 48.9, 115.7, 110.0, 2,749.8, 3,773.7
     - 48.9, 120.4, 109.4, 2,754.2, 3,800.9
   * - power at TT, total and clock, sequential, combinational, macro
     - 102.20 mW: 3.764, 6.610, 3.010, 88.813
     - 102.27 mW: 3.720, 6.613, 3.129, 88.811
   * - IR drop VDD, VSS
     - 2.72%, 2.37%
     - 2.70%, 2.37%
   * - register clock slew at TT
     - 58.6 ps
     - 51.9 ps (``u_sequencer.slow_enable``)
   * - SLVT share, placed cells, wire length
     - 5.00%, 47,492, 390,494 um
     - 5.16%, 47,852, 388,887 um
   * - flops on chains
     - 7,573
     - 7,585 (12 more, among them the ring node's 10-bit age counter and ``skip_kick``)
   * - spare field
     - farthest functional flop 33.4 um, farthest spare flop from its leaf 16.2 um
     - 33.2 um, 16.0 um

The RTL added 12 flops, and other logic grew by 27.2 um2 on the new placement. Setup at SS rose by 1.5 ps on another placement of nearly the same logic, and the worst register clock pin fell to 51.9 ps at TT. ``runs/29_routed.png`` is run 29's final layout drawn by ``scripts/layout_picture.py`` with ``HIGHLIGHT='^spare_'``, the 21 clusters black.
