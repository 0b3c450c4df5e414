Run 07: repair margins, and the timing ECO
==========================================

Run 07 is ``make signoff`` from a clean checkout at ``NUM_CORES=8``, with two flow settings added after run 06: ``SETUP_SLACK_MARGIN = 10`` (ps) and ``SLEW_MARGIN = 20`` (%). This clone lay next to the project's usual folder, so the ``lock`` check ran and passed. The run took about 90 minutes.

The margins did what they were meant to. The slew repair at global route buffered 36 nets (69 buffers), and no pin is over the 320 ps limit after extraction. Setup after the tree went from +0.3 to +17.9 ps and after global route from +0.4 to +11.8 ps, but extraction still took about 18 ps more from the migration inputs. The hold buffers rose from 8,998 to 9,983, because the setup repair sped up paths that then needed hold delay.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Run 06
     - Run 07
     - Run 07 after ``make eco``
   * - setup, func, SS
     - -12.6 ps, 2 endpoints
     - -6.6 ps, 4 endpoints
     - met
   * - hold, worst corner
     - +1.8 ps at FF
     - -1.6 ps at FF, 3 endpoints
     - met
   * - slew over the Liberty limit
     - 17 pins
     - none
     - none
   * - port register skew (limit 47.05 ps)
     - 50.0 ps at FF
     - 46.7 ps
     - 46.7 ps
   * - register clock-pin slew at TT (limit 60 ps)
     - 32.1 ps
     - 47.2 ps
     - 47.2 ps
   * - IR drop, VDD and VSS
     - 2.81%, 2.39%
     - 2.82%, 2.39%
     - 2.82%, 2.39%
   * - cells placed, cell area
     - 55,493, 7,401 um2
     - 56,390, 7,469 um2
     - the same cells, 48 of another threshold voltage

The misses of run 07 were four migration inputs (``mig_in_data[149]`` to ``u_migrate_in.flit_data[149]``, -6.6 ps) and three scan paths at FF (``u_migrate_in.state_wdata[171]`` to ``g_one_lane.u_lane0.upper[4][9]/SI``, -1.6 ps)::

    fail hold/func/FF: -0.0016 ns (at least 0), u_migrate_in.state_wdata[171]$_DFFE_PP_/QN to g_one_lane.u_lane0.upper[4][9]$_DFF_P_/SI; 3 of 16193 endpoints miss
    fail setup/func/SS: -0.006613 ns (at least 0), mig_in_data[149] to u_migrate_in.flit_data[149]$_DFF_P_/D; 4 of 16200 endpoints miss

The ECO
-------

``make eco`` (flow/eco.tcl) swaps threshold voltages on the routed database, so no wire moves. Each session times one corner from sign-off's own parasitics and effective constraints: setup at SS, hold at FF, then setup again. On run 07 it made 45 cells of the four failing input paths SLVT (the input buffers, the hold buffers behind them and the capturing flops) and three launching flops RVT, and then wrote the final report, netlist, SPEF and GDS of the flow variant ``eco``. Its own timing read +0.9 ps of setup and +0.1 ps of hold. The first try left one hold path at -0.2 ps, because its only buffer was already RVT; the script now slows every cell ahead of the capturing flop.

The ECO's layout was then judged by ``signoff run signoff/pamplonita.toml -D variant=eco``. The first run failed only on the pending rows of run 06, which had nothing left to fail on. With the pending list empty, the second run ended::

    SIGNOFF PASS pamplonita: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +0.9 ps at SS, hold +0.1 ps at FF, port-register skew 46.7 ps (bar 47.05), register clock-pin slew 47.2 ps at TT, and the IR drop 2.82% and 2.39%. The run recorded its figures in runs/signoff.csv. ``scan_shift_check``, ``reset_x_check netlist`` and ``physical_targets`` passed on the same layout (``RESULTS_VARIANT=eco``).

Not done: ``make signoff`` does not run the ECO, so no single command has yet rebuilt the signed-off layout from a clean checkout. The margins left by the swaps are below 1 ps, and the chip's flat timing can read hold a few ps worse than the block alone.
