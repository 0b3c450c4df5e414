# Pamplonita-INT

Pamplonita-INT is the RESPA integrator and atom-migration block of a molecular dynamics ASIC. One copy holds the atoms of one home cell: it adds up the bonded (fast) and long-range (slow) forces as they stream in, integrates velocities and positions with a multiple-time-step schedule, streams the new positions back to the force pipelines and exchanges atoms that leave or enter the cell with the network. It is one flat ASAP7 macro with a 941 ps core clock, about 50,000 standard cells and ten SRAM macros, and the chip carries 24 copies.

![Routed pamplonita, run 07 after the ECO: SRAMs dark, flip-flops coloured by unit, other cells grey](runs/07_eco_routed.png)

The block is **signed off**: `signoff run signoff/pamplonita.toml -D variant=eco` ends in SIGNOFF PASS on the layout of run 07 after `make eco`, with an empty pending list, and the project's own scripts pass on it. `make signoff` alone, from a clean checkout, reaches GDS and a whole sign-off (runs 05, 06 and 07) and leaves four setup endpoints at -6.6 ps and three hold endpoints at -1.6 ps, which the ECO's threshold-voltage swaps close (runs/, run 07). The RTL is frozen.

## Targets and results

All figures are from the sign-off of run 07 after the ECO unless the source says otherwise.

| Target (specification) | Result | Source |
| --- | --- | --- |
| core clock 941 ps at SS, 0.63 V, 100 C, 5% OCV, setup uncertainty 28 ps | +0.9 ps at SS (+142.8 ps at TT, +221.0 ps at FF), extracted parasitics | run 07, ECO |
| hold at FF, uncertainty 8 ps | +0.1 ps at FF, +6.5 ps at TT, +18.3 ps at SS | run 07, ECO |
| ring clock 250 MHz, scan shift 200 MHz | met in both modes (shift setup +2.35 ns) | run 07, ECO |
| port budgets 376 ps, 518 ps, 2.0 ns | met; port-register skew 46.7 ps against the sign-off bar of 47.05 ps | run 07, ECO |
| one packet per cycle on each force stream | `bench_force_stall_cycles` = 0 | bench run `workload` |
| bit-exact state for k = 1, 2, 4, 8 | every position step and the final state match the reference model, on RTL and both netlists | bench, gatesim |
| SLVT at most 35% of cells | 4.6% of the routed cells | `scripts/physical_targets`, run 07, ECO |
| starting utilisation 56% | 56.27% at the floorplan | `scripts/physical_targets`, run 07 |
| outline 1.3:1 | 183.924 x 141.480 um, 1.300, fixed at RTL freeze | run 07 |
| signals on M1 to M7, M8 and M9 power | met, no router or DRC violation | run 07, ECO |
| static IR drop within 3% per rail | 2.82% (VDD), 2.39% (VSS), with each SRAM at its Liberty power plus the specified figure | run 07, ECO |
| clock slew (sign-off: 60 ps at the registers' clock pins, TT) | 47.2 ps | run 07, ECO |
| about 50,000 cells | 45,181 synthesized, 56,390 routed without taps and fill | run 07 |

## Status

Closed: the specification and interface, the design review table, the Murphi models of the migration link and the accumulate pipeline, the reference model, the full RTL with one kick lane, the self-checking bench (nine runs, mutants 30 of 30 and 20 of 20, coverage 99.3% of lines and 98.8% of branches), the floorplan, power grid, scan insertion, clock tree, routing, GDS, the timing ECO and the hand-off views. The project's own scripts pass on the ECO's layout: scan shift through all nine chains, the four-state reset simulation, utilisation, outline, SLVT, and the clock tree figures at each corner in both modes.

Known weaknesses, none of them a sign-off miss:

- The margins are thin: +0.9 ps of setup and +0.1 ps of hold. Flat timing at the chip level can read hold a few ps worse than the block alone, so the chip's first flat run should be read for hold at the block's ports and scan paths.
- The IR drop is 2.82% against 3%, at the four fast register files in the north-west corner, and it assumes the bump map in the integration notes.
- Sign-off counts each SRAM at its Liberty power plus the specified figure (88.8 mW for the ten macros), not at the specified figure alone (36 mW), so the IR result is on the safe side.
- Inside the clock tree, a few nets that carry a hung clock gate or SRAM buffer on a long wire have slews up to 213 ps at SS. The SDC sets no clock slew limit, and sign-off judges only the registers' clock pins.
- `make signoff` does not yet run the ECO itself: `make eco`, then `signoff run signoff/pamplonita.toml -D variant=eco`, and the own checks with `RESULTS_VARIANT=eco`, were run by hand on run 07's build.

RTL freeze: the RTL is frozen as it stood for run 05. Any later RTL change needs a reason from a report, a review or a failing test, recorded in runs/ (see the specification, RTL freeze). No RTL change has been made since.

## Using the repository

The test command that CI runs is

    bash .ci/run

It runs the reference model tests, the Murphi models (installing Debian's `rumur` if it is missing), the four-state reset simulation, `signoff run signoff/pamplonita.toml --only lock,design,bench,mutants,coverage`, the flow through placement (`make ci-place`), the early sign-off run on the placed database (`make early`) and the floorplan and scan check (`make floorplan-check`), and ends with a line `N passed, N failed`.

| Command | What it does |
| --- | --- |
| `make place`, `make cts`, `make route`, `make final` | flow stages, each keeping its database under `build/flow` |
| `make views` | GDS, LEF, Liberty (SS and FF), netlist, SPEF and SDC in `build/views` |
| `make eco` | threshold-voltage swaps on the routed block against the last sign-off's misses, as the flow variant `eco`; then `signoff run signoff/pamplonita.toml -D variant=eco` and `make views check-scan check-physical check-reset-x-netlist RESULTS_VARIANT=eco` |
| `make signoff` | clean rebuild to GDS and the views, then `signoff run` (recording its figures in runs/signoff.csv) and the project's own checks; about 90 minutes at `NUM_CORES=8` |
| `make model` | the Murphi models (`formal/`) |
| `python3 model/test_model.py` | reference model tests |
| `scripts/reset_x_check rtl` | four-state reset simulation in Icarus (`make check-reset-x-netlist` on the final netlist) |
| `make check-scan` | scan shift through every chain of the final netlist |
| `make check-physical` | utilisation, outline, SLVT share, and clock slew, skew and insertion at each corner and mode |
| `make selftest-scripts` | each of the three scripts above failing on bad inputs |
| `scripts/power_sources.tcl` | the IR-drop feed points of `signoff/pamplonita.toml`, from a floorplan database |

`build/` should be a link to a cache folder, so that a checkout starts empty.

## Tools

The project needs the installed `signoff` command (version 1.6d), which is its sign-off, and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`) and rumur for the protocol models (Debian package `rumur`).

## Documents

- doc/specification.rst: the design, its pipelines, memories, clocks, floorplan and sizes
- doc/interface.rst: ports, formats, passes, migration, registers and resets
- doc/integration.rst: what the chip and the neighbours must provide
- doc/design_review.rst: faults found in the plan and the tests that cover them
- runs/: the run table and the records of the runs that decided something
