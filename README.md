# Pamplonita-INT

Pamplonita-INT is the RESPA integrator and atom-migration block of a molecular dynamics ASIC. One copy holds the atoms of one home cell: it adds up the bonded (fast) and long-range (slow) forces as they stream in, integrates velocities and positions with a multiple-time-step schedule, streams the new positions back to the force pipelines and exchanges atoms that leave or enter the cell with the network. It is one flat ASAP7 macro of 183.924 x 141.480 um with a 941 ps core clock, about 50,000 standard cells and ten SRAM macros, and the chip carries 24 copies.

![Routed pamplonita, the layout of runs 10 and 11: SRAMs dark, flip-flops coloured by unit, other cells grey](runs/10_routed.png)

This is release 1.0. Its figures come from run 11, one `make signoff` from a clean checkout of commit ab721a4 at `NUM_CORES=8`, which ended in **SIGNOFF PASS** with an empty pending list after 105 minutes, with the project's own scripts passing inside it (runs/, run 11). The release sign-off (`--release`) passes on that layout too. Run 11 rebuilt run 10's layout exactly, database for database, so the picture and the committed views serve both runs.

## Targets and results

Every figure is from run 11's final layout (the routed block after the scripted timing ECO inside `make signoff`) at commit ab721a4, unless the source says otherwise.

