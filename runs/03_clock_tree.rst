Run 03: clock tree with hung clock gates
=========================================

``make cts`` flow (ORFS ``do-4_1_cts``, 4 threads) on the placed database of run 02 (build/flow_cts), first with the clock tree hooks as they were and then with the new ``flow/cts_pre.tcl`` and ``flow/cts_post.tcl``.

With the stock tree the builder takes every clock gate for a macro, because its clock pin is no register clock. It puts the 12 gates and the eight ``wclk`` pins that the old hook left on in a macro tree of their own, clustered four to a buffer over up to 168 um (``CTS-0029``), and then delays the whole register tree to match that branch with a chain of nine ``BUFx12f`` cells (``delaybuf_44`` to ``delaybuf_52``, 213 ps at the slow corner)::

    delaybuf_52_clk(BUFx12f_ASAP7_75t_L) @(96.444 78.435) out 213 fo 2
    clkbuf_regs_0_clk(BUFx12f_ASAP7_75t_L) @(96.444 71.415) out 230 fo 2

Every register then sits 386 to 494 ps after the clock pin, and the gated ones arrive where the balance happens to leave them.

The fix builds the trees without the macro branch. The pre-CTS hook takes every SRAM clock pin off (``rclk``, ``wclk`` and ``clk``, found by ``is_clock``), moves each clock gate to the centre of its registers and takes its clock pin off the root, and hands the builder the ungated root, ``ring_clk`` and the 12 gated nets through ``-clk_nets``. The builder then makes one tree for each net and adds no delay. After the tree the hook measures how long each gated branch takes from its gate's clock pin to its registers, and hangs the gate on the register tree net whose arrival plus that branch comes nearest the ungated registers' mean, measuring and hanging a second time because the gates load the root while they are measured. The SRAM clock pins go on the nearest register leaf, as before. The tree's own ``clk_regs`` net and delay chain disappear::

    Clock tree: pass 2, ungated registers at 284 ps
    Clock tree: g_one_lane.u_lane0.u_gate.u_cell registers at 296 ps
    Clock tree: u_egress.g_entry\[1\].u_gate.u_cell registers at 328 ps

.. list-table::
   :header-rows: 1

   * - At the end of the clock tree stage
     - Stock tree
     - Gates hung by the hook
   * - Register clock arrival, slow (min, mean, max)
     - 386, 435, 494 ps
     - 268, 298, 359 ps
   * - Register clock arrival, fast (min, mean, max)
     - 194, 221, 254 ps
     - 128, 146, 182 ps
   * - SRAM clock pins, slow
     - 408 to 497 ps
     - 285 to 365 ps
   * - Clock tree cells
     - 1,065
     - 1,003
   * - Hold endpoints before repair (fast, worst, total)
     - 5,760, -116 ps, -68.2 ns
     - 4,845, -105 ps, -38.1 ns
   * - Hold buffers (``RSZ-0032``)
     - 9,893
     - 8,870
   * - Cells named ``hold*`` in the database
     - 11,827
     - 8,870
   * - Cells after repair, without 5,114 taps
     - 57,205
     - 54,133
   * - Setup WNS and TNS, slow
     - -16.6 ps, -91.8 ps
     - -0.1 ps, -0.1 ps
   * - Hold WNS, slow and fast
     - +14.6, +1.2 ps
     - +20.4, +2.5 ps

Tried and dropped: the stock builder with only the SRAM clock pins off and the gates moved (the delay chain stayed at 14 stages), delay buffers in front of each gate to trim its branch (a ``BUFx4`` fed by a long tap wire measured 44 to 79 ps, so the branches overshot), and SRAM clock pins one level above their leaf (long unbuffered taps put the register files at 389 to 520 ps).

Not checked here: routing of the new taps, slew at the tree pins after routing, and the shift mode.

The routed database of run 04 was built from the stock tree (the left column), because its routing had started before this fix. The next full build uses the hung gates.
