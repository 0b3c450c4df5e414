Run 25: release 1.3's sources, spare field and trial layout
===========================================================

Release 1.3 lays the block out again with release 1.2's function, a spare-cell field and a fix for the scan-input hold. This record covers the change of sources, the trials at placement and in the clock tree that set the field's grid, and the trial route that measured the flow's hold against sign-off's on the nine ``scan_in`` paths. Everything ran in the development build at 8 threads.

Sources
-------

Release 1.2 was signed off as a gate-level ECO on release 1.1's layout, with its RTL, testbench and model changes kept as patches that ``make eco-sources`` applied to a copy of the tree. A new layout has to be built from RTL, so the patched sources became the tree's own: ``rtl/``, ``tb/``, ``model/`` and ``tests/cases`` are now exactly what ``make eco-sources`` wrote at 1c70888, and ``design.json`` names the bench's twelfth run (``counts``). Nothing else in the RTL changed. After copying, ``diff -r`` of each of the four folders against ``build/eco/src`` of 1c70888 printed nothing, and ``signoff lock`` passed against the locked testbench of release 1.2.

With the new sources, ``signoff run signoff/pamplonita.toml --only lock,design,bench,mutants,coverage`` passed: 16 of 16 bench items (12 runs on the RTL), mutants 30 of 30 and 20 of 20, coverage 99.306% of lines and 98.801% of branches, the figures of release 1.2.

Field at placement
------------------

The first field had 22 clusters of 423 cells (46.4 um2). Placement stopped twice in the flow's own checks, both times on the field: the spare cells' supply pins were on no net, since ``dont_touch`` bars any later connection, and the spare flops' D pins had no setup check, since a tied input has no path. The field now connects the supplies before it sets ``dont_touch``, and the placement check leaves out a spare flop's D. A row with two segments at the same height also took two of a cluster's rows, so the first clusters came out one row wide and 9 um long; each cluster now uses a row height once.

The placer's routability passes read the same with and without the field, and so does global route's demand:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 24 (no field)
     - Trial (21 clusters)
   * - overflowed tiles at the last routability pass
     - 1,340 (1.68%)
     - 1,537 (1.92%)
   * - global route overflow
     - 0
     - 0
   * - guide demand against tracks, M2 / M3 / M4 / M6
     - 34.1 / 26.2 / 15.6 / 14.4%
     - 34.0 / 25.8 / 16.2 / 15.0%
   * - 4.32 um tiles at 80% of their tracks or more, any layer
     - 192
     - 199

The demand figures come from ``runs/field_trial/guide_density.tcl`` on each ``5_1_grt.odb``, and ``runs/field_trial/congestion_map.py`` draws them (``runs/25_congestion.png``, clusters black). The stream band's four clusters stand in tiles at 80 to 94% of their tracks, as the logic there was before the field, and the others between 4 and 84%.

Clock tree trials
-----------------

The first tree (22 clusters, 469 cells, after the control clusters got a third flop and every cluster a ``TIEHIx1``) failed the field check on three spare flops, 40.9, 36.6 and 22.2 um from their leaf buffers. The strip south of the kick channel and of ``u_state_even`` held 278 functional flops, of which 270 were the lanes' gated registers, so the tree builder found no ungated leaf near those clusters. Three changes followed:

- each spare flop moves after the tree to the nearest leaf buffer of the ungated register tree that clocks functional flops (``flow/cts_post.tcl``);
- the cluster south of the kick channel moves to the channel's south end, where the ungated registers begin, and the south-west cluster to the bottom rows beside the south pair channel's ungated class pipeline;
- the kick channel's south cluster stands 6 um east of the centre line, after the second tree gave its flop 19.0 um to the nearest ungated leaf.

The third tree stopped in the scan stitch: with the cluster moved, chain 7's strip held no flop with a synchronous reset on the free clock to end on. A strip without one now takes the nearest from a strip that has two or more (chain 7 took ``u_migrate_in.read_pointer[1]`` from chain 6 at placement and ``read_pointer[0]`` after the tree).

