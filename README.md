# Pamplonita-INT

Pamplonita-INT is the RESPA integrator and atom-migration block of a molecular dynamics ASIC. One copy holds the atoms of one home cell: it adds up the bonded (fast) and long-range (slow) forces as they stream in, integrates velocities and positions with a multiple-time-step schedule, streams the new positions back to the force pipelines and exchanges atoms that leave or enter the cell with the network. It is one flat ASAP7 macro with a 941 ps core clock, about 50,000 standard cells and ten SRAM macros, and the chip carries 24 copies.

![Routed pamplonita, run 04: SRAMs dark, flip-flops coloured by unit, other cells grey](runs/04_routed.png)

The design is **not signed off**. The RTL, its testbench, the protocol models and the flow to GDS are complete at full size, and the first sign-off of the routed block (run 04) passed DRC, LVS, routing, equivalence, crossings and gate-level simulation. Setup timing, clock skew and slew, the scan enable's slew and the IR drop are still missed (see Status and signoff/pending).

## Targets and results

| Target (specification) | Result | Source |
| --- | --- | --- |
| core clock 941 ps at SS, 0.63 V, 100 C, 5% OCV, setup uncertainty 28 ps | -43 ps on 78 endpoints after routing, sign-off timing with extracted parasitics (placed: +24 ps) | runs 02 and 04 |
| hold at FF, uncertainty 8 ps | +4.4 ps at every corner after routing | run 04 |
| ring clock 250 MHz, scan shift 200 MHz | met in both modes after routing | run 04 |
| port budgets 376 ps, 518 ps, 2.0 ns | met; port-register skew 51 ps against the sign-off bar of 47 ps on 9 of 889 registers | run 04 |
| one packet per cycle on each force stream | `bench_force_stall_cycles` = 0 | bench run `workload` |
| bit-exact state for k = 1, 2, 4, 8 | every position step and the final state match the reference model, on RTL and both netlists | bench, gatesim (run 04) |
| SLVT at most 35% of cells | 4.7% of the routed cells | `scripts/physical_targets`, run 04 |
| starting utilisation 56% | 54.4% at the floorplan of run 04, whose outline also counted planned hold buffers; 56.0% with the outline as it is now | run 04, CI placement |
| outline 1.3:1 | 186.03 x 143.10 um, 1.300 | run 04 |
| signals on M1 to M7, M8 and M9 power | met, no router or DRC violation | run 04 |
| static IR drop within 3% per rail | 14.6% (VDD), 15.2% (VSS) | run 04 |
| about 50,000 cells | 44,507 synthesized, 58,048 routed without taps and fill | runs 01 and 04 |

## Status

Closed: the specification and interface, the design review table, the Murphi models of the migration link and the accumulate pipeline, the reference model, the full RTL with one kick lane, the self-checking bench (nine runs, mutants 30 of 30 and 19 of 20, coverage 99.3% of lines and 98.8% of branches), the floorplan, power grid, scan insertion, placement, routing and GDS. On run 04 the sign-off command passed lvs, drc, routing, macros, grid, placement, power, size, equiv, rtl, crossings, gatesim, coverage, mutants, parasitics, corners, sdc, constrained and exceptions.

Open, each in signoff/pending with its figure: setup slack (-43 ps, fixed in the RTL since and not yet rebuilt), clock skew and slew at some port registers (from the stock clock tree, which run 03 replaced), the unbuffered scan enable (fixed in the flow, not yet rebuilt), the IR drop (the grid needs work), `scan_out` unknown after reset, and the scan shift simulation, whose failures are not yet understood. `make signoff` has not yet been run from a clean checkout, so the block has no single whole sign-off run, and the RTL is not yet frozen.

## Using the repository

The test command that CI runs is

    bash .ci/run

It runs `signoff run signoff/pamplonita.toml --only lock,design,bench,mutants`, the flow through placement (`make ci-place`), the early sign-off run on the placed database (`make early`) and the floorplan and scan check (`make floorplan-check`), and ends with a line `N passed, N failed`.

| Command | What it does |
| --- | --- |
| `make place`, `make cts`, `make route`, `make final` | flow stages, each keeping its database under `build/flow` |
| `make views` | GDS, LEF, Liberty (SS and FF), netlist, SPEF and SDC in `build/views` |
| `make signoff` | clean rebuild to GDS, then `signoff run` and the project's own checks |
| `make model` | the Murphi models (`formal/`), outside CI |
| `python3 model/test_model.py` | reference model tests |
| `scripts/reset_x_check rtl` | four-state reset simulation in Icarus |

`build/` should be a link to a cache folder, so that a checkout starts empty.

## Tools

The project needs the installed `signoff` command (version 1.6d), which is its sign-off, and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`) and rumur for the protocol models (Debian package `rumur`).

## Documents

- doc/specification.rst: the design, its pipelines, memories, clocks, floorplan and sizes
- doc/interface.rst: ports, formats, passes, migration, registers and resets
- doc/integration.rst: what the chip and the neighbours must provide
- doc/design_review.rst: faults found in the plan and the tests that cover them
- runs/: the run table and the records of the runs that decided something