| Target (specification) | Result | Source |
| --- | --- | --- |
| core clock 941 ps at SS, 0.63 V, 100 C, 5% OCV, setup uncertainty 28 ps | +11.4 ps at SS (+192.5 ps at TT, +243.4 ps at FF), extracted parasitics | sign-off, slack |
| hold at FF, uncertainty 8 ps | +6.7 ps at FF, +10.4 ps at TT, +13.8 ps at SS | sign-off, slack |
| ring clock 250 MHz, scan shift 200 MHz | met in both modes (shift setup +2.31 ns) | sign-off, slack |
| port budgets 376 ps, 518 ps, 2.0 ns | met; port-register skew 38.5 ps at SS, 30.0 ps at TT, 26.2 ps at FF against sign-off's 47.05 ps | sign-off, slack and clocks |
| one packet per cycle on each force stream | `bench_force_stall_cycles` = 0 | bench run `workload` |
| bit-exact state for k = 1, 2, 4, 8 | every position step and the final state match the reference model, on RTL and both netlists | sign-off, bench and gatesim |
| SLVT at most 35% of cells | 5.16% of the routed cells | `make check-physical` |
| starting utilisation 56% | 56.06% at the floorplan | `make check-physical` |
| outline 1.3:1 | 183.924 x 141.480 um, 1.300, fixed at RTL freeze | sign-off, goals |
| signals on M1 to M7, M8 and M9 power | met, 0 router violations, 0 DRC violations | sign-off, routing and drc |
| static IR drop within 3% per rail | 2.66% (VDD), 2.37% (VSS), with each SRAM at its Liberty power plus the specified figure | sign-off, ir |
| clock slew (sign-off: 60 ps at the registers' clock pins, TT) | 52.6 ps | sign-off, clocks |
| clock-path transition 120 ps at every tree pin (the SDC's) | 102.9 ps at SS, 89.6 ps at TT, 84.8 ps at FF | `make check-physical` |
| about 50,000 cells | 45,178 synthesized, 50,147 routed without taps and fill | sign-off, size and placement |

## Status

Closed: the specification and interface (with the outcome wherever requests meet), the design review table, the Murphi models of the migration link and the accumulate pipeline, the reference model, the full RTL with one kick lane, the self-checking testbench (eleven runs, including each reset alone in mid-traffic, at its minimum length and in each cycle of a ring transfer, and the collisions; mutants 30 of 30 and 20 of 20, coverage 99.3% of lines and 98.8% of branches), the floorplan, power grid, scan insertion, clock tree, routing, GDS, the timing ECO inside `make signoff`, and the hand-off views with their own read-back check. Each violation class of run 07 was worked at its cause (runs/, runs 08 and 10): the migration inputs' setup miss came from leaf buffers at the end of long wires, the hold buffers fell from 9,983 to about 4,300, and every clock-tree pin is now under a 120 ps transition that `make check-physical` checks.

Known weaknesses:

- The layout is shown to repeat only at 8 threads on this machine (runs 08, 10 and 11). The GDS and SPEF carry the date they were written, so their checksums change from run to run.
- The port registers stand within 8.6 ps (38.5 ps at SS) of sign-off's 47.05 ps only through the ECO's clock buffer swaps. The gated branches land 30 to 50 ps after the ungated registers when the gates are hung, which pulls the mean late, and two attempts to hang them again did not converge (runs/, run 08).
- Hold at FF is +6.7 ps after the ECO, and flat timing at the chip level can read hold a few ps worse than the block alone. The tightest hold paths are at the force and migration inputs (integration notes, Timing at the ports).
- The IR drop is 2.66% against 3%, on the south edge 43 um from the nearest VDD bump row of the assumed bump map, which sets it.
- Sign-off counts each SRAM at its Liberty power plus the specified figure (88.8 mW for the ten macros), not at the specified figure alone (36 mW), so the IR result is on the safe side. The locked `cells` limit of 100,000 is twice the specification's 50,000.
- Scan data inputs still take about 3,400 hold buffers, one for nearly every SI pin, because of the 15 ps hold margin. Stitching by clock leaf was not tried.
- The SDC views resolve each port's maximum delay at SS and its minimum at FF, so each figure is exact at its own corner only, and the Liberty views carry no OCV derates.
- Mutant 97 (`migrate_in.sv`) is taken as equivalent by reasoning. Sign-off set it aside in run 11 but counted it as a survivor in run 10, when its analysis did not come to an end, so the control figure can read 95% (19 of 20) instead of 100%.

RTL freeze: the RTL is frozen as it stood for run 05. Any later RTL change needs a reason from a report, a review or a failing test, recorded in runs/ (see the specification, RTL freeze). No RTL change has been made since; the accumulate loop has +130.7 ps at SS on the release layout (runs/, run 10), so its adder stays.

## Using the repository

The test command that CI runs is

    bash .ci/run

It runs the reference model tests, the Murphi models (installing Debian's `rumur` if it is missing), the four-state reset simulation, `signoff run signoff/pamplonita.toml --only lock,design,bench,mutants,coverage`, the flow through placement (`make ci-place`), the early sign-off run on the placed database (`make early`) and the floorplan and scan check (`make floorplan-check`), and ends with a line `N passed, N failed`.

| Command | What it does |
| --- | --- |
| `make signoff` | clean rebuild: flow to GDS (variant `base`), sign-off's timing group on the routed block (`make routed-timing`), the timing ECO (`make eco`, variant `eco`), the views, the project's own scripts, and `signoff run signoff/pamplonita.toml` on the final layout, recording its figures in runs/signoff.csv; about 100 minutes at `NUM_CORES=8` |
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

The text views of the release (LEF, both Liberty files, both SDC files) are committed in `views/`, written by `make views`, and sign-off's `rebuilt` check compares them with a fresh build. The GDS, netlist and SPEF are built, and their checksums are in the release record (runs/, release 1.0).

`build/` should be a link to a cache folder, so that a checkout starts empty.

## Tools

The project needs the installed `signoff` command (version 1.6d), which is its sign-off, and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`) and rumur for the protocol models (Debian package `rumur`).

## Documents

- doc/specification.rst: the design, its pipelines, memories, clocks, floorplan and sizes
- doc/interface.rst: ports, formats, passes, migration, registers, resets and where requests meet
- doc/integration.rst: what the chip and the neighbours must provide, and how the views were made
- doc/design_review.rst: faults found in the plan and the tests that cover them
- runs/: the run table, the records of the runs that decided something, and the release record
