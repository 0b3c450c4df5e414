# Pamplonita-INT

Pamplonita-INT is the RESPA integrator and atom-migration block of a molecular dynamics ASIC. One copy holds the atoms of one home cell: it adds up the bonded (fast) and long-range (slow) forces as they stream in, integrates velocities and positions with a multiple-time-step schedule, streams the new positions back to the force pipelines and exchanges atoms that leave or enter the cell with the network. It is one flat ASAP7 macro of 183.924 x 141.480 um with a 941 ps core clock, about 50,000 standard cells and ten SRAM macros, and the chip carries 24 copies.

![Routed pamplonita, release 1.2 (run 24): SRAMs dark, flip-flops coloured by unit, the ECO's 227 cells black near the north edge, other cells grey](runs/24_routed.png)

This is release 1.2. It adds two read-only migration counters to the register map, ``LEAVE_COUNT`` (0x0E) and ``ARRIVE_COUNT`` (0x0F), as a functional ECO on release 1.1's signed-off layout, so the placement, clock tree and port pins of release 1.1 are kept. Release 1.1's RTL, testbench and flow scripts are unchanged. The RTL, testbench and model changes are patches in `eco/`, applied to a copy under `build/eco/src`, and the ECO is a script on release 1.1's final database (specification, Release 1.2).

Release 1.2 is signed off. Run 24, one `make signoff NUM_CORES=8` from a clean checkout of 79252f2 with `build/` empty, rebuilt release 1.1's layout with run 20's checksums and signed it off again (SIGNOFF PASS, 29 passed), built the ECO on it and signed that off (SIGNOFF PASS, 30 passed, `frozen`, `equiv`, `rtl`, `clocks`, `drc` and `lvs` among them), with the project's four scripts passing on both layouts, in 111 minutes. `signoff run signoff/pamplonita_counters.toml --release` then passed on that build (31 passed). The records are in runs/ (runs 23 and 24, and release 1.2). Release 1.1 (run 20, commit 3f2a914) stays signed off.

## Release 1.2

The host could only read ``ATOM_COUNT``. It can now read how many atom flits the block has sent on `mig_out_*` and how many arrivals have taken a slot, both 16 bits, wrapping, cleared by `rst_n` or any write while idle, and kept through `ring_rst_n` (interface document, Migration counts). After every complete activity, counted from a clear, ``ATOM_COUNT`` after - before = ``ARRIVE_COUNT`` - ``LEAVE_COUNT`` modulo 2^16.

The ECO adds 227 cells to release 1.1's layout: 32 scan flops, 194 gates and one clock buffer. The counters tap registers that already exist (the two `mig_out` port registers for a flit, `migrate_in`'s two state write enables for an arrival, the ring access handshake, address and direction, and the sequencer's state for the write lock), and each bit of the read data register ORs in the selected count, since release 1.1's read multiplexer gives zero at 0x0E and 0x0F. The counters hang on a leaf of their own, a `BUFx5` in SLVT beside `clkbuf_leaf_76_clk`, tapped from the ungated upper net `clknet_4_13__leaf_clk`, with the 32 flops legalised around it, and join scan chain 3, which grows from 929 to 961 flops. Global routing starts incrementally from the routed block, and detailed routing, fill and GDS follow, then a timing round on the patch's own cells.

Release 1.2's targets against run 24, one `make signoff NUM_CORES=8` from a clean checkout of 79252f2, with release 1.1's figure (run 20) where it changed:

| Figure | Release 1.1 (run 20) | Release 1.2 target | Run 24 | |
| --- | --- | --- | --- | --- |
| sign-off of the ECO configuration, `frozen` included | (none) | SIGNOFF PASS, `--release` PASS | SIGNOFF PASS, 30 passed (`record` wrote its figures); `--release` PASS, 31 passed | met |
| release 1.1's configuration on release 1.1's rebuilt layout, same run | SIGNOFF PASS | still PASS | SIGNOFF PASS, 29 passed, the same figures as run 20 | met |
| start cells moved or removed | | 0 | 0 moved, 0 removed, 0 resized; 227 added | met |
| setup at SS, hold at FF | +14.4 ps, +7.0 ps | at least +10 and +6 ps | +14.1 ps, +6.7 ps | met |
| port-register skew at SS, from the tree alone | 28.3 ps | at most 40 ps | 27.8 ps | met |
| hold buffers; cell area | 1,208; 6,755.4 um2 | at most 1,500; release 1.1's plus the ECO's own cells | 1,208; 6,787.0 um2 (the 227 ECO cells add 31.6 um2) | met |
| IR drop, SLVT share, DRC, layers, outline, pins | 2.79%, 5.59%, 0, M1 to M7, 183.924 x 141.480 | within every limit, LEF pins and outline unchanged | 2.79%, 5.57% (`make check-physical`), 0, M1 to M7, unchanged, LEF equal but for its header | met |
| register clock slew at TT (sign-off's 60 ps) | 52.7 ps | within the limit | 52.7 ps, a release 1.1 register (`u_slot_map.leave_slots[167]`); the counters' pins are under it (run 22: 61.9 ps) | met |
| testbench | 11 runs | every run on the patched RTL and both netlists; mutants and coverage at least release 1.1's | 12 runs pass on the RTL and on both netlists (`gatesim`); mutants 30 of 30 and 20 of 20; coverage 99.31% of lines, 98.80% of branches | met |
| own scripts on the ECO's netlist and layout | pass | scan shift, reset-X, physical targets, views | all four pass: 9 chains, chain 3 now 961 flops | met |
| nets rerouted | | bound from a trial route | 378 (bound 400, from run 22's route) | met |
| power at TT | 102.16 mW | | 102.14 mW (clock 3.659, sequential 6.593, combinational 3.075, macro 88.811) | |

How the release was built. The fix for run 22's clock slew miss (the flops gathered round their leaf buffer) was tried on release 1.1's layout in the development build, where the ECO's whole sign-off passed. Run 23, a clean `make signoff` of d46af9b, stopped in the ECO's GDS merge, which ran beside the final report under `make -j 2`. Run 24, a clean `make signoff NUM_CORES=8` of 79252f2, which runs the two in turn, rebuilt release 1.1's layout with run 20's checksums, built the ECO on it and signed off both (runs/, runs 23 and 24, and release 1.2). `signoff run signoff/pamplonita_counters.toml --release -j 6` on run 24's build passed too (31 passed).

Known weaknesses of release 1.2:

- The counters' clock leaf met sign-off's 60 ps only at the third attempt (runs 21, 22 and 24). The tap search still judges slew on placement parasitics, which give a leaf almost no wire delay; the flops now stand within 5.7 um of their buffer along the axes, and the flow's extraction gave their clock pins 56.0 ps at SS and 38.9 ps at FF.
- The clock tap's 1 ps rule rests on placement estimates and passed by 0.09 ps. On the extracted layouts a release 1.1 clock pin moved by up to 4.4 ps at SS and 2.9 ps at FF (0.91 ps estimated before routing), since detailed routing rerouted clock trunks and upper nets, and hold at FF fell from +7.0 to +6.7 ps.
- Detailed routing rerouted 378 nets: the patch's 227 and, read from sign-off's frozen DEFs, 40 whose connections the patch changed, 38 clock nets (the `clk` and `ring_clk` trunks, the clock gates' roots, the four upper nets that the tap search connected for a moment and the leaf beside the new buffer) and 74 others beside them. The `nets_rerouted` bound of 400 comes from run 22's route.
- The `LEAVE_COUNT` taps hang a long branch on the output nets of the `mig_out_valid` and `mig_out_data[200]` port registers, since no cell may stand in the migration band beside them. In the flow's timing their output paths lost 80 and 120 ps of setup at SS (+130 and +70 ps left against the 518 ps budget).
- The new scan steps into and out of the counters run from a flop clocked 1.2 ps later than the latest counter and to one 2.8 ps earlier than the earliest, at FF on placement estimates. No patch gate stands on those paths for the timing round to swap; sign-off's shift hold at FF is +6.7 ps.
- A metal-only version of this change would have needed spare cells that release 1.1 does not have. The patch uses 32 `SDFHx1`, 98 `NOR2x1`, 31 `OR2x2`, 16 `OR3x1`, 30 `XOR2x1`, 2 `XNOR2x1`, 4 `AND2x2`, 3 `AND3x1`, 1 `AND4x1`, 4 `NAND2x1`, 1 `NAND3x1`, 1 `NOR3x1`, 3 `INVx1` and one `BUFx5` clock buffer, 227 cells, all near `regs` (run 24's netlist). A spare field for the next layout would need at least that many of each kind near `regs`, or fewer if the counters were built from full adders.


## Release 1.1: targets and results

Every figure in this section is release 1.1's, from run 20's final layout (the routed block after the scripted timing ECO inside `make signoff`), unless the source says otherwise. Where release 1.0 (run 11) differs, its figure is given in brackets.

| Target (specification) | Result | Source |
| --- | --- | --- |
| core clock 941 ps at SS, 0.63 V, 100 C, 5% OCV, setup uncertainty 28 ps | +14.4 ps at SS (+177.2 ps at TT, +238.5 ps at FF), extracted parasitics [+11.4 ps] | sign-off, slack |
| hold at FF, uncertainty 8 ps | +7.0 ps at FF, +11.7 ps at TT, +13.9 ps at SS [+6.7 ps at FF] | sign-off, slack |
| ring clock 250 MHz, scan shift 200 MHz | met in both modes (shift setup +2.31 ns) | sign-off, slack |
| port budgets 376 ps, 518 ps, 2.0 ns | met; port-register skew 28.3 ps at SS, 23.9 ps at TT, 21.6 ps at FF against sign-off's 47.05 ps, with no ECO swap for skew [38.5 ps at SS after 12 ECO swaps] | sign-off, slack and clocks |
| one packet per cycle on each force stream | `bench_force_stall_cycles` = 0 | bench run `workload` |
| bit-exact state for k = 1, 2, 4, 8 | every position step and the final state match the reference model, on RTL and both netlists | sign-off, bench and gatesim |
| SLVT at most 35% of cells | 5.59% of the routed cells [5.16%] | `make check-physical` |
| starting utilisation 56% | 56.06% at the floorplan | `make check-physical` |
| outline 1.3:1 | 183.924 x 141.480 um, 1.300, fixed at RTL freeze | sign-off, goals |
| signals on M1 to M7, M8 and M9 power | met, 0 router violations, 0 DRC violations | sign-off, routing and drc |
| static IR drop within 3% per rail | 2.79% (VDD), 2.37% (VSS), with each SRAM at its Liberty power plus the specified figure [2.66%, 2.37%] | sign-off, ir |
| clock slew (sign-off: 60 ps at the registers' clock pins, TT) | 52.7 ps [52.6 ps] | sign-off, clocks |
| clock-path transition 120 ps at every tree pin (the SDC's) | 85.7 ps at SS, 71.2 ps at TT, 68.0 ps at FF [102.9 ps at SS] | `make check-physical` |
| about 50,000 cells | 45,178 synthesized, 47,203 routed without taps and fill [50,147] | sign-off, size and placement |

Release 1.1's own targets, against run 20:

| Figure | Release 1.0 (run 11) | Release 1.1 target | Run 20 | |
| --- | --- | --- | --- | --- |
| hold buffers on scan data inputs (`scripts/hold_buffers.tcl`) | 3,418 | at most 500 | 101 | met |
| hold buffers, all classes | 4,326 | at most 1,500 | 1,208 | met |
| cell area | 7,077.1 um2 | at most 6,800 um2 | 6,755.4 um2 | met |
| clock buffers the ECO swaps or resizes for port-register skew | 12 | 0 | 0 | met |
| port-register skew at SS (sign-off's 47.05 ps) | 38.5 ps | at most 40 ps from the tree alone | 28.3 ps | met |
| setup at SS, hold at FF | +11.4 ps, +6.7 ps | at least +10 ps and +6 ps | +14.4 ps, +7.0 ps | met |
| power, standard cells and total | 13.52 of 102.33 mW | lower, attributed by group | 13.35 of 102.16 mW | met |
| every other figure above | | still met | | met |

The ECO swapped 25 cells to SLVT for setup, one input buffer to RVT for hold and one leaf clock buffer to SLVT for hold (below), and no clock buffer for port-register skew. That leaf buffer clocks the first flop of a scan chain, which counts as a port register, and the swap moved the worst port-register skew at SS from 28.259 ps to 28.263 ps.

Sign-off's power by group, release 1.0 against release 1.1, in mW at TT on the sustained workload:

| Group or kind | Run 11 (release 1.0) | Run 20 (release 1.1) | Change |
| --- | --- | --- | --- |
| clock | 3.862 | 3.653 | -0.209 |
| sequential | 6.513 | 6.581 | +0.068 |
| combinational | 3.145 | 3.114 | -0.031 |
| macro (SRAMs, with the specified figures) | 88.814 | 88.813 | 0 |
| internal, switching, leakage | 60.215, 4.771, 1.347 | 59.970, 4.844, 1.348 | -0.245, +0.073, 0 |
| total | 102.334 | 102.162 | -0.172 |
| of it, hold buffers | 0.109 (4,326 cells) | 0.071 (1,208 cells) | -0.038 |
| of it, clock-tree cells | 3.854 (450 cells) | 3.645 (570 cells) | -0.209 |

The hold buffers were never a large share of the power, so recovering three quarters of them saved only 0.04 mW. The clock tree decides the figure. The tap buffers that put the gated branches on the mean (run 14) and the 20 um leaf clusters that keep every register clock pin under sign-off's 60 ps (run 15) first raised the clock group to 4.33 mW, and the layout missed both the area and the power targets (run 15, 6,803.4 um2 and 102.78 mW). Leaf buffers of `BUFx6f` instead of the builder's `BUFx12f`, chosen among three sizes at global route (run 17), took the clock group to 3.65 mW and the area to 6,755.4 um2. The sequential group rose by 0.07 mW under the slower clock edges. The tables by group for runs 11, 14, 15, 18 and 20 are in runs/.

## Status

Release 1.2 (runs 21 to 24): the migration counts are specified, patched into a copy of the RTL, bench and model, reviewed (design review, E1 to E14), built as a 227-cell ECO on release 1.1's layout, and signed off by run 24, a clean `make signoff` of 79252f2, after two attempts that missed the counters' clock slew (runs 21 and 22) and one clean run that stopped in the ECO's GDS merge (run 23). The ECO scripts are `flow/eco_counters.tcl` and `flow/eco_counters_timing.tcl`, and the ECO's configuration is `signoff/pamplonita_counters.toml`, which shares the modes, macros, crossings and port timing with release 1.1's through `signoff/pamplonita.block.toml`.

Closed: the specification and interface (with the outcome wherever requests meet), the design review table, the Murphi models of the migration link and the accumulate pipeline, the reference model, the full RTL with one kick lane, the self-checking testbench (eleven runs, including each reset alone in mid-traffic, at its minimum length and in each cycle of a ring transfer, and the collisions; mutants 30 of 30 and 20 of 20, coverage 99.3% of lines and 98.8% of branches), the floorplan, power grid, scan insertion, clock tree, routing, GDS, the timing ECO inside `make signoff`, and the hand-off views with their own read-back check. The testbench is locked for release 1.1.

Release 1.1 changed the flow after the placement only (runs/, runs 14 to 20):

- The scan chains are stitched again by clock leaf once the tree is built, so a scan step rarely crosses between leaves, and each chain starts and ends on the flop nearest the mean clock arrival.
- Hold is repaired with a margin for each class of path (specification, Hold margins), set from a correlation of the flow's timing with sign-off's on run 11 (runs/, timing correlation). That correlation traced the 13.5 ps hold gap to the port delays' reference register, which `4_cts.sdc` froze under the clock tree stage's estimate, so each stage now reads the SDC again before its repair.
- Each clock gate and each SRAM's clock feed hangs on a tap buffer of its own, moved to the upper tree net that lands its registers on the ungated mean. The leaf clusters are 20 um, and each leaf buffer is a `BUFx6f`.
- The ECO mends hold to +6.5 ps and setup to +10 ps, and swaps port-register clock buffers only past 40 ps. A hold path with no data cell left to swap gets its capturing flop's leaf buffer in SLVT.

Known weaknesses:

- Hold from `scan_in[3]` into the first flop of its chain is +8.2 ps at FF, the tightest port hold, and it is met only because the ECO swapped that flop's leaf buffer to SLVT. The chain starts at the flop nearest the mean clock arrival, far from its port, and global route estimated the input buffer's long net at nearly twice its extracted capacitance, so the repair stages saw 20 ps of hold slack where sign-off read 1.4 ps (runs/, run 18). The cause is left in place, and the hold margins have no class for nets fed from a `scan_in` port.
- The register clock pins reach 52.7 ps at TT against sign-off's 60 ps (`u_slot_map.leave_slots[167]`), since the `BUFx6f` leaf buffers give slower edges than run 15's `BUFx12f` (36.9 ps).
- The layout is shown to repeat only at 8 threads on this machine: runs 10 and 11, and 15 and 16, each gave the same routed block, and runs 18 and 20 gave the same sign-off figures on the routed block and the same ECO swaps. The clock tree and global route stages also repeated at 3 and 4 threads (runs/, run 17). The GDS and SPEF carry the date they were written, so their checksums change from run to run.
- Hold at FF is inside the block, and flat timing at the chip level can read hold a few ps worse than the block alone. The worst hold, +7.0 ps at FF, is a scan step inside the block. The tightest port holds are at the scan inputs and the migration inputs (integration notes, Timing at the ports).
- The IR drop is 2.79% of VDD against 3%, at the clock buffer of an SRAM on the south edge, under the assumed bump map.
- Sign-off counts each SRAM at its Liberty power plus the specified figure (88.8 mW for the ten macros), not at the specified figure alone (36 mW), so the IR result is on the safe side. The locked `cells` limit of 100,000 is twice the specification's 50,000.
- The SDC views resolve each port's maximum delay at SS and its minimum at FF, so each figure is exact at its own corner only, and the Liberty views carry no OCV derates.
- Mutant 97 (`migrate_in.sv`) is equivalent at the ports, shown by reasoning and by a miter proof of `migrate_in` with `slot_map`, which `make mutant97` runs outside CI (79 s, runs/, mutant 97, with what it assumes). Sign-off sets it aside when its first proof query answers within its processor-time limit, as in runs 11, 15 and 20, and counted it as a survivor in one sign-off of run 10, when the query ran out of time on a loaded machine. The control figure can therefore read 95% (19 of 20) instead of 100%.

Release 1.1 is rebuilt by `make signoff` on this checkout, whose flow variants `base` and `eco` are release 1.1's layout, and signed off by `signoff/pamplonita.toml` with the views in `views/`. Release 1.0 can still be rebuilt: check out commit ab721a4 and run `make signoff NUM_CORES=8` with `build/` empty. Its record is in runs/, release 1.0, and its views are in `views/` at that commit.

RTL freeze: the RTL is frozen as it stood for run 05. Any later RTL change needs a reason from a report, a review or a failing test, recorded in runs/ (see the specification, RTL freeze). No RTL change has been made since; the accumulate loop had +130.7 ps at SS on release 1.0's layout (runs/, run 10), so its adder stays.

## Using the repository

The test command that CI runs is

    bash .ci/run

It runs the reference model tests, the Murphi models (installing Debian's `rumur` if it is missing), the four-state reset simulation, `signoff run signoff/pamplonita.toml --only lock,design,bench,mutants,coverage`, the release 1.2 patches (`make eco-sources`) and the ECO configuration's `signoff run signoff/pamplonita_counters.toml --only lock,design,bench`, the flow through placement (`make ci-place`), the early sign-off run on the placed database (`make early`) and the floorplan and scan check (`make floorplan-check`), and ends with a line `N passed, N failed`.

| Command | What it does |
| --- | --- |
| `make signoff` | clean rebuild of both releases: release 1.1's flow to GDS (variant `base`), sign-off's timing group on the routed block (`make routed-timing`), the timing ECO (`make eco`, variant `eco`), then release 1.1's views, scripts and `signoff run signoff/pamplonita.toml` beside the functional ECO (`make counters-layout`, variant `counters`), and last the ECO's scripts and `signoff run signoff/pamplonita_counters.toml`, each recording its figures in runs/signoff.csv |
| `make eco-sources`, `make eco-synth` | the patched RTL, bench and model under `build/eco/src`, and the patched RTL synthesised (variant `counters`) |
| `make counters`, `make counters-final`, `make counters-report` | the functional ECO on release 1.1's final layout (patch, placement, clock tap, scan stitch, routing), its timing round, final report and GDS, and the before-and-after report of clock arrivals and tapped-register paths |
| `make mutant97` | the miter proof that mutant 97 is equivalent at the ports (`make mutant97-selftest` shows it failing on a changed design) |
| `make place`, `make cts`, `make route`, `make final` | flow stages, each keeping its database under `build/flow` |
| `make views` | GDS, LEF, Liberty (SS and FF), netlist, SPEF and the SDC of each mode in `build/views`, from the final layout |
| `make check-views` | reads every view back in OpenROAD and OpenSTA and checks it against the outline, the pin edges, the arcs and limits |
| `make model` | the Murphi models (`formal/`) |
| `python3 model/test_model.py` | reference model tests |
| `scripts/reset_x_check rtl` | four-state reset simulation in Icarus (`make check-reset-x-netlist` on the final netlist) |
| `make check-scan` | scan shift through every chain of the final netlist |
| `make check-physical` | utilisation, outline, SLVT share, and the clock-tree transition, skew and insertion at each corner and mode |
| `make selftest-scripts` | each of the own scripts failing on bad inputs |
| `scripts/power_sources.tcl` | the IR-drop feed points of `signoff/pamplonita.toml`, from a floorplan database |
| `scripts/hold_buffers.tcl` | a database's hold buffers counted by what they protect |
| `runs/correlation/correlation.sh` | the timing correlation of the flow's views with sign-off's, on a build folder (runs/, timing correlation) |

The text views (LEF, both Liberty files, both SDC files) are committed, release 1.2's in `views/release_1.2/` and release 1.1's in `views/`, written by `make views` (`RESULTS_VARIANT=counters VIEWS=build/views_counters` for release 1.2), and each configuration's `rebuilt` check compares them with a fresh build. The GDS, netlist and SPEF are built, and their checksums are in the release records (runs/, release 1.1 and release 1.2).

`build/` should be a link to a cache folder, so that a checkout starts empty.

## Tools

The project needs the installed `signoff` command (version 1.6d), which is its sign-off, and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`) and rumur for the protocol models (Debian package `rumur`).

## Documents

- doc/specification.rst: the design, its pipelines, memories, clocks, floorplan and sizes
- doc/interface.rst: ports, formats, passes, migration, registers, resets and where requests meet
- doc/integration.rst: what the chip and the neighbours must provide, and how the views were made
- doc/design_review.rst: faults found in the plan and in the release 1.2 plan, and the tests that cover them
- runs/: the run table, the records of the runs that decided something, and the release record
