Release 1.4
===========

Release 1.4 is a new layout of the block with two faults of the function mended, a run of N = 0 that half-kicked every velocity and ring reads that were never answered done, and with the shift-mode ``scan_out`` budget set to the tester's strobe (runs, run 27). It was built and signed off by run 29 (runs, runs 28 and 29). Its outline and pins are release 1.3's.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - commit
     - ec81ed7, clean checkout, ``build/`` empty
   * - command
     - ``make signoff NUM_CORES=8``, then ``signoff run signoff/pamplonita.toml --release -j 8 --out build/signoff/release14`` on the same build
   * - run time
     - 128 minutes (19:15 to 21:23 UTC) for ``make signoff``; 16 minutes (21:23 to 21:39 UTC) for the release sign-off
   * - sign-off
     - ``SIGNOFF PASS pamplonita: 29 passed; not applicable: frozen, antenna, levels, faults, record``; ``record`` wrote its 18 figures to runs/signoff.csv (setup +13.21 ps, hold +7.46 ps, 6,833.8 um2, 102.27 mW, wire 388,887 um)
   * - release sign-off (``--release``)
     - ``SIGNOFF PASS pamplonita: 30 passed; not applicable: frozen, antenna, levels, faults``
   * - the project's scripts
     - all five pass: reset-X on the netlist, scan shift (9 chains, 7,585 flops, longest 939), physical targets (utilisation 56.43%, SLVT 5.16%, 15 targets met), views (51 checks, LEF pins and outline equal to release 1.2's), spare field

Views
-----

The text views are committed in ``views/``, written by ``make views`` from run 28's trial layout, and sign-off's ``rebuilt`` check found them equal to the ones that run 29 built. The LEF is release 1.3's to the byte, and its pins and outline equal release 1.2's (``make check-views``). Release 1.2's views stay in ``views/release_1.2/``. Checksums of run 29's files:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``pamplonita.gds``
     - ``bb241bcfab268fd35091f043b8a26d835d312980703c1309cebbd60b8820966a``
   * - ``pamplonita.spef``
     - ``094796c86f5a9db8928984cef6d3025b1a4d5356a5185c3d5cd4d41dd6787c92``
   * - ``pamplonita.v``
     - ``d9040c2ad4956d641e8f1bfb113bbe99a609d259632e4a097c804cacba1fb5f0``
   * - ``pamplonita.lef``
     - ``9df69a0ce39c346dc6f2e00fe769101bb72aafe9569c18239e036490040f8311``
   * - ``pamplonita_ss.lib``
     - ``01f32eb2eb037d5f1fc74969b0370dc736cca75837275b03a1caed40e24cf31f``
   * - ``pamplonita_ff.lib``
     - ``827620519901a47e42bfe40136d7b6f4eb9ee7b294f2ca5c9663ae149a58c68c``
   * - ``pamplonita_func.sdc``
     - ``9bcc26c4d2f73c9dbf17dc981ed8698872d6505fd82431983f5468c153c50080``
   * - ``pamplonita_shift.sdc``
     - ``c604450a915e90a97cf4f09d86cddd95af8644e7ea70846691ddcfdb455b51ae``

The final database ``eco/6_final.odb`` has the MD5 checksum ``30a4a1df3d999f96aab0772d9dc0064e``, the same as run 28's trial.

Known weaknesses
----------------

The README's list holds them: control mutant 98 survives in sign-off and is shown equivalent at the ports only by the miter proof outside CI (runs, mutant 97), the scan stitcher takes any flop with a synchronous clear over its enable as a reset flop and relies on the netlist reset check, the ring node's hold time is tested within a window of 40 cycles, the field can't carry a change the size of release 1.2's counts near ``regs`` (runs, paper mapping), the field's coverage (33.2 um against 35) and the farthest spare flop (16.0 um against 20) were measured on this layout, and the bench reads its cases from ``build/eco/src/tests/cases``.
