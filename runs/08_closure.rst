Run 08: the clock tree at its cause, freed hold cells, and make signoff with the ECO
====================================================================================

Run 08 is ``make signoff`` from a clean checkout at ``NUM_CORES=8``, and the first in which that one command also times the routed block with sign-off's timing group, runs the ECO and judges the ECO's layout. It took 93 minutes. Its verdict was SIGNOFF FAIL on one check (``clocks``), from two registers that the tree builder left on branch nets, and ``make check-physical`` failed on the clock-path transition. Every other check passed, and both setup and hold were met on the routed block before the ECO.

Migration inputs
----------------

Run 07 missed setup by 6.6 ps from ``mig_in_data[149]`` to ``u_migrate_in.flit_data[149]``. The path had seven hold buffers (BUFx2, RVT) between the pin and the flop, 310 ps at SS, ahead of a 518 ps input delay. We read it in an OpenROAD session on run 07's routed database, one corner at a time with the functional SDC and the flow's SPEF::

    u_migrate_in.flit_data[149]$_DFF_P_/CLK   late 206.9 ps, early 176.7 ps (FF)   mean of all registers 160.8 ps
    clkbuf_leaf_179_clk                        72.3 ps from its driver's output at FF, 73 ps at SS

The flop's leaf buffer hung 50 to 80 um from its BUFx8 driver, with a 213 ps edge at its input. That wire delays the leaf by the same 60 ps or so at both corners, while the cells are about 40% faster at FF, so the leaf's registers were about 30 ps after the mean at FF. An input's hold window counts from the mean (the locked minimum input delay is 0), so hold repair put about 85 ps of delay in front of the flop at FF, and the same cells cost 310 ps at SS. The fault was in the tree, not at the port.

The tree builder's leaf clusters are 50 um across by default. Experiments on run 07's placement, building the tree alone with placement parasitics, gave at SS:

.. list-table::
   :header-rows: 1

   * - Tree settings
     - Clock pins over 94 ps
     - Worst pin
     - Tree buffers
   * - stock (50 um clusters)
     - 125
     - 173.0 ps
     - 568
   * - characterisation slew of 94 ps
     - 125
     - 173.0 ps
     - 568
   * - a buffer every 40 um
     - 37
     - 151.9 ps
     - 568
   * - 30 um clusters
     - 15
     - 106.5 ps
     - 352
   * - 30 um clusters and a buffer every 40 um (used)
     - 12
     - 101.1 ps
     - 352

With the last settings and the SDC's new clock-path limit of 120 ps, the routed block of run 08 met setup at SS by +6.1 ps before the ECO (sign-off's timing group on the routed layout), with the migration inputs no longer among the worst paths. The worst setup path is now inside the kick lane (``walk_count[8]`` to ``state_ce[0]``).

Hold buffers
------------

``scripts/hold_buffers.tcl`` follows each buffer that hold repair inserted to the pins it feeds and back to the cell that drives its chain:

.. list-table::
   :header-rows: 1

   * - Class
     - Run 07
     - Run 08
   * - scan data inputs (SI)
     - 6,342 (462.3 um2)
     - 3,411 (348.1 um2)
   * - port inputs
     - 2,465 (179.7 um2)
     - 337 (34.4 um2)
   * - other functional paths
     - 755 (55.0 um2)
     - 429 (43.8 um2)
   * - SRAM inputs
     - 421 (30.7 um2)
     - 112 (11.3 um2)
   * - total
     - 9,983 (727.8 um2)
     - 4,289 (437.6 um2)

Two changes did this. The tree above took the port inputs' extra hold window away. The HB delay cells, which the platform's ``*xp*`` don't-use pattern bars with the rest of the small cells, are now freed, and one HB cell stands in for two or three BUFx2. On run 07's placement with the new tree, freeing them took the tree stage from 9,078 hold buffers to 4,510. Scan data inputs remain the largest class, because every SI pin is fed straight from a neighbour's output and the repair keeps a 15 ps margin. Stitching by clock leaf was not tried.

Hold at FF was +2.5 ps on the routed block (``mig_in_data[248]``), against the flow's own +15 ps margin at global route, so sign-off's extraction read about 12.5 ps less than the flow. The ECO mends hold to +5 ps and swapped one cell (``input754``, HB3xp67 from LVT to RVT), which left +5.2 ps at FF. Placed cells fell from 56,390 to 50,095 and cell area from 7,469 to 7,071 um2.

Clock tree slew
---------------

Run 07's tree had 53 clock pins over 120 ps at SS, all of them leaf buffer inputs, the worst at 213.2 ps (``make check-physical`` with the clock-path limit added to copies of the SDCs). The SDCs now hold every clock-tree pin to 120 ps, and ``make check-physical`` reads every pin of each tree at each corner and mode and fails above it. Run 08's layout gives:

