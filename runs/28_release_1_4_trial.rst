Run 28: release 1.4's trial layout
==================================

Run 28 was ``make signoff NUM_CORES=8`` on a checkout of 7d5f6bd, started at 17:54 UTC, with the held value's age counter reset, the ECO's hold step mended and the bench, model and documents of release 1.4. It ran to the end in 105 minutes (exit status 2, from the sign-off verdict), part of it beside run 27's sign-off, and failed only ``rebuilt``, because release 1.3's views were still committed::

    SIGNOFF FAIL pamplonita (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

The five project scripts passed, and the reset check now finds every ``scan_out`` known in reset, with the ring chain still ending on ``u_ring_node.held_age[9]``::

    PASS reset_x_check netlist: outputs=9 unknown=0 core_samples=460 ring_samples=106 until_ns=439.9
    PASS scan_shift_check 9 chains, 7585 flops, longest 939, every chain shifts with its traced length and polarity
    PASS physical_targets utilisation_pct 56.43, outline_aspect 1.3000, slvt_pct 5.16, 15 targets met
    PASS views_check 51 checks on /var/cache/pamplonita/run28_build/views
    968 pins and the outline compared: PASS
    spare field: PASS

Global routing had no overflow and the flow's setup at global route was +10.1 ps. Sign-off's timing group read the routed block at -0.2 ps of setup at SS, on the lane's ``walk_count[8]`` to ``state_ce[1]`` as in run 27, and the ECO swapped 23 cells to SLVT for setup and two scan flops to RVT for hold (``u_migrate_in.flit_data[248]`` at +3.0 ps and ``u_migrate_in.state_ce[1]`` at +3.3 ps). Sign-off then read +13.2 ps of setup at SS and +7.5 ps of hold at FF. Control mutant 98, the former mutant 97 (runs, mutant 97), survived, so the control score was 19 of 20, and ``make mutant97`` proved it equivalent at the ports again on this RTL (96 s).

The views that run 28 wrote were committed in ec81ed7, and run 29 rebuilt the layout from a clean checkout of that commit. ``runs/port_timing/port_timing.tcl`` was run on run 28's four timing sessions (functional and shift mode, SS and FF) for the integration notes' port table, and again on run 29's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 27
     - Run 28
   * - setup at SS before and after the ECO
     - -8.8, +10.6 ps
     - -0.2, +13.2 ps
   * - hold at FF
     - +6.9 ps
     - +7.5 ps
   * - port-register skew at SS, register clock slew at TT
     - 37.4 ps, 56.7 ps
     - 27.9 ps, 51.9 ps
   * - cell area, power at TT, IR drop on VDD
     - 6,842.4 um2, 102.30 mW, 2.81%
     - 6,833.8 um2, 102.27 mW, 2.70%
   * - ``scan_out`` setup at SS in shift mode (3.0 ns)
     - +1,707.7 ps
     - +1,665.6 ps
