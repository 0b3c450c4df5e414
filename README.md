# Pamplonita-INT

Pamplonita-INT is the RESPA integrator and atom-migration block of a molecular dynamics ASIC. One copy holds the atoms of one home cell: it adds up the bonded (fast) and long-range (slow) forces as they stream in, integrates velocities and positions with a multiple-time-step schedule, streams the new positions back to the force pipelines and exchanges atoms that leave or enter the cell with the network. It is one flat ASAP7 macro of 183.924 x 141.480 um with a 941 ps core clock, about 50,000 standard cells and ten SRAM macros, and the chip carries 24 copies.

![Routed pamplonita, release 1.4 (run 29): SRAMs dark, flip-flops coloured by unit, the 21 spare-cell clusters black](runs/29_routed.png)

This is release 1.4, a new layout of release 1.3 with two faults of the function mended and the shift-mode `scan_out` budget set to the tester's strobe. A run of no outer steps (N = 0) now leaves every velocity as loaded, where it used to half-kick it. Reads that the ring master repeats are now always answered done, where two reads of one node in turn, or a read between writes, used to be answered not ready for good. `scan_out` is now held to valid 2.0 ns after its edge, an output delay of 3.0 ns, where 2.0 ns let it arrive a nanosecond after the strobe. The outline and every pin stay as release 1.3's, and the chip takes release 1.4 in place of release 1.3 with no other change.

Release 1.4 is signed off by run 29, one `make signoff NUM_CORES=8` from a clean checkout of ec81ed7 with `build/` empty (SIGNOFF PASS, with the project's scripts passing), and `signoff run signoff/pamplonita.toml --release` passed on that build. The records are runs/, runs 27 and 28 (trials), run 29 and release 1.4.

## Release 1.4

- **N = 0 runs.** K of a run with no outer step still reads and clears both classes' accumulators, so the force streams see the same deliveries, but it applies no kick (`sequencer`, `kick_lane`, `pamplonita_pkg`; interface document, Passes).
- **Ring reads.** The ring node holds a fetched value until a repeat of its read collects it, or for 1,024 `ring_clk` cycles. While it is held, reads of other addresses are answered not ready without a fetch, and writes are applied and leave it alone (`ring_node`; interface document, Register ring and Where requests meet). Its age counter is reset with the ring, because the ring chain may end on it.
- **`scan_out` budget.** The shift constraints and the sign-off configuration give `scan_out` an output delay of 3.0 ns, valid 2.0 ns after its edge where the tester strobes.
- **Tests.** The bench's `collisions` run starts with a run of N = 0 on four loaded atoms, checked by `UNLOAD`, and its ring run reads two registers of the node in turn at every spacing of 2 to 16 ring cycles, a register between writes, and the held value's rules. On release 1.3's RTL these checks fail, 5 in `collisions` and 27 in `ring` (runs/, run 27). The bench still has 12 runs, the most that sign-off takes.
- **Flow.** The timing ECO's hold step reads each path search out before the next, which crashed OpenROAD on the first layout with hold ends to mend (runs/, run 27).

The RTL changes and their reasons are recorded in runs/, run 27, as the RTL freeze asks.

Release 1.4's targets against run 29, with release 1.3's figure (run 26):

| Figure | Release 1.3 (run 26) | Release 1.4 target | Run 29 | |
| --- | --- | --- | --- | --- |
| sign-off of `signoff/pamplonita.toml` | SIGNOFF PASS, `--release` PASS | SIGNOFF PASS, `--release` PASS | SIGNOFF PASS, `--release` PASS | met |
| run of N = 0 with forces on both classes, checked by `UNLOAD` | every velocity component one unit higher | every atom's state as loaded, on the RTL and both netlists | as loaded (bench `collisions` on the RTL and both netlists) | met |
| two reads of one node in turn, a header every 2 to 16 ring cycles; a read between writes every 6, 9 and 12 | never answered done at 6 to 16 | each read done with its value within 4 attempts | within 4 attempts at every spacing (bench `ring`) | met |
| `scan_out` output delay in shift mode | 2.0 ns | 3.0 ns in the SDC and in sign-off, met | 3.0 ns, +1,665.6 ps at SS | met |
| setup at SS, hold at FF | +11.7 ps, +6.6 ps | at least +10 ps and +6 ps | +13.2 ps, +7.5 ps | met |
| hold at each `scan_in` port at FF, both modes | +20.9 ps or more | at least +8 ps, no clock cell swapped | +24.8 ps or more (`scan_in[3]`), no clock cell swapped | met |
| port-register skew at SS (47.05 ps), from the tree alone | 25.8 ps | at most 40 ps, no clock cell swapped or resized by the ECO | 27.9 ps; the ECO swapped 23 data cells to SLVT and 2 to RVT, no clock cell | met |
| hold buffers, all classes | 1,134 | at most 1,500 | 1,182 | met |
| cell area, spare field included | 6,798.2 um2 | at most 6,880 um2 | 6,833.8 um2: field 48.9, hold buffers 120.4, clock tree 109.4, flops 2,754.2, other logic 3,800.9 | met |
| power at TT, sustained workload | 102.20 mW | at most 102.4 mW | 102.27 mW (clock 3.720, sequential 6.613, combinational 3.129, macro 88.811) | met |
| spare field | 21 clusters, 33.4 um, 16.2 um | as release 1.3: every functional flop within 35 um of a usable cluster, every spare flop within 20 um of its ungated leaf | 21 clusters, 448 cells, 0.94% of the cells; 33.2 um and 16.0 um at most | met |
| IR, SLVT, clock slew, DRC, layers | 2.72%, 5.00%, 58.6 ps, 0, M1 to M7 | within every limit | 2.70%, 5.16%, 51.9 ps (limit 60), 0, M1 to M7 | met |
| outline, LEF pins | 183.924 x 141.480, release 1.2's pins | unchanged | unchanged: 968 pins and the outline equal to release 1.2's; the LEF is release 1.3's to the byte | met |
| bench, mutants, coverage | 12 runs; 30 of 30 and 20 of 20; 99.31% lines, 98.80% branches | 12 runs on the RTL and both netlists; mutants above sign-off's bars; coverage at least release 1.3's | 12 runs pass on the RTL and both netlists; 30 of 30 and 19 of 20 (survivor 98, equivalent at the ports, see below); 99.31% and 98.81% | met |
| own scripts | all pass | reset-X on the netlist, scan shift through every chain, physical targets, views, spare field | all pass: 9 chains, 7,585 flops, longest 939 | met |

How the release was built. Run 27 laid out the first commit of the RTL and constraint changes (a70581c). Its timing ECO stopped in the hold step, which the ECO fix mended, and the reset check on its final netlist found `scan_out[8]` unknown, because the ring chain ended on the held value's age counter, which was not reset. With the counter reset (7d5f6bd), run 28 built a layout that passed every check but `rebuilt`, since release 1.3's views were still committed. Its views were committed (ec81ed7), and run 29 rebuilt that layout from a clean checkout with every stage's checksum equal to run 28's.

## Status

Closed for release 1.4: both function mends with their tests, the `scan_out` budget, the ECO's hold step, and a signed-off layout with its views (run 29). The interface document and the integration notes now state the rules that a reader had to guess (register contents, the ring node's crossing time and held value, stream, pass, credit and end-marker bounds), and the stale second copy of five sections of the integration notes is gone. Open: no metal-only change has been made on the field yet.

