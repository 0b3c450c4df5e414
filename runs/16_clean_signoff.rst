Run 16: clean sign-off of run 15's layout
=========================================

Run 16 is ``make signoff NUM_CORES=8`` from a clean checkout of commit e581a69, with ``build/`` empty. The last commit before it that changes a build input is 23a49a4, which holds run 15's views, so run 16 is the run that release 1.1 at run 15's layout was waiting for (runs, run 15). It took 79 minutes. The clock tree and global route trials of run 17 ran beside it at 3 and 4 threads, and run 18 started during its detailed routing.

It rebuilt run 15's layout exactly. The placed, routed and final databases have the same md5 as run 15's (``3_place.odb``, ``4_cts.odb``, ``5_route.odb``, ``eco/6_final.odb``), and so do the netlist and the SS Liberty view. The ECO swapped nothing, as in run 15, and ``runs/signoff.csv`` came out unchanged. The verdict::

    ECO: port registers before, worst +37.9 ps off the mean at u_migrate_in.flit_data[36]$_DFF_P_
    ECO: clock round 1, 0 cells swapped
    ECO: setup round 1, 0 cells swapped
    ECO: hold round 1, 0 cells swapped
    PASS reset_x_check netlist: outputs=9 unknown=0 core_samples=460 ring_samples=106 until_ns=439.9
    PASS scan_shift_check 9 chains, 7512 flops, longest 930, every chain shifts with its traced length and polarity
    PASS physical_targets utilisation_pct 56.06, outline_aspect 1.3000, slvt_pct 5.52, 15 targets met
    PASS views_check 51 checks on .../views
    PASS  rebuilt      5 of 5 items passed, 1 s
    SIGNOFF PASS pamplonita: 29 passed; not applicable: frozen, antenna, levels, faults, record

Then ``signoff run signoff/pamplonita.toml --release -j 6 --out build/signoff/release`` on the same layout ended in ``SIGNOFF PASS pamplonita: 30 passed; not applicable: frozen, antenna, levels, faults``, with ``record`` passing on 20 figures. It ran at 6 jobs beside run 18's detailed routing.

Every figure of run 16 is therefore run 15's (runs, run 15), including the two misses of release 1.1's targets, 6,803.4 um2 of cell area and 102.78 mW.
