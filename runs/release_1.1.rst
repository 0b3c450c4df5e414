Release 1.1
===========

Release 1.1 is run 20's final layout (runs, run 20), with the views that ``make views`` wrote from it inside ``make signoff``. Run 20 built it from a clean checkout, and its sign-off passed every check, ``rebuilt`` included, since the committed views were already those of this layout (run 18's, after the ECO of 3f2a914). The release sign-off of the same layout passed as well.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - commit of the layout and views
     - 3f2a914, the last commit that changes an input of the build. Run 20's checkout was da1dee9, whose only change after 3f2a914 is a figure in the specification.
   * - command
     - ``make signoff NUM_CORES=8`` from a clean checkout, with ``build/`` empty
   * - run time
     - 88 minutes, of which 56 up to the routed block's final report, 10 for sign-off's timing group on the routed block and the ECO, 4 for the views and 18 for the project's scripts and the sign-off run
   * - verdict of ``make signoff``
     - ``SIGNOFF PASS pamplonita: 29 passed; not applicable: frozen, antenna, levels, faults, record``, with the four scripts passing
   * - release sign-off
     - ``signoff run signoff/pamplonita.toml --release -j 8 --out build/signoff/release`` on run 20's layout with the checkout at e1349f6, 12 minutes: ``SIGNOFF PASS pamplonita: 30 passed; not applicable: frozen, antenna, levels, faults``, with ``rebuilt`` passing on the committed views and ``record`` on 20 figures

Views
-----

The text views are committed in ``views/`` and compared with a fresh build by sign-off's ``rebuilt`` check. The others are built by ``make views`` and not committed. The GDS and the SPEF carry the date they were written, so their checksums are run 20's alone. The LEF is the same file as release 1.0's.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``pamplonita.gds``
     - ``f48f1cb1110785473c4d034de43f1cc18386b4ed69e4965df2d29daaa6e55a30``
   * - ``pamplonita.spef``
     - ``6471400e94d692260ea96a4ec15b99cb071cbbf14704cb773eec6de9498da94e``
   * - ``pamplonita.v``
     - ``da44302fb7eab911ad4ea6bfad1287804de8d211e4afaeb10f76d77a5b8c826f``
   * - ``pamplonita.lef``
     - ``9df69a0ce39c346dc6f2e00fe769101bb72aafe9569c18239e036490040f8311``
   * - ``pamplonita_ss.lib``
     - ``c8fc8ac24589d38e0e83ee1da5c0ef5388fa3b15e67072dd5336d652d36addc0``
   * - ``pamplonita_ff.lib``
     - ``9015a03a55ca00ad54824c860922122873c0f041ae8cc09d7f5f16139ebf139b``
   * - ``pamplonita_func.sdc``
     - ``a4cab3bf8c6d7f43e47e8813908b829350f1989e2b9e2bd98aef9b9bd72ad48c``
   * - ``pamplonita_shift.sdc``
     - ``27d373b92cfc08091ac046de627993dc6f42b24665569daf6cc20e4172f5f5b2``

``make check-views`` read every view back in run 20 (51 checks passed).

Known weaknesses
----------------

* Hold at FF from ``scan_in[3]`` into the first flop of its chain is +8.2 ps, the tightest port hold, met only by the ECO's SLVT swap of that flop's leaf buffer. Global route overestimates the long net of the chain's input buffer, so the repair stages leave it alone (runs, run 18).
* The register clock pins reach 52.7 ps at TT against sign-off's 60 ps, with ``BUFx6f`` leaf buffers.
* The layout is shown to repeat only at 8 threads on this machine.
* Flat timing at the chip level can read hold a few ps below the block's. The worst hold, +7.0 ps at FF, is a scan step inside the block, and the scan and migration inputs are the tightest ports.
* The IR drop is 2.79% of VDD against 3%, under the assumed bump map, with each SRAM at its Liberty power plus the specified figure.
* The SDC views are exact at one corner for each figure (maximum delays at SS, minimum at FF), and the Liberty views carry no OCV derates. There is one SPEF, since the kit has one set of extraction rules.
