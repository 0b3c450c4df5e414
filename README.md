# Pamplonita-INT

Pamplonita-INT is the RESPA integrator and atom-migration block of a molecular dynamics ASIC. One copy holds the atoms of one home cell: it adds up the bonded (fast) and long-range (slow) forces as they stream in, integrates velocities and positions with a multiple-time-step schedule, streams the new positions back to the force pipelines and exchanges atoms that leave or enter the cell with the network. It is one flat ASAP7 macro of 183.924 x 141.480 um with a 941 ps core clock, about 50,000 standard cells and ten SRAM macros, and the chip carries 24 copies.

![Routed pamplonita, release 1.3 (run 26): SRAMs dark, flip-flops coloured by unit, the 21 spare-cell clusters black](runs/26_field.png)

This is release 1.3, a new layout of release 1.2's function with a field of spare cells designed in, so that the next change can be made in the metal layers alone. The migration counts that release 1.2 added as an ECO are now built from the RTL, the outline and every pin stay as release 1.2's, and the chip takes release 1.3 in place of release 1.2 with no other change. The cause of the tightest port hold of releases 1.1 and 1.2 is gone: each scan chain now starts near its `scan_in` port, its path is repaired as a class of its own, and the timing ECO swaps no clock cell.

Release 1.3 is signed off by run 26, one `make signoff NUM_CORES=8` from a clean checkout of 05724fc with `build/` empty (SIGNOFF PASS, with the project's scripts passing), and `signoff run signoff/pamplonita.toml --release` passed on that build. The records are runs/, run 25 (trials), run 26 and release 1.3.

## Release 1.3

- **Sources.** `rtl/`, `tb/` and `model/` are release 1.2's patched sources, exactly as `make eco-sources` wrote them at 1c70888, and nothing else in the RTL changed (runs/, run 25). The bench is the locked one of release 1.2, 12 runs. The patches, the counters' ECO scripts and their sign-off configuration are gone, and `make signoff` builds release 1.3 alone.
- **Outline.** The die is fixed at 183.924 x 141.480 um in the flow configuration instead of being derived from the netlist. The starting utilisation is 56.07% without the spare field and 56.27% with it.
- **Spare field.** `flow/spare_field.tcl` places 21 clusters, 448 cells and 48.9 um2, at the end of the floorplan stage, fixed before global placement, with ties of their own and spare flops on ungated `clk` leaves in chains 0 to 7 (specification, ECO provision). `scripts/spare_field_check` (`make check-spare`) checks the field on the final layout, and its self-test runs in CI.
- **Scan-input hold.** Each chain starts at the flop nearest its port among those within 10 ps of the mean clock arrival, the nine `scan_in` paths have a hold class of their own at 25 ps (runs/, scan-input correlation), and the ECO holds them to 8 ps with data cells.

Release 1.3's targets against run 26, with release 1.2's figure (run 24) where it changed:

| Figure | Release 1.2 (run 24) | Release 1.3 target | Run 26 | |
| --- | --- | --- | --- | --- |
| sign-off of `signoff/pamplonita.toml` | SIGNOFF PASS, `--release` PASS | SIGNOFF PASS, `--release` PASS | SIGNOFF PASS, `--release` PASS | met |
| setup at SS, hold at FF | +14.1 ps, +6.7 ps | at least +10 ps and +6 ps | +11.7 ps, +6.6 ps | met |
| hold at each `scan_in` port at FF, both modes | +8.2 ps after a clock-cell swap | at least +8 ps, no clock cell swapped | +20.9 ps or more in both modes (`scan_in[3]` the least), no clock cell swapped | met |
| port-register skew at SS (47.05 ps), from the tree alone | 27.8 ps | at most 40 ps, no clock cell swapped or resized by the ECO | 25.8 ps; the ECO swapped 22 data cells and no clock cell | met |
| hold buffers, all classes | 1,208 | at most 1,500 | 1,134 | met |
| cell area, spare field included | 6,787.0 um2 | at most 6,880 um2, field at most 60 um2 | 6,798.2 um2: field 48.9, hold buffers 115.7, clock tree 110.0, flops 2,749.8, other logic 3,773.7 | met |
| power at TT, sustained workload | 102.14 mW | at most 102.4 mW, with the field's share | 102.20 mW (clock 3.764, sequential 6.610, combinational 3.010, macro 88.813); the field 0.040 mW | met |
| spare field | none | every functional flop within 35 um of a usable cluster, masters as specified, about 1% of cells | 33.4 um at most (south strip), every spare flop within 16.2 um of its ungated leaf, 0.94% of the cells | met |
| IR, SLVT, clock slew, DRC, layers | 2.79%, 5.57%, 52.7 ps, 0, M1 to M7 | within every limit | 2.72%, 5.00%, 58.6 ps (limit 60), 0, M1 to M7 | met |
| outline, LEF pins | 183.924 x 141.480 | unchanged, compared with release 1.2's LEF | unchanged: 968 pins and the outline equal; the LEF is release 1.1's to the byte | met |
| bench, mutants, coverage | 12 runs; 30 of 30 and 20 of 20; 99.31% lines, 98.80% branches | 12 runs on the RTL and both netlists; mutants and coverage at least these | 12 runs pass on the RTL and both netlists; 30 of 30 and 20 of 20; 99.31% and 98.80% | met |
| own scripts | pass | reset-X on the netlist, scan shift through every chain (spare flops included), physical targets, views, spare field | all pass: 9 chains, 7,573 flops, longest 938 | met |

How the release was built. The sources and the field were tried at placement and in four trial clock trees in the development build (runs/, run 25). The first tree hung three spare flops on leaves 22 to 41 um away, because the strip south of the kick channel holds almost only gated registers, so spare flops now move to the nearest ungated leaf after the tree, and the two southern clusters moved to where ungated registers are. A trial route then measured the flow's hold against sign-off's on the nine `scan_in` paths: the largest gap was 11.6 ps, which asks for a margin of at least 19.6 ps. A build at 20 ps left ten pins of one stream-band net up to 3 ps over sign-off's 320 ps slew limit, which the swap-only ECO cannot mend, so the release keeps the trial's 25 ps, whose layout passed every check. Run 26 rebuilt that layout from a clean checkout.

## Status

Closed for release 1.3: the sources, the spare field with its check and self-test, the scan-input fix, the specification's ECO provision, the design review's rows F1 to F13, the paper mapping of release 1.2's change, and a signed-off layout with its views (run 26). The testbench is locked as released with release 1.2. Open: no metal-only change has been made on the field yet, and the next release's ECO is its first use.

## Known weaknesses


- The field can't carry a change the size of release 1.2's counts near `regs`. Within 35 um of the read-data registers it holds 13 flops and 85 gates, and the counts need 32 flops and 194 gates (runs/, paper mapping). It takes a register-map change of about 13 flops and 80 gates there. No metal-only change has been routed on the field yet.
- The stream band's four clusters stand in tiles whose global-route demand is 80 to 94% of their tracks, as it was there before the field (runs/, run 25), so a change there will have little room for its wires.
- The field's coverage is 33.4 um at most against 35 um, and the `south_west` spare flop is 16.2 um from its leaf against 20 um. Both are measured on this layout. The southern clusters were placed from what the trial trees showed, and another placement would have to be checked again.
- The `scan_in` class's margin is 25 ps, 5.4 ps above what the measured gap asks for, because the 20 ps build broke the slew limit elsewhere. The gap was measured on one trial layout.
- The worst register clock pin has 58.6 ps of transition at TT against sign-off's 60 ps (release 1.2: 52.7 ps), at `u_migrate_in.state_wdata[151]`, and the worst pin inside the tree 108.2 ps at SS against the constraints' 120 ps, at an SRAM clock buffer.
- Setup at SS is +11.7 ps after the ECO swapped 22 cells to SLVT, and hold at FF +6.6 ps, both with less margin than release 1.2.
- The locked bench reads its cases from `build/eco/src/tests/cases`, the folder where release 1.2's patched copy stood, so `make bench-cases` copies them there before the bench, in CI and in `make signoff`.
- The layout repeats exactly at 8 threads on this machine. The GDS and SPEF carry the date they were written, so their checksums change from run to run.
- Hold at FF is inside the block, and flat timing at the chip level can read hold a few ps worse than the block alone (integration notes, Timing at the ports). The IR drop (2.72%) is under an assumed bump map, with each SRAM at its Liberty power plus the specified figure.
- Mutant 97 (`migrate_in.sv`) is equivalent at the ports, shown by a miter proof that `make mutant97` runs outside CI (runs/, mutant 97). Sign-off sets it aside when its proof query answers in time.

## Earlier releases

Each release is rebuilt from its own commit with `make signoff NUM_CORES=8` on a clean checkout with `build/` empty.

| Release | What it is | Commit to rebuild | Views |
| --- | --- | --- | --- |
| 1.3 | new layout with the spare field (run 26) | 05724fc | `views/` |
| 1.2 | release 1.1's layout with the migration counts added by a functional ECO (run 24) | 79252f2, which builds releases 1.1 and 1.2 | `views/release_1.2/`, and at 79252f2 |
| 1.1 | flow changes after placement: scan chains by clock leaf, hold margins by class, tap buffers, `BUFx6f` leaves (run 20) | 3f2a914 | `views/` at 3f2a914 |
| 1.0 | first release (run 11) | ab721a4 | `views/` at ab721a4 |

Their targets, results and weaknesses are in their release records (runs/, release 1.0, release 1.1 and release 1.2) and in the README at each commit. Release 1.2's record lists the spare cells that a metal-only version of its change would have needed, which this release's field was sized against.

RTL freeze: the RTL is frozen as it stood for run 05. Release 1.3 took release 1.2's patched sources into the tree with that change's reason recorded in runs/ (run 25), and no other RTL change has been made (specification, RTL freeze).

## Using the repository

The test command that CI runs is

    bash .ci/run

It runs the reference model tests, the Murphi models (installing Debian's `rumur` if it is missing), the four-state reset simulation, the bench's cases (`make bench-cases`), `signoff run signoff/pamplonita.toml --only lock,design,bench,mutants,coverage`, the flow through placement (`make ci-place`), the early sign-off run on the placed database (`make early`), the floorplan and scan check (`make floorplan-check`), the spare-field check's self-test on the placed block (`make check-spare-selftest`) and the LEF comparison's self-test (`make lef-compare-selftest`), and ends with a line `N passed, N failed`.

| Command | What it does |
| --- | --- |
| `make signoff` | clean rebuild of release 1.3: the flow to GDS (variant `base`), sign-off's timing group on the routed block (`make routed-timing`), the timing ECO (`make eco`, variant `eco`), the views, the project's scripts and `signoff run signoff/pamplonita.toml`, which records its figures in runs/signoff.csv |
| `make place`, `make cts`, `make route`, `make final` | flow stages, each keeping its database under `build/flow` |
| `make views` | GDS, LEF, Liberty (SS and FF), netlist, SPEF and the SDC of each mode in `build/views`, from the final layout |
| `make check-views` | reads every view back in OpenROAD and OpenSTA, checks it against the outline, the pin edges, the arcs and limits, and compares the LEF's pins and outline with release 1.2's |
| `make check-spare` | the spare field on the final layout: masters, ties, sites, scan chains, clock leaves, coverage by region and size (`make check-spare-selftest` shows it failing on a deleted cluster and a moved cell) |
| `make bench-cases`, `make bench` | the bench's cases where the locked bench reads them, and the bench |
| `make mutant97` | the miter proof that mutant 97 is equivalent at the ports (`make mutant97-selftest` shows it failing on a changed design) |
| `make model` | the Murphi models (`formal/`) |
| `python3 model/test_model.py` | reference model tests |
| `scripts/reset_x_check rtl` | four-state reset simulation in Icarus (`make check-reset-x-netlist` on the final netlist) |
| `make check-scan` | scan shift through every chain of the final netlist |
| `make check-physical` | utilisation, outline, SLVT share, and the clock-tree transition, skew and insertion at each corner and mode |
| `make selftest-scripts` | each of the own scripts failing on bad inputs |
| `scripts/area_groups.tcl`, `scripts/hold_buffers.tcl` | a database's cell area by group (spare field, hold buffers, clock tree, flops, taps, other logic), and its hold buffers by what they protect |
| `scripts/power_sources.tcl` | the IR-drop feed points of `signoff/pamplonita.toml`, from a floorplan database |
| `runs/scan_in_correlation/scan_in.sh` | hold at FF from the nine `scan_in` ports, the flow at global route against sign-off, on a build folder |
| `runs/correlation/correlation.sh` | the timing correlation of the flow's views with sign-off's (runs/, timing correlation) |

The text views (LEF, both Liberty files, both SDC files) of release 1.3 are committed in `views/`, written by `make views`, and sign-off's `rebuilt` check compares them with a fresh build. Release 1.2's are in `views/release_1.2/`. The GDS, netlist and SPEF are built, and their checksums are in the release records (runs/, release 1.3).

`build/` should be a link to a cache folder, so that a checkout starts empty.

## Tools

The project needs the installed `signoff` command (version 1.6d), which is its sign-off, and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`) and rumur for the protocol models (Debian package `rumur`).

## Documents

- doc/specification.rst: the design, its pipelines, memories, clocks, floorplan and sizes
- doc/interface.rst: ports, formats, passes, migration, registers, resets and where requests meet
- doc/integration.rst: what the chip and the neighbours must provide, and how the views were made
- doc/design_review.rst: faults found in the plan and in the plans of releases 1.2 and 1.3, and the tests that cover them
- runs/: the run table, the records of the runs that decided something, and the release record