On the fourth tree the check passed. Every spare flop had a leaf within 16.2 um (``south_west``; the next was 11.7 um), and every functional flop was within 33.4 um of a usable cluster (the south strip's worst; 29.7 um in the kick channel, 26.5 um in the stream band, 26.2 um north, 18.5 um in the migration band). Area by group at the clock tree stage (``scripts/area_groups.tcl``):

.. list-table::
   :header-rows: 1

   * - Group
     - Run 24, clock tree stage (um2)
     - Trial, clock tree stage (um2)
   * - spare field
     - 0
     - 48.9 (448 cells)
   * - hold buffers
     - 121.4 (1,190)
     - 114.8 (1,125)
   * - clock tree
     - 108.3
     - 110.0
   * - flops
     - 2,738.1
     - 2,749.8
   * - other logic
     - 3,773.1
     - 3,759.5
   * - total without taps
     - 6,740.9
     - 6,783.0

Run 24's figures are release 1.1's layout before the counters' 31.6 um2. The field leaves about 97 um2 under the 6,880 um2 bound for global route's repair and the ECO.

Scan chains now start near their ports::

    Scan restitch: scan_in[0] starts at u_ingress_slow.packet_force\[24\]$_DFF_P_, 13.9 um from the port, +9.7 ps from the mean arrival
    Scan restitch: scan_in[3] starts at g_one_lane.u_lane0.g_axis\[0\].u_axis.sum_q\[3\]$_DFF_P_, 26.8 um from the port, -1.9 ps from the mean arrival
    Scan restitch: scan_in[8] starts at u_ring_node.access_data\[1\]$_DFFE_PP_, 132.9 um from the port, +0.0 ps from the mean arrival

Chain 8 shifts on ``ring_clk``, whose flops all stand at the north edge, so its net from the south edge stays the longest.

Trial route, ECO and sign-off
-----------------------------

With the fourth tree, global route had no overflow and detailed routing ended with 0 violations after 33 minutes. Sign-off's timing group read the routed block at +2.8 ps of setup at SS and +6.6 ps of hold at FF, and the ECO then swapped 22 data cells to SLVT for setup and none for hold, with no clock cell touched::

    ECO: 597 cells in the clock network, none of them to be swapped
    ECO: setup round 1, 22 cells swapped
    ECO: hold round 1, 0 cells swapped

The views, the four older scripts and ``make check-spare`` passed on the ECO's layout, and the LEF's 968 pins and outline equalled release 1.2's. The first whole sign-off failed on the bench, coverage, mutants, gate-level simulation, power, IR and goals, since the locked bench reads its cases from ``build/eco/src/tests/cases``, a folder that release 1.2's ``make eco-sources`` used to write, and on ``rebuilt`` and ``record``, which compare with release 1.2's committed views and figures. Every other check passed, ``equiv``, ``structure``, ``drc`` and ``lvs`` among them. ``make bench-cases`` now copies the cases there, and with it ``--only lock,design,bench,coverage,mutants,gatesim,power,ir`` passed: 12 runs on the RTL and both netlists, mutants 30 of 30 and 20 of 20, coverage 99.306% and 98.801%, power 102.20 mW at TT and IR drop 2.72% on VDD.

The nine ``scan_in`` paths gave the correlation that sets their margin (runs, scan-input correlation). The smallest margin that it allows, 20 ps, was built next from the same placement: its routed block reached +9.6 ps of setup and +7.5 ps of hold, but ten pins of one 44-load net in the stream band reached 323 ps of transition against sign-off's 320 ps, so the release keeps the trial's 25 ps, and the views committed for release 1.3 are this trial's.

Not done here: the spare-field coverage and leaf distances were measured on this layout only, no metal-only change was routed on the field, and the 20 ps build was stopped before its ECO.
