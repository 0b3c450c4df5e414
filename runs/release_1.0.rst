Release 1.0
===========

Release 1.0 is run 11's final layout (runs/, run 11), with the views that ``make views`` wrote from it inside ``make signoff``. Run 11 rebuilt run 10's layout exactly (runs/, runs 10 and 11).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - commit
     - ab721a4, the last commit that changes an input of the build. Later commits change only the README, the documents and runs/.
   * - command
     - ``make signoff NUM_CORES=8`` from a clean checkout, with ``build/`` empty
   * - run time
     - 105 minutes, of which 64 to the routed block and 21 for the project's scripts and the sign-off run
   * - verdict of ``make signoff``
     - ``SIGNOFF PASS pamplonita: 29 passed; not applicable: frozen, antenna, levels, faults, record``
   * - release sign-off
     - ``signoff run signoff/pamplonita.toml --release -j 8 --out build/signoff/release`` on the same layout, 14 minutes: ``SIGNOFF PASS pamplonita: 30 passed; not applicable: frozen, antenna, levels, faults``

Views
-----

The text views are committed in ``views/`` and compared with a fresh build by sign-off's ``rebuilt`` check. The others are built by ``make views`` and not committed. The GDS and the SPEF carry the date they were written, so their checksums below are run 11's alone. The other six files were equal in runs 10 and 11.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``pamplonita.gds``
     - ``3fc67431ea94bfc6c82502df6ef0968c9a21eab116ab1e83fe48ff7bf0d27d20``
   * - ``pamplonita.spef``
     - ``b23e4b274a6ed53db9cb8fe8fe31da179381480119b8fd04f2875ec0f0d4c008``
   * - ``pamplonita.v``
     - ``b1890eb55517b074eecd8f76837ae6959b52e4b0804ca6baeefa21d8149db3db``
   * - ``pamplonita.lef``
     - ``9df69a0ce39c346dc6f2e00fe769101bb72aafe9569c18239e036490040f8311``
   * - ``pamplonita_ss.lib``
     - ``e57b99bdb084e2b613c1d710661ef71eadf6d40e6431516271a97d92f52428e7``
   * - ``pamplonita_ff.lib``
     - ``81df15ba4d879e33faa6e3651beb0dece9b24800fea298982f9e4382a8ed0661``
   * - ``pamplonita_func.sdc``
     - ``7a09a97e7ac9a5ee84de3bdaf81b13bf0aed0c91426956a784ba23a44004f672``
   * - ``pamplonita_shift.sdc``
     - ``d8c23298637a65f8d8defd7e0e1cad8d2a0358b2d82fc309c8d4bbe50edf526a``

``make check-views`` read every view back in run 11 (51 checks passed). The netlist and the LEF link in OpenROAD with the kit's views, and the Liberty files and the SDCs load in OpenSTA at their corner.

Known weaknesses
----------------

* The layout is shown to repeat only at 8 threads on this machine.
* Port-register skew is 38.5 ps at SS against 47.05 ps, and it depends on the ECO's swaps of 12 clock buffers, because the gated branches land late when the gates are hung.
* Hold at FF is +6.7 ps, and flat timing at the chip level can read a few ps less. The force and migration inputs are the tightest.
* The IR drop is 2.66% of VDD against 3%, under the assumed bump map, with each SRAM at its Liberty power plus the specified figure.
* The SDC views are exact at one corner for each figure (maximum delays at SS, minimum at FF), and the Liberty views carry no OCV derates. There is one SPEF, since the kit has one set of extraction rules.
* Scan data inputs take about 3,400 hold buffers.
