Release 1.2
===========

Release 1.2 is release 1.1's layout with the migration counts added by a functional ECO (specification, Release 1.2), built and signed off by run 24 (runs, runs 23 and 24).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - commit
     - 79252f2, clean checkout, ``build/`` empty
   * - command
     - ``make signoff NUM_CORES=8``, then ``signoff run signoff/pamplonita_counters.toml --release -j 8 --out build/signoff/release12`` on the same build
   * - run time
     - 111 minutes for ``make signoff`` (21:56 to 23:47 UTC); 14 minutes for the release sign-off, which ran beside the ECO's own sign-off for its first 10 minutes
   * - release 1.1's configuration
     - ``SIGNOFF PASS pamplonita: 29 passed; not applicable: frozen, antenna, levels, faults, record``, with setup +14.36 ps at SS, hold +6.95 ps at FF, port-register skew 28.3 ps, 6,755.4 um2 and 102.16 mW, run 20's figures; the four scripts pass
   * - the ECO's configuration
     - ``SIGNOFF PASS pamplonita-counters: 30 passed; not applicable: antenna, levels, faults, record``; ``record`` wrote its 18 figures to runs/signoff.csv (setup +14.08 ps, hold +6.68 ps, power 102.137 mW, wire 391,278 um)
   * - release sign-off (``--release``)
     - ``SIGNOFF PASS pamplonita-counters: 31 passed; not applicable: antenna, levels, faults`` (``--release -j 6 --out build/signoff/release12``)
   * - the ECO's scripts
     - all four pass: reset-X on the netlist, scan shift (9 chains, 7,544 flops, longest 961), physical targets (utilisation 56.06%, SLVT 5.57%, 15 targets met), views (51 checks)

Views
-----

The text views are committed in ``views/release_1.2/``, written by ``make views RESULTS_VARIANT=counters VIEWS=build/views_counters`` from the development build's trial of d46af9b, and sign-off's ``rebuilt`` check found them equal to the ones that run 24 built. The LEF differs from release 1.1's in its header line only. Checksums of run 24's files:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``pamplonita.gds``
     - ``3862a01b7029139e4635ccd9e6b7a172816c3ac5cc80af9f893a297a7f643bda``
   * - ``pamplonita.spef``
     - ``40197ac59606318f5516970a1888522564047653a6c9aaa53ee68fc97a46f449``
   * - ``pamplonita.v``
     - ``8438436c66d9877372c6d4b9ca41e676db1add2ebcb086c02f16ea26210b67cd``
   * - ``pamplonita.lef``
     - ``8ecbb7adccf6083f61d922efa732e3db75e83cfeaebacfe4e209b48bd8ca8f70``
   * - ``pamplonita_ss.lib``
     - ``4ad61444d88c9463b8d86c49d35fac8bab90c939999a35b4803ca1c5cb85db7d``
   * - ``pamplonita_ff.lib``
     - ``53f0ce20b923372eb8a4871e193cf1289831407a1df58bee87e8661746806bc9``
   * - ``pamplonita_func.sdc``
     - ``8a0b3367bdb6dce21b1fcef8717d9cdd5bae30027dae254ba37f202df11d9e54``
   * - ``pamplonita_shift.sdc``
     - ``fb1ee4beb363ddc8b255587332bde1cce5bb40a940a04658b8c1529d66953671``

Known weaknesses
----------------

The README's list for release 1.2 holds them: the counters' clock slew is judged on placement parasitics before routing and was met at the third attempt, the clock tap's 1 ps rule rests on placement estimates, routing moved release 1.1 clock pins by a few ps, the two ``mig_out`` port registers carry long tap branches, and the new scan steps have no patch gate for the timing round.
