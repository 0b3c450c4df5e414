Run 18: BUFx6f leaf buffers, routed, and the scan_in hold miss
=============================================================

Run 18 is ``make signoff NUM_CORES=8`` from a clean checkout of commit 71df46a, which builds the leaf clusters with ``BUFx6f`` instead of the builder's ``BUFx12f`` (runs, run 17). It took 78 minutes. Its placed database is the same as run 15's, and its clock tree and global route gave the figures of run 17's ``BUFx6f`` trial. Detailed routing ended with 0 violations.

On the routed block, before the ECO, sign-off's timing group read setup at SS -4.2 ps on one endpoint, 14.2 ps short of the ECO's +10 ps target, and hold at FF +1.4 ps. The ECO swapped 25 cells to SLVT for setup and one for hold, the input buffer ``scan_in_buffer_3`` (LVT to RVT). The four scripts passed, and sign-off failed only ``rebuilt``, since ``views/`` held run 15's views::

    PASS reset_x_check netlist: outputs=9 unknown=0 core_samples=460 ring_samples=106 until_ns=439.9
    PASS scan_shift_check 9 chains, 7512 flops, longest 930, every chain shifts with its traced length and polarity
    PASS physical_targets ... 15 targets met
    PASS views_check 51 checks on .../views
    SIGNOFF FAIL pamplonita (not signed off): 28 passed; failed: rebuilt; ...

Hold at FF came out at +5.4 ps on ``scan_in[3]`` to ``u_regs.stray_q[0]/SI``, under release 1.1's +6 ps.

The scan_in hold miss
---------------------

The flow's global-route timing (``5_1_grt.odb`` with ``5_1_grt.sdc``, at FF) gave that path +20.05 ps of hold slack, and sign-off on the routed block 1.4 ps before the ECO. The data path was 56.6 ps at global route and 37.2 ps in sign-off: the input buffer 24.7 ps against 18.4 ps, and its wire 31.0 ps against 18.2 ps, with 25.4 fF of net capacitance at global route against 14.5 fF extracted. The chain's first flop is the one nearest the mean clock arrival (flow/scan_restitch.tcl), far from its port, so the buffer drives a long net, and global route's estimate of that net is nearly twice the extracted one. The repair stages therefore saw 20 ps of slack and put in no buffer. The correlation of runs, timing correlation, has no class for such nets, and none of the 20 worst hold paths it timed was fed from a ``scan_in`` port.

The ECO's hold step swapped only data cells to RVT, and the path had none left to swap after ``scan_in_buffer_3``. On a copy of the ECO's result, swapping the capturing flop's leaf buffer ``clkbuf_leaf_54_clk`` from LVT to SLVT made its clock arrive earlier, put that path at +8.18 ps, the worst hold at FF at +6.95 ps, and left setup at SS at +14.36 ps. The ECO's hold step now does that itself (commit 3f2a914): a hold path with no data cell left to swap gets its capturing flop's leaf buffer swapped to SLVT, with its other registers checked in the same round by the next round's timing.

Run again with that ECO on run 18's routed block (``make eco``, then ``make views``), round 2 swapped ``clkbuf_leaf_54_clk`` and round 3 nothing. ``signoff run signoff/pamplonita.toml --only slack,clocks,power`` on that result passed all three: setup +14.36 ps at SS, hold +6.95 ps at FF, power 102.16 mW. Its text views were committed in 3f2a914, and run 20 builds that commit from a clean checkout.

Figures
-------

Sign-off's figures on run 18's final layout with its first ECO, against run 15's.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless noted)
     - Run 15 (BUFx12f)
     - Run 18 (BUFx6f)
   * - hold buffers on scan data inputs (``scripts/hold_buffers.tcl``)
     - 112
     - 101
   * - hold buffers, all classes
     - 1,278 (130.3 um2)
     - 1,208 (123.2 um2)
   * - clock-tree cells
     - 570
     - 570
   * - placed cells, cell area
     - 47,296, 6,803.4 um2
     - 47,203, 6,755.4 um2
   * - clock buffers swapped by the ECO for port registers
     - 0
     - 0
   * - port-register skew at SS, TT, FF (47.05 ps)
     - 37.9, 31.0, 26.4 ps
     - 28.3, 23.9, 21.6 ps
   * - setup at SS
     - +11.1 ps
     - +14.36 ps (25 SLVT swaps)
   * - hold at FF
     - +6.5 ps
     - +5.4 ps (+6.95 ps after the SLVT leaf buffer)
   * - register clock pins at TT (60 ps)
     - 36.9 ps
     - 52.7 ps (``u_slot_map.leave_slots[167]``)
   * - worst clock-tree pin at SS (``make check-physical``, 120 ps)
     - 114.4 ps
     - 85.7 ps (``sram_clock_buffer_0/Y``)
   * - IR drop, VDD and VSS
     - 2.66%, 2.375%
     - 2.79%, 2.37%
   * - SLVT share (``make check-physical``)
     - 5.52%
     - 5.59%

.. list-table:: Power in mW (sign-off, TT, the sustained workload)
   :header-rows: 1

   * - Group or kind
     - Run 15
     - Run 18
   * - clock
     - 4.331
     - 3.653
   * - sequential
     - 6.503
     - 6.581
   * - combinational
     - 3.129
     - 3.114
   * - macro
     - 88.813
     - 88.813
   * - internal
     - 60.436
     - 59.970
   * - switching
     - 4.991
     - 4.844
   * - leakage
     - 1.348
     - 1.348
   * - total
     - 102.775
     - 102.161
   * - of it, hold buffers
     - 0.072
     - 0.071
   * - of it, clock-tree cells
     - 4.322 (570 cells)
     - 3.644 (570 cells)

The smaller leaf buffers took 0.68 mW off the clock group, more than run 17's estimate of 0.6 mW, and 0.08 mW of it came back in the sequential group, whose flops see slower clock edges. The register clock pins are slower too: 52.7 ps at TT against run 15's 36.9 ps, within sign-off's 60 ps with 7.3 ps to spare. The hold figures, the skew, the area and the power met release 1.1's targets, with hold only after the SLVT leaf buffer.

Not shown
---------

Run 18's layout with the second ECO was not signed off in full: only ``slack``, ``clocks`` and ``power`` were run on it. A clean build of commit 1b8cd7d (run 18's first-ECO views) was started as run 19 to repeat run 18, and was lost unfinished when its machine stopped; it has no figures.
