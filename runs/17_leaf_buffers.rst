Run 17: leaf buffer size, judged at global route on run 15's placement
======================================================================

Run 15 missed release 1.1's cell area by 3.4 um2 and its power by 0.44 mW, and the power table of run 15 put the excess in the clock tree. Of the tree's 4.32 mW at TT in sign-off's per-instance table, 3.45 mW was drawn by 373 ``BUFx12f`` cells, 1.27 mW of it internal and 2.19 mW switching into the nets they drive. 305 of them are leaf buffers, as the trials below show. The tree builder picks the leaf buffer itself (``Sink buffer is BUFx12f_ASAP7_75t_L`` in the clock tree log), and with leaf clusters of 20 um a leaf drives at most 30 clock pins over a short wire. In the platform's LVT Liberty at TT, ``BUFx12f`` has 2.44 fF of input capacitance, an area of 0.262 um2 and 1.03 to 1.15 fJ of internal energy per rising edge (fastest input edge, over the load range), against 1.25 fF, 0.146 um2 and 0.52 to 0.60 fJ for ``BUFx6f``, 0.88 fF, 0.175 um2 and 0.77 to 0.82 fJ for ``BUFx8`` and 0.55 fF, 0.102 um2 and 0.39 to 0.42 fJ for ``BUFx4``. A smaller leaf buffer saves its own area and internal power and the switching of its input on the net above it. The switching of the leaf net itself, which is wire and clock pins, does not change.

Three leaf buffers were tried with ``-sink_clustering_buffer``, each with the clock tree and global route stages of run 15's flow, from run 15's placed database: ``BUFx8`` and ``BUFx4`` at 4 threads, and ``BUFx6f`` at 3 threads with ``BUFx6f`` added to ``CTS_BUF_LIST``. Each was measured with ``runs/leaf_buffers/measure.tcl`` at SS, TT and FF, with the tree propagated and global-route parasitics, in the functional mode, on the global-routed database. The script and the trial driver ``runs/leaf_buffers/trial.sh`` are in this folder. The trials were driven by an equivalent script outside the repository, and the measurements were made with the committed ``measure.tcl``. ``trial.sh`` itself was run once afterwards, at 4 threads, with the flow of commit da1dee9 (``BUFx6f``) on run 20's placed database, which the same placement flow built as run 15's. It printed every figure of the ``BUFx6f`` column below exactly. Its power uses the tool's default activities, so its groups compare trials with one another and are not sign-off's workload figures. Its area includes tap cells, unlike sign-off's.

.. list-table:: Global route, run 15's placement
   :header-rows: 1

   * - Figure
     - BUFx12f (run 15)
     - BUFx8
     - BUFx6f
     - BUFx4
   * - leaf buffers of that size
     - 373 (builder's pick)
     - 355
     - 305
     - 327
   * - cell area with tap cells (um2)
     - 6,951.3
     - 6,914.8
     - 6,903.3
     - 6,883.6
   * - hold buffers
     - 1,278
     - 1,236
     - 1,208
     - 1,130
   * - clock group power at TT, default activities (mW)
     - 6.944
     - 6.048
     - 5.904
     - 5.541
   * - of it, internal
     - 2.583
     - 1.951
     - 1.742
     - 1.503
   * - total power at TT, default activities (mW)
     - 155.63
     - 154.52
     - 154.13
     - 154.71
   * - worst port register at SS, off the mean
     - +36.2 ps
     - +32.3 ps
     - +30.3 ps
     - +32.9 ps
   * - worst register clock pin transition at TT (sign-off: 60 ps)
     - 45.4 ps
     - 48.9 ps
     - 53.8 ps
     - 71.7 ps
   * - worst register clock pin transition at SS
     - 58.0 ps
     - 61.5 ps
     - 71.1 ps
     - 99.2 ps
   * - setup at SS
     - +10.10 ps
     - +10.09 ps
     - +9.68 ps
     - +10.43 ps
   * - hold at FF
     - +10.07 ps
     - +10.72 ps
     - +10.09 ps
     - +7.90 ps

``BUFx4`` is out: one register clock pin reaches 71.7 ps at TT, over sign-off's 60 ps, and its hold at FF came out 2.2 ps lower. Its total power is higher than ``BUFx6f``'s: the sequential group's internal power rose by 0.32 mW under the slower edges, and the combinational group by 0.60 mW, which was not traced. ``BUFx6f`` saves the most of the other two, 48 um2 of area and 1.04 mW of clock power at the default activities, with the best port-register skew. Its worst register clock pin, 53.8 ps at TT, is ``u_migrate_out.mig_out_valid``, one of three registers that the tree stage moved off a branch net, here onto a leaf whose buffer is 38 um away (``flow/cts_post.tcl``, registers left on a branch net). In run 15 the worst register clock pin fell from 45.4 ps at global route to 36.9 ps in sign-off on the routed block.

``BUFx6f`` was taken (commit 71df46a), and run 18 builds it from a clean checkout. How far this recovers sign-off's power figure was estimated, not measured: sign-off's own table gave the 373 ``BUFx12f`` 1.27 mW of internal power, and half that energy per edge, with the smaller input capacitance on the nets above, puts the saving near 0.6 mW, against the 0.44 mW that run 15 was over release 1.0.

Not shown
---------

Each size was built once. Cluster sizes between 20 and 30 um were not tried, and the tap buffers of the gated branches were left as in run 15.
