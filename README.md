# Pamplonita-INT

Pamplonita-INT is the RESPA integrator and atom-migration block of a molecular dynamics ASIC. One copy holds the atoms of one home cell: it adds up the bonded (fast) and long-range (slow) forces as they stream in, integrates velocities and positions with a multiple-time-step schedule, streams the new positions back to the force pipelines and exchanges atoms that leave or enter the cell with the network. It is one flat ASAP7 macro with a 941 ps core clock, about 50,000 standard cells and ten SRAM macros, and the chip carries 24 copies.

![Routed pamplonita, run 06: SRAMs dark, flip-flops coloured by unit, other cells grey](runs/06_routed.png)

The design is **not signed off**. `make signoff` has run from a clean checkout to GDS and a whole sign-off (runs 05 and 06). Run 06 passed DRC, LVS, routing, IR drop, clock slew, equivalence, crossings, gate-level simulation, coverage and mutants. It missed setup on two endpoints by 12.6 ps, the Liberty slew limit on 17 pins, and the port-register skew on one register by 3 ps (see Status and signoff/pending). The RTL is frozen.

## Targets and results

| Target (specification) | Result | Source |
| --- | --- | --- |
| core clock 941 ps at SS, 0.63 V, 100 C, 5% OCV, setup uncertainty 28 ps | -12.6 ps on 2 of 16,200 endpoints, sign-off timing with extracted parasitics | run 06 |
| hold at FF, uncertainty 8 ps | +1.8 ps at FF, +7.9 ps at TT, +14.3 ps at SS | run 06 |
| ring clock 250 MHz, scan shift 200 MHz | met in both modes | run 06 |
| port budgets 376 ps, 518 ps, 2.0 ns | met; port-register skew 50.0 ps at FF against the sign-off bar of 47.05 ps on 1 of 890 registers | run 06 |
| one packet per cycle on each force stream | `bench_force_stall_cycles` = 0 | bench run `workload`, run 06 |
| bit-exact state for k = 1, 2, 4, 8 | every position step and the final state match the reference model, on RTL and both netlists | bench, gatesim (run 06) |
| SLVT at most 35% of cells | 4.5% of the routed cells | `scripts/physical_targets`, run 06 |
| starting utilisation 56% | 56.27% at the floorplan | `scripts/physical_targets`, run 06 |
| outline 1.3:1 | 183.924 x 141.480 um, 1.300 | run 06 |
| signals on M1 to M7, M8 and M9 power | met, no router or DRC violation | run 06 |
| static IR drop within 3% per rail | 2.81% (VDD), 2.39% (VSS), with each SRAM at its Liberty power plus the specified figure | run 06 |
| clock slew (sign-off: 60 ps at the registers' clock pins, TT) | 32.1 ps | run 06 |
| about 50,000 cells | 45,181 synthesized, 55,493 routed without taps and fill | run 06 |

## Status

Closed: the specification and interface, the design review table, the Murphi models of the migration link and the accumulate pipeline, the reference model, the full RTL with one kick lane, the self-checking bench (nine runs, mutants 30 of 30 and 20 of 20 in run 06, coverage 99.3% of lines and 98.8% of branches), the floorplan, power grid, scan insertion, clock tree, routing, GDS and the hand-off views. The project's own scripts pass on run 06's layout: scan shift through all nine chains, utilisation, outline, SLVT, the clock tree figures in both modes, and the four-state reset simulation, which failed in run 06 on the ring chain's `scan_out[8]` sampled with the core and passes once it is sampled with the ring domain.

Open, each in signoff/pending with its figure: two setup endpoints in the kick lane (-12.6 ps), 17 pins over the 320 ps slew limit on long scan and data nets, and one port register 3 ps over the skew bar. The flow now repairs setup and slew with margins against the first two.

RTL freeze: the RTL is frozen as it stood for run 05. Any later RTL change needs a reason from a report, a review or a failing test, recorded in runs/ (see the specification, RTL freeze).

## Using the repository

The test command that CI runs is

    bash .ci/run

It runs the reference model tests, the Murphi models (installing Debian's `rumur` if it is missing), the four-state reset simulation, `signoff run signoff/pamplonita.toml --only lock,design,bench,mutants,coverage`, the flow through placement (`make ci-place`), the early sign-off run on the placed database (`make early`) and the floorplan and scan check (`make floorplan-check`), and ends with a line `N passed, N failed`.

| Command | What it does |
| --- | --- |
| `make place`, `make cts`, `make route`, `make final` | flow stages, each keeping its database under `build/flow` |
| `make views` | GDS, LEF, Liberty (SS and FF), netlist, SPEF and SDC in `build/views` |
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