## Known weaknesses

- Mutant 98 of sign-off's control set (`migrate_in.sv`, line 312) survives in run 29, as it did as mutant 97 in run 10: the bench can't tell it apart at the ports, and sign-off's own proof query ran out of its processor-time limit. The miter proof that `make mutant97` runs outside CI shows it equivalent at the ports, and it passed on release 1.4's RTL (runs/, mutant 97). The control score is 19 of 20, above the bar of 70%.
- The scan stitcher takes any flop whose synchronous clear wins over its enable as a reset flop to end a chain on. A clear that is not the domain's reset passes that rule, as the held value's counter did in run 27. The reset check on the final netlist catches such a chain end.
- The field can't carry a change the size of release 1.2's counts near `regs`. Within 35 um of the read-data registers it held 13 flops and 85 gates on release 1.3's layout, and the counts need 32 flops and 194 gates (runs/, paper mapping). No metal-only change has been routed on the field yet.
- The stream band's four clusters stand in tiles whose global-route demand was 80 to 94% of their tracks on release 1.3's layout (runs/, run 25), so a change there will have little room for its wires.
- The field's coverage is 33.2 um at most against 35 um, and the farthest spare flop is 16.0 um from its leaf against 20 um, both measured on this layout.
- Setup at SS is +13.2 ps after the ECO swapped 23 cells to SLVT, against -0.2 ps on the routed block, and the port registers' skew at SS is 27.9 ps against 40 ps.
- The ring node's hold time is checked by the bench within a window of 1,024 to 1,064 ring cycles, so a change of the count by a few cycles would not be caught.
- The bench reads its cases from `build/eco/src/tests/cases`, the folder where release 1.2's patched copy stood, so `make bench-cases` copies them there before the bench, in CI and in `make signoff`.
- The layout repeats exactly at 8 threads on this machine. The GDS and SPEF carry the date they were written, so their checksums change from run to run.
- Hold at FF is inside the block, and flat timing at the chip level can read hold a few ps worse than the block alone (integration notes, Timing at the ports). The IR drop (2.70%) is under an assumed bump map, with each SRAM at its Liberty power plus the specified figure.
- The tables of the integration notes' Clocks section and the insertion delays are still run 20's.

