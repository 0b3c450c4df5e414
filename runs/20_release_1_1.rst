Run 20: release 1.1's layout from a clean checkout
==================================================

Run 20 is ``make signoff NUM_CORES=8`` from a clean checkout of commit da1dee9, with ``build/`` empty. Its build inputs are those of 3f2a914, which adds the ECO's capture-clock swap for hold (runs, run 18) and holds the views of run 18's layout after that ECO. It took 88 minutes (synthesis and placement 8, clock tree 5, global route 4, detailed route 36, final 3, sign-off's timing group on the routed block 5, ECO and GDS 5, views 4, the project's scripts and the sign-off run 18). The clock tree and global route of ``runs/leaf_buffers/trial.sh`` ran beside it at 4 threads during its detailed routing, and detailed routing ended with 0 violations.

Before the ECO, sign-off's timing group read the routed block as it read run 18's, to the 0.1 ps that run 18's record gives (setup at SS -4.239 ps on ``u_ingress_fast.packet_slot[1]`` to ``u_acc_fast.stray``, hold at FF +1.38 ps). The ECO made the same swaps as run 18's second ECO::

    ECO: port registers before, worst +28.3 ps off the mean at u_migrate_in.flit_data[34]$_DFF_P_
    ECO: clock round 1, 0 cells swapped
    ECO: setup round 1, 25 cells swapped
    ECO: scan_in_buffer_3 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R (hold 1.4 ps)
    ECO: clkbuf_leaf_54_clk BUFx6f_ASAP7_75t_L to BUFx6f_ASAP7_75t_SL (hold 5.4 ps, capture clock)
    ECO: hold round 3, 0 cells swapped

The four scripts passed, and so did every check of sign-off, ``rebuilt`` included::

    PASS reset_x_check netlist: outputs=9 unknown=0 core_samples=460 ring_samples=106 until_ns=439.9
    PASS scan_shift_check 9 chains, 7512 flops, longest 930, every chain shifts with its traced length and polarity
    PASS physical_targets utilisation_pct 56.06, outline_aspect 1.3000, slvt_pct 5.59, 15 targets met
    PASS views_check 51 checks on .../views
    PASS  rebuilt      5 of 5 items passed, 1 s
    SIGNOFF PASS pamplonita: 29 passed; not applicable: frozen, antenna, levels, faults, record

Run 20's ``runs/signoff.csv`` was then committed (e1349f6), and the release sign-off ran on the same layout (below).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless noted)
     - Run 11 (release 1.0)
     - Run 15 (BUFx12f leaves)
     - Run 20 (release 1.1)
   * - hold buffers on scan data inputs (``scripts/hold_buffers.tcl``)
     - 3,418
     - 112
     - 101
   * - hold buffers, all classes
     - 4,326 (441.4 um2)
     - 1,278 (130.3 um2)
     - 1,208 (123.2 um2)
   * - clock-tree cells
     - 450
     - 570
     - 570
   * - placed cells, cell area
     - 50,147, 7,077.1 um2
     - 47,296, 6,803.4 um2
     - 47,203, 6,755.4 um2
   * - clock buffers swapped by the ECO for port registers
     - 12
     - 0
     - 0
   * - port-register skew at SS, TT, FF (47.05 ps)
     - 38.5 ps at SS after the ECO
     - 37.9, 31.0, 26.4 ps
     - 28.3, 23.9, 21.6 ps
   * - setup at SS, hold at FF
     - +11.4 ps, +6.7 ps
     - +11.1 ps, +6.5 ps
     - +14.4 ps, +7.0 ps
   * - register clock pins at TT (60 ps)
     - 52.6 ps
     - 36.9 ps
     - 52.7 ps
   * - worst clock-tree pin at SS (``make check-physical``, 120 ps)
     - 102.9 ps
     - 114.4 ps
     - 85.7 ps
   * - IR drop, VDD and VSS
     - 2.66%, 2.37%
     - 2.66%, 2.375%
     - 2.79%, 2.37%
   * - SLVT share (``make check-physical``)
     - 5.16%
     - 5.52%
     - 5.59%

