Run 11: one clean make signoff
==============================

Run 11 is ``make signoff NUM_CORES=8`` from a clean checkout of commit ab721a4, with ``build/`` empty at the start. It ended in SIGNOFF PASS after 105 minutes, and the project's four scripts passed inside it. Nothing was run by hand between its stages.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - synthesis, floorplan, placement
     - 10
   * - clock tree
     - 4
   * - global and detailed routing
     - 50
   * - fill, GDS and the final report
     - 4
   * - sign-off's timing group on the routed block (``make routed-timing``)
     - 6
   * - timing ECO (``make eco``)
     - 6
   * - views (``make views``)
     - 4
   * - the project's scripts and the sign-off run
     - 21

The timing group on the routed block reads ``SIGNOFF FAIL`` in the middle of the log, as in run 10. That verdict is on the block before the ECO, and ``make routed-timing`` only takes its parasitics and effective constraints from it::

    SIGNOFF FAIL pamplonita (not signed off): 7 passed; failed: clocks; not run: lock, design, ...

The ECO then made the same swaps as in run 10, 12 clock buffers and 6 hold cells, and the run ended with::

    ECO: port registers after, worst +38.5 ps off the mean at u_acc_slow.sum[48]$_DFF_P_
    PASS reset_x_check netlist: outputs=9 unknown=0 core_samples=460 ring_samples=106 until_ns=439.9
    PASS scan_shift_check 9 chains, 7512 flops, longest 931, every chain shifts with its traced length and polarity
    PASS physical_targets utilisation_pct 56.06, outline_aspect 1.3000, slvt_pct 5.16, 15 targets met
    PASS views_check 51 checks on /var/cache/pamplonita/run11_build/views
    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  clocks       16 of 16 items passed, 412 s
    SIGNOFF PASS pamplonita: 29 passed; not applicable: frozen, antenna, levels, faults, record

On the same layout, ``signoff run signoff/pamplonita.toml --release -j 8 --out build/signoff/release`` took 14 minutes and ended in ``SIGNOFF PASS pamplonita: 30 passed; not applicable: frozen, antenna, levels, faults``, with the record check passing on 20 figures.

Run 11 repeats run 10's layout exactly. The floorplan, placement, clock tree, global route and routed databases have the same md5 checksums as run 10's. The committed text views (LEF, both Liberty files, both SDC files) and the netlist are equal byte for byte, so the ``rebuilt`` check passed without a new commit of ``views/``. The GDS and the SPEF differ from run 10's only in the dates they carry. A record-by-record comparison of the two GDS files found the same 7,899,092 records with only the library and structure dates (BGNLIB and BGNSTR) changed, and the SPEFs differ only in their ``*DATE`` line. The synthesized netlist differs only in its source attributes, which name the checkout's folder.

Every figure in sign-off's report is the same as in run 10, and ``runs/signoff.csv`` as recorded by run 11 equals the committed file. The one figure that moved is ``control_mutants_percent``, 100% (20 of 20, mutant 97 set aside) in run 11 against 95% (19 of 20, mutant 97 a survivor) in run 10's last sign-off report. Mutant 97 sets ``free_clear_slot`` in every state of ``migrate_in``, and that register is read only together with ``free_clear``, so we take it as equivalent. Sign-off's analysis of it came to an end in run 11 and not in run 10. Why it did not in run 10 was not looked into. Both results are above the bar of 70%.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 10
     - Run 11
   * - setup, func, SS
     - +11.4 ps
     - +11.4 ps
   * - hold, func, FF
     - +6.7 ps
     - +6.7 ps
   * - port register skew at SS (47.05 ps)
     - 38.5 ps
     - 38.5 ps
   * - worst clock-tree pin at SS (120 ps)
     - 102.9 ps
     - 102.9 ps
   * - IR drop, VDD and VSS
     - 2.66%, 2.37%
     - 2.66%, 2.37%
   * - power
     - 102.3 mW
     - 102.3 mW
   * - placed cells
     - 50,147
     - 50,147

Not shown by this run: whether the layout repeats at another thread count or on another host. Only 8 threads were used for runs 08, 10 and 11.
