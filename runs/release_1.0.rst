Release 1.0
===========

Release 1.0 is run 10's final layout (runs/, run 10), with the views that ``make views`` wrote from it.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - flow to the routed block
     - ``make signoff`` from a clean checkout of commit 1671646, ``NUM_CORES=8``, 72 minutes to sign-off's timing group on the routed block
   * - ECO, views and the project's scripts
     - ``make eco``, ``make views`` and ``make check-reset-x-netlist check-scan check-physical check-views`` at commit 4bdae28, on the same routed database, 16 minutes
   * - sign-off
     - ``signoff run signoff/pamplonita.toml -j 7 --record`` at commit e52afa3, 14 minutes: ``SIGNOFF PASS pamplonita: 29 passed; not applicable: frozen, antenna, levels, faults, record``
   * - release sign-off
     - ``signoff run signoff/pamplonita.toml --release -j 7`` at commit 041b204, 13 minutes: ``SIGNOFF PASS pamplonita: 30 passed; not applicable: frozen, antenna, levels, faults``

Views
-----

The text views are committed in ``views/`` and compared with a fresh build by sign-off's ``rebuilt`` check. The others are built by ``make views`` and not committed.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``pamplonita.gds``
     - ``74588f45096815908b26806cc9681b12ba80431fabe40c8130a7d663b67bb479``
   * - ``pamplonita.spef``
     - ``0e35af0550aa1b59fdf93e1ce76358e9a003d7d7683c87f2eb4ad3ce659c1e70``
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

``make check-views`` read every view back (51 checks passed). The netlist and the LEF link in OpenROAD with the kit's views, and the Liberty files and the SDCs load in OpenSTA at their corner.

Known weaknesses
----------------

* No single ``make signoff`` from a clean checkout has given SIGNOFF PASS yet. Run 10's ECO stage was changed twice after its routed timing and rerun on the same routed database, and a whole run from the release commit was not made.
* Port-register skew is 38.5 ps at SS against 47.05 ps, and it depends on the ECO's swaps of 12 clock buffers, because the gated branches land late when the gates are hung.
* Hold at FF is +6.7 ps, and flat timing at the chip level can read a few ps less. The force and migration inputs are the tightest.
* The IR drop is 2.66% of VDD against 3%, under the assumed bump map, with each SRAM at its Liberty power plus the specified figure.
* The SDC views are exact at one corner for each figure (maximum delays at SS, minimum at FF), there is one SPEF for all corners, and the Liberty views carry no OCV derates.
* Scan data inputs take about 3,400 hold buffers.