The worst hold at FF, +6.95 ps, is a scan step into ``g_one_lane.u_lane0.g_axis[2].u_axis.new_position[31]``, and the path from ``scan_in[3]`` that the capture-clock swap mended is at +8.18 ps. That leaf buffer also clocks the first flop of chain 3, a port register, and moved the worst port-register skew at SS from 28.259 to 28.263 ps. Run 20's 1,208 hold buffers are 215 on SRAM inputs, 101 on scan data inputs, 362 on port inputs and 530 on other functional paths. The worst tree pin is now an SRAM clock feed (``sram_clock_buffer_0/Y``), and the worst VDD drop is at ``sram_clock_buffer_12`` on the south edge.

Power by group
--------------

Sign-off's ``report.json`` (TT, the sustained workload). The rows for hold buffers and clock-tree cells are sums of ``power/instances.tsv`` over the instances named ``hold*`` and ``clkbuf*``, ``clkload*`` and ``sram_clock_buffer*``.

.. list-table:: Power in mW
   :header-rows: 1

   * - Group or kind
     - Run 11 (release 1.0)
     - Run 15
     - Run 20 (release 1.1)
   * - clock
     - 3.862
     - 4.331
     - 3.653
   * - sequential
     - 6.513
     - 6.503
     - 6.581
   * - combinational
     - 3.145
     - 3.129
     - 3.114
   * - macro (SRAMs, with the specified figures added)
     - 88.814
     - 88.813
     - 88.813
   * - internal
     - 60.215
     - 60.436
     - 59.970
   * - switching
     - 4.771
     - 4.991
     - 4.844
   * - leakage
     - 1.347
     - 1.348
     - 1.348
   * - total
     - 102.334
     - 102.775
     - 102.162
   * - of it, hold buffers
     - 0.109 (4,326 cells)
     - 0.072 (1,278 cells)
     - 0.071 (1,208 cells)
   * - of it, clock-tree cells
     - 3.854 (450 cells)
     - 4.322 (570 cells)
     - 3.645 (570 cells)

Against release 1.0, standard cells draw 13.35 mW instead of 13.52 mW and the total is 102.16 mW instead of 102.33 mW. Of the 0.17 mW saved, 0.21 mW is the clock tree, 0.04 mW of it from the hold buffers, and the sequential group gives back 0.07 mW under the slower edges of the ``BUFx6f`` leaves. Leakage did not move.

Release sign-off
----------------

With the checkout of run 20 at e1349f6, ``signoff run signoff/pamplonita.toml --release -j 8 --out build/signoff/release`` on run 20's layout took 12 minutes and ended in ``SIGNOFF PASS pamplonita: 30 passed; not applicable: frozen, antenna, levels, faults``, with ``record`` passing on 20 figures.

Changes traced after release
----------------------------