## Earlier releases

Each release is rebuilt from its own commit with `make signoff NUM_CORES=8` on a clean checkout with `build/` empty.

| Release | What it is | Commit to rebuild | Views |
| --- | --- | --- | --- |
| 1.3 | new layout with the spare field (run 26) | 05724fc | `views/` at 05724fc |
| 1.2 | release 1.1's layout with the migration counts added by a functional ECO (run 24) | 79252f2, which builds releases 1.1 and 1.2 | `views/release_1.2/`, and at 79252f2 |
| 1.1 | flow changes after placement: scan chains by clock leaf, hold margins by class, tap buffers, `BUFx6f` leaves (run 20) | 3f2a914 | `views/` at 3f2a914 |
| 1.0 | first release (run 11) | ab721a4 | `views/` at ab721a4 |

Their targets, results and weaknesses are in their release records (runs/, release 1.0 to release 1.3) and in the README at each commit. Release 1.2's counters ECO, its patches, scripts and sign-off configuration, are kept in `eco/release_1.2/`, outside the build and CI. They run at 79252f2, from the paths that they had there.

RTL freeze: the RTL is frozen as it stood for run 05. Release 1.3 took release 1.2's patched sources into the tree (runs/, run 25), and release 1.4 changes `sequencer`, `kick_lane`, `pamplonita_pkg` and `ring_node` for the two faults above (runs/, run 27). No other RTL change has been made (specification, RTL freeze).

## Using the repository

The test command that CI runs is

    bash .ci/run

It runs the reference model tests, the Murphi models (installing Debian's `rumur` if it is missing), the four-state reset simulation, the bench's cases (`make bench-cases`), `signoff run signoff/pamplonita.toml --only lock,design,bench,mutants,coverage`, the flow through placement (`make ci-place`), the early sign-off run on the placed database (`make early`), the floorplan and scan check (`make floorplan-check`), the spare-field check's self-test on the placed block (`make check-spare-selftest`) and the LEF comparison's self-test (`make lef-compare-selftest`), and ends with a line `N passed, N failed`.

| Command | What it does |
| --- | --- |
| `make signoff` | clean rebuild of release 1.4: the flow to GDS (variant `base`), sign-off's timing group on the routed block (`make routed-timing`), the timing ECO (`make eco`, variant `eco`), the views, the project's scripts and `signoff run signoff/pamplonita.toml`, which records its figures in runs/signoff.csv |
| `make place`, `make cts`, `make route`, `make final` | flow stages, each keeping its database under `build/flow` |
| `make views` | GDS, LEF, Liberty (SS and FF), netlist, SPEF and the SDC of each mode in `build/views`, from the final layout |
| `make check-views` | reads every view back in OpenROAD and OpenSTA, checks it against the outline, the pin edges, the arcs and limits, and compares the LEF's pins and outline with release 1.2's |
| `make check-spare` | the spare field on the final layout: masters, ties, sites, scan chains, clock leaves, coverage by region and size (`make check-spare-selftest` shows it failing on a deleted cluster and a moved cell) |
| `make bench-cases`, `make bench` | the bench's cases where the bench reads them, and the bench |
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
| `runs/port_timing/port_timing.tcl` | worst setup and hold slack of each interface's port paths, from one of sign-off's timing sessions (integration notes, Timing at the ports) |
| `runs/correlation/correlation.sh` | the timing correlation of the flow's views with sign-off's (runs/, timing correlation) |

The text views (LEF, both Liberty files, both SDC files) of release 1.4 are committed in `views/`, written by `make views`, and sign-off's `rebuilt` check compares them with a fresh build. Release 1.2's are in `views/release_1.2/`. The GDS, netlist and SPEF are built, and their checksums are in the release records (runs/, release 1.4).

`build/` should be a link to a cache folder, so that a checkout starts empty.

## Tools

The project needs the installed `signoff` command (version 1.6d), which is its sign-off, and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`) and rumur for the protocol models (Debian package `rumur`).

## Documents

- doc/specification.rst: the design, its pipelines, memories, clocks, floorplan and sizes
- doc/interface.rst: ports, formats, passes, migration, registers, resets and where requests meet
- doc/integration.rst: what the chip and the neighbours must provide, and how the views were made
- doc/design_review.rst: faults found in the plan and in the plans of releases 1.2 and 1.3, and the tests that cover them
- runs/: the run table, the records of the runs that decided something, and the release record
