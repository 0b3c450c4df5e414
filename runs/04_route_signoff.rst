Run 04: routing, GDS and a first sign-off
=========================================

The placement of run 02, with the stock clock tree of run 03, was taken through global and detailed routing (``make route``, 8 threads), fill, the final report and the GDS stream (ORFS ``do-finish`` and ``do-gds``). The sign-off command was then run on the result in six groups side by side (timing, layout, decks, logic, function, and mutants with coverage), each with its own output folder. This is the block's first complete set of sign-off figures. It is not one whole ``signoff run``, and ``make signoff`` from a clean checkout has not been run yet.

Global routing ended without overflow, at 23.5% of the resources (M6 at 24%, M7 at 4%). Detailed routing converged in 56 minutes::

    [INFO DRT-0199]   Number of violations = 19178.
    [INFO DRT-0199]   Number of violations = 2542.
    [INFO DRT-0199]   Number of violations = 1705.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 419769 um.
    Total number of vias = 586104.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lvs, drc, routing, macros, grid, placement, power
     - pass (power 104.3 mW on the bench workload)
   * - size, equiv, rtl, crossings
     - pass (44,497 synthesized cells)
   * - gatesim, coverage, mutants
     - pass, every run on the synthesized and the final netlist
   * - parasitics, corners, sdc, constrained, exceptions
     - pass
   * - slack
     - setup -43 ps at SS in func, 78 of 15,688 endpoints, 1.26 ns in all; hold +4.4 ps
   * - clocks
     - port-register skew 51 ps against 47 ps (9 of 889), clock-pin slew 92 ps against 60 ps at TT (11 pins)
   * - electrical
     - ``scan_en`` drove about 7,270 SE pins with no buffer (130 ns of slew)
   * - ir
     - 14.6% (VDD) and 15.2% (VSS) against 3%, worst at ``u_acc_fast.acc_even_lo``
   * - structure
     - the reserved force-packet bits 14:9 are unread inputs

The setup misses run from ``u_migrate_in.read_pointer`` through the four-entry buffer's read multiplexer and across the kick channel to ``wd_in`` of both state SRAMs::

    u_migrate_in.read_pointer[0]$_SDFFE_PN0P_/QN to u_state_even.u_macro/wd_in[245]
    -0.04305 ns (at least 0), 78 of 15688 endpoints miss, by 1.256 ns in all

The multiplexer fans out 256 ways from two flops, and three hold buffers sit on the same path. The RTL now registers the write data in ``migrate_in``, which takes the multiplexer off that path. The ``scan_en`` net was left alone by every repair because the functional constraints hold it at 0, and the flow now lifts that case analysis for one ``repair_design`` after the scan stitch (304 buffers in a trial on the placed database). The clock findings belong to the stock tree, which run 03 has since replaced. The IR drop follows from 104 mW on 0.027 mm2 (about 3.9 W/mm2) with feed points 50 um apart on M9, and needs a denser upper grid and more feed points.

The project's own checks on the final netlist and layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/physical_targets``
     - outline 1.300 pass, SLVT 4.7% pass, utilisation 54.4% at the floorplan fail (the outline then counted planned hold buffers; it no longer does)
   * - ``scripts/reset_x_check netlist``
     - fail: ``scan_out`` unknown after reset; the other seven control outputs known
   * - ``scripts/scan_shift_check``
     - nine chains traced (896 to 898 flops on ``clk``, 85 on ``ring_clk``); chains 1 to 6 give wrong bits once the flush reaches them

These misses stand in signoff/pending with their figures. The routed picture is ``04_routed.png``.
