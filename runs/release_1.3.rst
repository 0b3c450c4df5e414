Release 1.3
===========

Release 1.3 is a new layout of release 1.2's function with a spare-cell field designed in (specification, ECO provision) and the scan-input hold fix, built and signed off by run 26 (runs, run 26). Its outline and pins are release 1.2's.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - commit
     - 05724fc, clean checkout, ``build/`` empty
   * - command
     - ``make signoff NUM_CORES=8``, then ``signoff run signoff/pamplonita.toml --release -j 8 --out build/signoff/release13`` on the same build
   * - run time
     - 83 minutes for ``make signoff`` (06:19 to 07:43 UTC); 12 minutes (07:45 to 07:57 UTC) for the release sign-off
   * - sign-off
     - ``SIGNOFF PASS pamplonita: 29 passed; not applicable: frozen, antenna, levels, faults, record``; ``record`` wrote its 18 figures to runs/signoff.csv (setup +11.74 ps, hold +6.59 ps, 6,798.2 um2, 102.20 mW, wire 390,494 um)
   * - release sign-off (``--release``)
     - ``SIGNOFF PASS pamplonita: 30 passed; not applicable: frozen, antenna, levels, faults``
   * - the project's scripts
     - all five pass: reset-X on the netlist, scan shift (9 chains, 7,573 flops, longest 938), physical targets (utilisation 56.27%, SLVT 5.00%, 15 targets met), views (51 checks, LEF pins and outline equal to release 1.2's), spare field

Views
-----

The text views are committed in ``views/``, written by ``make views`` from run 25's trial layout in the development build, and sign-off's ``rebuilt`` check found them equal to the ones that run 26 built. The LEF is release 1.1's to the byte, and its pins and outline equal release 1.2's (``make check-views``). Release 1.2's views stay in ``views/release_1.2/``. Checksums of run 26's files:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``pamplonita.gds``
     - ``bb55ebed5d2eda71cf38fd501f1d0f69edafbbecb7aa920c0b2e60b0ed95f853``
   * - ``pamplonita.spef``
     - ``a5137f23458b3165a3eac6a1173c28fe74cce9358f9abb09c6ccfcf7187cabba``
   * - ``pamplonita.v``
     - ``3de5ccf9cd4764bb1da9f8d55dd66c96b7c7a147e088e000696cc2fff889f3a8``
   * - ``pamplonita.lef``
     - ``9df69a0ce39c346dc6f2e00fe769101bb72aafe9569c18239e036490040f8311``
   * - ``pamplonita_ss.lib``
     - ``091dc13d08482f196e211e180281622eddd41b343896899a46e465a76c870666``
   * - ``pamplonita_ff.lib``
     - ``ddd08249ed48124080a724539c223612fd154e2c50166df58cc93a818fb407c4``
   * - ``pamplonita_func.sdc``
     - ``62aba3e1df531d43e74875417e4c3c5e70e578878264372fbb778fdc1b4c0d53``
   * - ``pamplonita_shift.sdc``
     - ``b42dece9de6d3b9d9cbfcedf9eb688b4fe8592475700db1a24e199fab5c9912b``

The final database ``eco/6_final.odb`` has the MD5 checksum ``6527b22a1e8cf093232ea02e451c94ec``, the same as run 25's trial.

Known weaknesses
----------------

The README's list holds them: the field can't carry a change the size of release 1.2's counts near ``regs`` (runs, paper mapping), the stream band's clusters stand in busy routing tiles, the field's coverage and the southern spare flops' leaf distances were measured on this layout and pass by 1.6 and 3.8 um, the ``scan_in`` class keeps 25 ps, 5.4 ps above the measured need, after a 20 ps build broke the slew limit elsewhere, the register clock pins reach 58.6 ps of the 60 ps allowed at TT, and the locked bench reads its cases from ``build/eco/src/tests/cases``.