Three figures moved between the releases without a change aimed at them. They were traced from the records of runs 11, 14, 15, 17 and 18, the integration notes as committed with runs 11 and 15, the Liberty views committed from the layouts of run 11 (e52afa3, equal to run 10's), run 15 (23a49a4) and run 20 (3f2a914, which run 20 rebuilt), and run 20's reports, with OpenROAD run again on run 20's final layout in a scratch folder. The layouts of runs 11 and 15 were not kept.

=================================================  ===============  ===============  ===============
Figure (sign-off unless noted)                     Run 11           Run 15           Run 20
=================================================  ===============  ===============  ===============
VDD drop at ``sram_clock_buffer_12``               2.66%, 18.6 mV   2.66%, 18.6 mV   2.79%, 19.6 mV
total power at TT                                  102.33 mW        102.78 mW        102.16 mW
port registers of ``clk``                          890              896              895
worst setup at SS from the force inputs            +152.3 ps        +96.5 ps         +171.6 ps
``slow_tvalid`` setup, hold arc (SS Liberty view)  27.2, 163.5 ps   157.8, -46.3 ps  59.7, 127.9 ps
``fast_tvalid`` setup arc (SS Liberty view)        50.9 ps          74.2 ps          94.0 ps
=================================================  ===============  ===============  ===============

IR drop. The worst VDD point is the east end of the rail shared by rows 6 and 7 (y = 2.97 um) between the odd register files of ``u_acc_slow`` (x = 43.3 to 50.0 um), where the clock buffers of ``acc_odd_hi`` (``sram_clock_buffer_12`` and ``13``, ``BUFx4``, 15.2 uW each) sit beside its clock pins. The voltage falls by 3.7 mV along that piece of rail. Sign-off's own solver script, run again on run 20's layout with its powers, gives the same 19.55 mV, and since the grid is linear it splits into 11.47 mV from the ten SRAMs, 7.36 mV from the four SRAM clock buffers on that rail (3.10 mV from ``sram_clock_buffer_13`` alone) and 0.72 mV from all other cells. The total therefore hardly enters, and the SRAMs drew 88.81 mW in both releases. The buffers' own power cannot give the rise of 0.95 mV either. It would take 2.3 uW less in each of the pair, while their switching power is set by the 25 fF clock pins and their internal power is 2.1 uW each. In the scratch copy, moving ``sram_clock_buffer_13`` 5.4 um west lowers the drop at its partner by 2.5 mV, so at that rate a position about 2 um further west would give 18.6 mV. Runs 14 and 18 read 2.79% as well. Where that buffer stood in runs 11 and 15 was not recorded, so the cause is left open.

Port registers. On run 20's layout, the registers on a timed path from an input or to an output in the functional mode (sign-off's worst path to each endpoint), with the first stage of each reset synchroniser left out, number 895 on ``clk`` and 54 on ``ring_clk`` at all three corners, as sign-off reports. OpenSTA's fan-in and fan-out of every port give the same set, so the count follows the connections and not the timing. 881 are functional, and 16 are the two ends of each ``clk`` chain, of which two are functional as well (``u_migrate_out.mig_out_valid`` ends chain 6 and ``u_migrate_in.mig_in_credit`` chain 7), so 881 + 16 - 2 = 895. Run 20's placement is run 15's (runs 17 and 18), and only the restitch after the clock tree, which ends each chain on the reset flop nearest the mean arrival of that tree, can move a chain end. Run 15's 896 therefore means one chain end on a functional port register instead of two. Its chain file was not kept, so which end it was is open. Chain 7 already ends on ``mig_in_credit`` after placement.

Force inputs. The 96.5 ps was run 15's figure. Re-timed at SS, run 20's worst force input is ``fast_tvalid`` to ``u_ingress_fast.step_closed`` at +171.64 ps, sign-off's figure, with 46.4 ps in its input cell (``HB3xp67``), 54.5 ps in the buffer after it, 204.1 ps of logic and a capture clock 35.1 ps ahead of the reference register. The Liberty views show what changed. From run 15 to run 20 the setup arc of ``slow_tvalid`` fell by 98 ps and its hold arc rose by 174 ps, so in run 15 both its shortest and its longest path were much longer against their clocks, which is what delay added in series at the pin gives. The views leave out the input driver and the derates, so a slack worked out from them (941 ps less the 28 ps uncertainty, the 376 ps input delay, the mean clock arrival at SS and the arc) reads 29 ps above sign-off on both ``tvalid`` paths of run 20. With that offset run 15's ``slow_tvalid`` arc gives about +104 ps, near the 96.5 ps, and no other force input of run 15 comes within 60 ps of it. Run 20 has no hold buffer behind either ``tvalid`` input. Which cells run 15 had there, and why its hold repair added them, is left open.

Not shown
---------

Run 20 was built once at 8 threads. Run 19, a clean build of 1b8cd7d started to repeat run 18, was lost unfinished when its machine stopped, so run 20 is the only full repeat of run 18's flow, and it agrees with run 18 in every sign-off figure that run 18's record gives, before and after the ECO.
