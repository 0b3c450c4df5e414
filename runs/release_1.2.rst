Release 1.2
===========

Release 1.2 is release 1.1's layout with the migration counts added by a functional ECO (specification, Release 1.2), built in run 22's build (runs, run 22). Release 1.1's layout there came from a clean ``make signoff NUM_CORES=8`` of 8435785, identical to run 20's. The ECO stages, the ECO's scripts and its sign-off ran on that build from later commits, the last of them b0fe490, because the ECO script of 8435785 stopped. No single clean ``make signoff`` of the final commit has been run.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - commits
     - release 1.1's layout: 8435785, clean checkout. ECO layout: 9019554 (patch, placement, routing) and b0fe490 (timing round, final report, GDS, views). Views committed in f41b56c, unchanged by b0fe490.
   * - commands
     - ``make signoff NUM_CORES=8`` (release 1.1 part), then from a second checkout on the same build ``make counters-layout``, ``make counters-final counters-report``, ``make views RESULTS_VARIANT=counters VIEWS=build/views_counters``, the four scripts with ``RESULTS_VARIANT=counters VIEWS=build/views_counters`` and ``signoff run signoff/pamplonita_counters.toml -j 8 --record``
   * - run time
     - 90 minutes for release 1.1's part, 40 for the ECO from the patch to the views, 12 for the timing round, report and views again, about 17 minutes for the ECO's sign-off
   * - release 1.1's configuration
     - ``SIGNOFF PASS pamplonita: 29 passed; not applicable: frozen, antenna, levels, faults, record``, scripts passing (``check-views`` from 8450bf2, 51 checks)
   * - the ECO's configuration
     - ``SIGNOFF FAIL pamplonita-counters (not signed off): 29 passed; failed: clocks; not applicable: antenna, levels, faults, record``. ``clocks`` failed on the counters' leaf, 61.925 ps at TT at ``u_regs.leave_count[11]`` against 60 ps, 10 of 7,544 pins, listed in signoff/pending. ``record`` wrote 18 figures for ``pamplonita-counters`` to runs/signoff.csv.
   * - release sign-off (``--release``)
     - not run
   * - the ECO's scripts
     - all four pass: reset-X on the netlist, scan shift (9 chains, 7,544 flops, longest 962), physical targets (utilisation 56.06%, SLVT 5.57%, 15 targets met), views (51 checks)

Views
-----

The text views are committed in ``views/release_1.2/``. The LEF differs from release 1.1's in its header line only.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``pamplonita.gds``
     - ``fed588f1a886c426db922970ff4202e2c9be48ce223bd3235cbbe69e28a14b2b``
   * - ``pamplonita.spef``
     - ``5679ca446c7568cf2336ffea49e6c59c2ee16b804d694c4a06e2bc00d128f112``
   * - ``pamplonita.v``
     - ``210efa1a146dfca23c8f9a18f760fab2a1f777e3f0843a0d67980375156cfe77``
   * - ``pamplonita.lef``
     - ``8ecbb7adccf6083f61d922efa732e3db75e83cfeaebacfe4e209b48bd8ca8f70``
   * - ``pamplonita_ss.lib``
     - ``9d8b3bd36ea60b0a0bfacc7f344e76f5e225a4ed49c9ad5c6b3161183766720b``
   * - ``pamplonita_ff.lib``
     - ``555e04812e4502265eda67eebc1cd6b43f3354cf2af265a9a193269464e0be35``
   * - ``pamplonita_func.sdc``
     - ``3315465cefebe1455187b1559366f86a3f9e060dcc6daa040d0b54359444014e``
   * - ``pamplonita_shift.sdc``
     - ``5f023fcb0f8ad70813114d1c890455271a875cd9b7ca09192412676545f474d2``

Known weaknesses
----------------

The README's list for release 1.2 holds them: the release is not the product of one clean ``make signoff``, the counters' clock slew fails sign-off, the two ``mig_out`` port registers carry long tap branches, and the clock tap's 1 ps rule rests on placement estimates.
