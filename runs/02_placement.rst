Run 02: placement at one kick lane
==================================

``make place`` (build/flow, 8 threads) on the one-lane RTL: outline from the netlist, macros and pins by query, power grid, scan swap after the floorplan and stitching after global placement, then timing-driven global placement, design repair and detailed placement.

The outline script counts the cells, the scan growth and the planned hold buffers at the SRAM inputs::

    Outline: cells 5732 um2, scan growth 529, hold buffers 424 for 1164 SRAM inputs, macros 7833
    Outline: core 183.870 x 140.940 um (25915 um2, 56.0%), die 186.030 x 143.100 um (aspect 1.300)

Global placement ends with an overflow of 0.193 (``GPL-1005 Routability final weighted congestion: 1.0379``). The scan stitch makes eight chains of 906 to 908 flops on ``clk`` and one of 85 on ``ring_clk``.

Timing at the slow corner with placement parasitics and ideal clocks, read again from ``3_place.odb`` with the functional SDC (scan flops, clock gates, 5% OCV, 10% on the SRAMs and the uncertainty all in)::

    worst slack max 24.40
    tns max 0.00
    u_acc_fast.sum[16]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  884.46  860.06   24.40 (MET)

The worst path is the accumulate loop: register-file clock-to-output (240 ps with the derate), the bank and half select, the bypass select and the 21-bit add, which synthesis built as a chain of majority gates in SLVT (about 330 ps). The placement meets the period, inside the 5% bar that the trial netlist had to reach. An earlier placement of the same RTL read -32.7 ps on the stray check, where the slot number crossed to ``slot_map`` and back. That path now meets too, but it and the loop are the first places to look if the clock tree takes slack away.

The picture (``02_placement.png``, drawn by ``scripts/layout_picture.py``) shows the stream band on the west with the accumulate pipelines between their register-file rows and the position FIFO at the edge, the kick lane's registers (red) in the channel between the state SRAMs, ``regs`` and the ring node at the north and the migration units split between the kick channel and the east band. The SLVT share at the floorplan is 10.7% (``scripts/physical_targets``).

Not checked here: hold (it is repaired at the clock tree), routing congestion beyond the placer's estimate, and the shift mode.