::

    clock_slew_ps          func   slow     clk        159.0   120   FAIL
    clock_slew_ps          func   fast     clk        155.3   120   FAIL
    clock_slew_ps          func   typical  clk        152.5   120   FAIL
    clock_slew_ps          func   slow     ring_clk    31.4   120   PASS
    clock_slew func slow clk: worst 159.0 ps at clkbuf_leaf_85_clk/A (net clknet_4_11_0_clk from BUFx8_ASAP7_75t_L clkbuf_4_11_0_clk), 8243 pins, 10 over 120 ps, 0 gaps

(The shift mode reads the same.) The 30 um clusters shortened the wires below the leaf buffers, but the builder still placed ``clkbuf_4_11_0_clk`` at (137, 24) um and its leaf buffers up to (177, 95) um, 110 um away. ``flow/cts_post.tcl`` now gives each group of leaf buffers more than 40 um from their driver a buffer of its own at their centre, and leaves the upper levels alone, since a buffer there would delay a whole branch. On run 08's placement that adds 15 buffers and moves the ungated registers' mean from 278 to 280 ps in the tree stage's estimate. The next highest pins are the SRAM clock buffers' inputs, hung on a level-1 net 113 um away, at 106 ps.

Port registers and IR drop
--------------------------

Sign-off failed ``clocks`` on run 08::

    fail port_skew/func/SS/clk: 0.068996 ns (at most 0.04705), u_migrate_out.mig_out_valid$_SDFF_PN0_/CLK at 0.1948, mean 0.2638; 3 of 890 port registers over
    fail slew/func/TT: 68.763 ps (at most 60), u_ingress_fast.packet_force[15]$_DFF_P_/CLK; 1 of 7512 pins over

Both registers sat on a net that also drives leaf buffers (``clknet_4_15_0_clk`` and ``clknet_4_7_0_clk``), one level early and 40 um from the driver. They were the only two such registers in the tree. ``flow/cts_post.tcl`` now moves any register that the builder leaves on a branch net to the leaf net that lands it nearest the registers' mean. On run 08's placement exactly these two move, and the rest of the tree is unchanged.

Without them the port registers still stand close to the bar. Read with sign-off's SS parasitics, the ungated ``u_migrate_out`` registers are 41 to 44 ps before the mean of 263.8 ps. The gated branches (``u_egress``, ``u_migrate_in`` and the accumulators) land 30 to 48 ps after the ungated registers in the tree stage's estimate, and since the mean counts every register, they pull it late. Hanging each gate again with its last error taken off its target did not converge on this placement (two trials, branches from 27 ps early to 52 ps late), because each move loads the upper tree and shifts the ungated registers, so the gates keep two passes.

IR drop fell from 2.82% to 2.66% of VDD with the smaller cell count. The worst VDD point is on the south edge near x = 21 um, 43 um from the nearest VDD bump row of the assumed map (rows at y = 46.55 and 96.55 um), below the slow accumulators' register files. The bump map sets it, and the block's outline gives only two VDD rows at a 50 um pitch, so no change was made to the grid.

Accumulate loop
---------------

On run 08's final layout, timed with sign-off's SS parasitics and effective constraints, the sum-to-sum paths of the loop have +122.2 ps (fast class) and +131.1 ps (slow class). They are far from the worst paths, so the RTL keeps its adder.

Result
------

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Run 07 (flow)
     - Run 08 (flow)
     - Run 08 after the ECO
   * - setup, func, SS
     - -6.6 ps
     - +6.1 ps
     - +6.1 ps
   * - hold, FF
     - -1.6 ps
     - +2.5 ps
     - +5.2 ps
   * - port register skew (47.05 ps)
     - 46.7 ps
     - 69.0 ps
     - 69.0 ps
   * - register clock-pin slew at TT (60 ps)
     - 47.2 ps
     - 68.8 ps
     - 68.8 ps
   * - IR drop, VDD
     - 2.82%
     - 2.66%
     - 2.66%
   * - power
     - 104.4 mW
     - not read
     - 102.3 mW

The project's own scripts ran on run 08's final layout: the four-state reset simulation and the scan shift check through all nine chains (eight of 928 to 931 flops on ``clk`` and 85 on ``ring_clk``) passed, and ``make check-physical`` failed on the 159 ps above (the figures here are from the same script with the per-pin walk, run afterwards on run 08's layout). Utilisation at the floorplan was 56.06%, the outline 1.300 and SLVT 5.16%. Run 08 used the testbench and the views of its commit, before the reset and collision runs and the new views were added.
