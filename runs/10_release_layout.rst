Run 10: the release layout
==========================

Run 10 is ``make signoff`` from a clean checkout of commit 1671646 at ``NUM_CORES=8``, with the two clock tree fixes that run 08 called for: registers that the builder leaves on a branch net move to a leaf net, and each group of leaf buffers more than 40 um from its driver gets a buffer of its own. The flow, to GDS and sign-off's timing group on the routed block, took 72 minutes.

Synthesis and placement came out exactly as in run 08, at the same thread count, and the tree stage added the same 15 wire buffers and moved the same two registers as a trial of that stage on run 08's placement. The routed block met setup by +11.5 ps at SS and hold by +1.3 ps at FF (``fast_tvalid`` to ``u_ingress_fast.marker``), and the register clock-pin slew at TT fell from 68.8 to 52.6 ps. One item of ``clocks`` still failed::

    fail port_skew/func/SS/clk: 0.052817 ns (at most 0.04705), u_migrate_out.mig_out_data[50]$_SDFFCE_PN0P_/CLK at 0.2121, mean 0.2649; 65 of 890 port registers over

The ungated port registers of ``u_migrate_out`` sit on the east edge, and the new buffers made their leaves faster, while the gated branches still land late and pull the mean of all registers late (runs/, run 08). TT and FF passed at 38.2 and 30.8 ps. Since only the ECO had to change, the run was continued from the ECO stage on the same routed database with commit e44d1b9, which adds a first ECO step: the leaf clock buffer of every port register more than 35 ps off the mean is swapped a threshold voltage slower (or faster, if the register is late), and then its parent if that was not enough::

    ECO: port registers before, worst -52.8 ps off the mean at u_migrate_out.mig_out_data[50]$_SDFFCE_PN0P_
    ECO: clock round 1, 4 cells swapped
    ECO: clock round 2, 2 cells swapped
    ECO: port registers after, worst -29.7 ps off the mean at u_migrate_out.mig_out_data[50]$_SDFFCE_PN0P_

The ECO's own figure before the swaps equals sign-off's. Its hold steps then swapped six cells, from +1.3 ps to at least +5 ps at FF. No wire moved.

The second ECO run missed again by 2.5 ps at SS, now on a late register: ``u_acc_slow.sum[48]``, the first flop of scan chain 2, 49.6 ps after the mean. Sign-off counts the chain ends as port registers in the functional mode, since the scan ports have a delay there, and the ECO's list had left them out. With them in (commit 4bdae28), the step swapped 12 clock buffers (the slow accumulators' gated leaf and its parent to SLVT, the others to RVT), and the worst port register read 38.5 ps off the mean. The ECO, the views, the project's scripts and the sign-off run were run again on the same routed database, and the views were committed from it (commit e52afa3).

Sign-off of that layout, ``signoff run signoff/pamplonita.toml -j 7 --record`` at commit e52afa3, took 14 minutes::

    PASS  clocks       16 of 16 items passed, 482 s
    PASS  rebuilt      5 of 5 items passed, 1 s
    SIGNOFF PASS pamplonita: 29 passed; not applicable: frozen, antenna, levels, faults, record

With runs/signoff.csv committed from that run (commit 041b204), ``signoff run signoff/pamplonita.toml --release -j 7`` ended in ``SIGNOFF PASS pamplonita: 30 passed; not applicable: frozen, antenna, levels, faults`` in 13 minutes, with the record check passing on 20 figures.

The project's scripts passed on the same layout::

    PASS reset_x_check netlist: outputs=9 unknown=0 core_samples=460 ring_samples=106 until_ns=439.9
    PASS scan_shift_check 9 chains, 7512 flops, longest 931, every chain shifts with its traced length and polarity
    PASS physical_targets utilisation_pct 56.06, outline_aspect 1.3000, slvt_pct 5.16, 15 targets met
    PASS views_check 51 checks on /var/cache/pamplonita/run10_build/views

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07 after the ECO
     - Run 08
     - Run 10
   * - setup, func, SS
     - +0.9 ps
     - +6.1 ps
     - +11.4 ps
   * - hold, FF
     - +0.1 ps
     - +5.2 ps
     - +6.7 ps
   * - port register skew at SS (47.05 ps)
     - 44.7 ps
     - 69.0 ps
     - 38.5 ps
   * - register clock-pin slew at TT (60 ps)
     - 47.2 ps
     - 68.8 ps
     - 52.6 ps
   * - worst clock-tree pin at SS (120 ps)
     - 213.2 ps
     - 159.0 ps
     - 102.9 ps
   * - hold buffers
     - 9,983
     - 4,289
     - 4,326
   * - placed cells, cell area
     - 56,390, 7,469 um2
     - 50,095, 7,071 um2
     - 50,147, 7,077 um2
   * - IR drop, VDD and VSS
     - 2.82%, 2.39%
     - 2.66%, 2.37%
     - 2.66%, 2.37%
   * - power
     - 104.4 mW
     - 102.3 mW
     - 102.3 mW

The accumulate loop has +130.7 ps (fast class) and +133.9 ps (slow class) at SS on this layout, with sign-off's parasitics of the routed block, so it is not among the worst paths. Nine setup endpoints lie within 30 ps of failing.

Not shown: a whole ``make signoff`` from a clean checkout of the release commit, which should give this layout, since runs 08 and 10 repeated synthesis and placement exactly at the same thread count. The tail of run 10 was run by hand in the order that ``make signoff`` uses.
