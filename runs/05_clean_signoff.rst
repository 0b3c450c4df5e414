Runs 05 and 06: make signoff from a clean checkout
==================================================

Both runs are ``make signoff`` in a fresh clone with an empty build folder: synthesis to GDS, the hand-off views, the whole ``signoff run`` and the project's own scripts. Run 05 was made at ``NUM_CORES=8`` from the commit that brought the new power grid, the bump-pad feed points and the chains that end on a reset flop. Run 06 was made at ``NUM_CORES=7`` one commit later, with the SRAM clock buffers described below. Each took about 90 minutes, 40 of them in detailed routing (22 GB at its peak). The clones lay outside the project's usual folder, so the ``lock`` check had nothing to compare there and reported N/A; it passes in CI.

Power grid
----------

Run 04's grid (1.6 um straps on M8 and M9 at a 21.6 um pitch, one feed point a bump) dropped 14.6% and 15.2%. We rebuilt the grid on run 04's routed database and ran sign-off's own analysis script on it with each variant, one rail at a time. Feeding each bump over its 16 um pad alone brought VDD to 9.3%. The drop is then mostly lateral, since the sign-off analysis counts about 104 mW on 0.026 mm2, so M8 and M9 became 2 um straps at a 6 um pitch and M7 went to twice the stock density:

.. list-table::
   :header-rows: 1

   * - Grid on run 04's database, VDD
     - Drop
   * - run 04 grid, one point a bump
     - 14.6%
   * - run 04 grid, points over 16 um pads
     - 9.3%
   * - M8 and M9 2 um at 8 um
     - 3.9%
   * - M8 and M9 2 um at 6 um
     - 3.2%
   * - M8 and M9 2 um at 6 um, M7 at 5.4 um
     - 2.6%

With every SRAM counted at the specification's figure alone (6 mW and 3 mW), the last grid drops 1.5% on VDD. Sign-off adds ``macro_mw`` to the power that the macros' Liberty already gives (5.85 mW a register file at this activity), so it counts 8.85 mW for each and 88.8 mW for the ten macros. The routed block then gives 2.54% and 2.39% (run 05), and 2.81% and 2.39% (run 06), against 3%. The margin is small, and it sits at the four fast register files in the north-west corner.

Register file clocks
--------------------

Run 05 missed setup by 33 ps on 28 endpoints, all on the accumulate loop. The register file ``u_acc_fast.acc_odd_hi`` launched at 404 ps and the sum register captured at 272 ps. The clock tree hook had hung each SRAM clock pin (25 fF) straight on a register leaf, so the pin saw a 220 ps slew, and the leaves loaded that way gave 47 register clock pins slews up to 237 ps, the worst at an ingress register, which also failed the clock slew and port skew checks::

    fail setup/func/SS: -0.033243 ns, u_acc_fast.acc_odd_hi.u_macro/rdata_out[21] to u_acc_fast.sum[40]$_DFF_P_/D; 28 of 16200 endpoints miss
    fail slew/func/TT: 236.56 ps (at most 60), u_ingress_fast.packet_force[8]$_DFF_P_/CLK; 47 of 7512 pins over

The register files' write side had 190 to 280 ps of setup slack at global route. Run 06 puts each SRAM clock pin behind a ``BUFx4`` of its own, hung twice on the register tree, with the register files aimed 30 ps ahead of the ungated registers (263 ps at the slow corner). The pins then arrived at 225 to 334 ps with a 63 to 66 ps slew, on run 05's placement first and then in run 06.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Run 05
     - Run 06
   * - setup, func, SS
     - -33.2 ps, 28 endpoints
     - -12.6 ps, 2 endpoints
   * - hold, worst corner
     - -16.6 ps at FF, 1 endpoint
     - +1.8 ps at FF
   * - register clock-pin slew at TT (limit 60 ps)
     - 236.6 ps, 47 pins over
     - 32.1 ps
   * - port register skew (limit 47.05 ps)
     - 83.2 ps at SS, 10 registers
     - 50.0 ps at FF, 1 register
   * - slew over the Liberty limit (320 ps), SS
     - 34 pins, 359 ps
     - 17 pins, 336 ps
   * - hold buffers after the tree and global route
     - 9,417
     - 8,998
   * - cells placed (without taps and fill)
     - 56,488
     - 55,493
   * - IR drop, VDD and VSS
     - 2.54%, 2.39%
     - 2.81%, 2.39%
   * - DRC, LVS, routing
     - clean
     - clean

Run 06 passed lvs, drc, routing, grid, placement, macros, power, size, equiv, rtl, crossings, gatesim, bench, coverage, mutants, parasitics, corners, sdc, constrained and exceptions. It failed on two setup endpoints in the kick lane (``walk_count[8]`` to ``state_ce[1]``), 17 pins over the slew limit on long scan and data nets, one port register 3 ps over the skew bar, and pending rows that had nothing left to fail on (IR, clock slew, structure, goals), which have been removed since. Run 07 repairs with margins against the first two.

Own scripts
-----------

``scan_shift_check`` passed on both netlists (9 chains, 7,512 flops, the longest 931). ``physical_targets`` gave 56.27% utilisation at the floorplan, an outline of 183.924 x 141.480 um (1.300) and 4.5% SLVT. ``reset_x_check`` failed on both, with ``scan_out`` unknown in three samples: the ninth chain now ends on a ring-domain reset flop, whose reset acts a few ring cycles after the core check starts. The check now samples ``scan_out[8]`` with the ring domain and passes on run 06's netlist.

Not checked: the views of run 06 were not read back at a chip level, and the clock tree's inner nets carry slews up to 211 ps at the slow corner (``clkbuf_leaf_101_clk/A``), where a clock gate or SRAM buffer hangs on a long unbuffered wire. The SDC sets no clock slew limit, so only the registers' clock pins are judged, by sign-off.
