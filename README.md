# Pamplonita-INT

Pamplonita-INT is the RESPA integrator and atom-migration block of a molecular dynamics ASIC. One copy holds the atoms of one home cell: it adds up the bonded (fast) and long-range (slow) forces as they stream in, integrates velocities and positions with a multiple-time-step schedule, streams the new positions back to the force pipelines and exchanges atoms that leave or enter the cell with the network. It is one flat ASAP7 macro with a 941 ps core clock, about 50,000 standard cells and ten SRAM macros, and the chip carries 24 copies.

![Placement of pamplonita: SRAMs dark, flip-flops coloured by unit, other cells grey](runs/02_placement.png)

The design is **not signed off**. The RTL, its testbench, the protocol models and the flow through placement are complete at full size. The clock tree, routing and the full sign-off run are the next work (see Status).

## Targets and results

| Target (specification) | Result | Source |
| --- | --- | --- |
| core clock 941 ps at SS, 0.63 V, 100 C, 5% OCV, setup uncertainty 28 ps | placed setup slack +24 ps with ideal clocks; -0.1 ps after the clock tree (flow estimate) | runs 02 and 03 |
| hold at FF, uncertainty 8 ps | +2.5 ps after the clock tree (flow estimate) | run 03 |
| ring clock 250 MHz, scan shift 200 MHz | constrained in both modes; not yet timed on a routed layout | flow/constraints |
| port budgets 376 ps, 518 ps, 2.0 ns | in the SDC from the mean clock arrival; early sign-off passes its constraint checks | `make early` |
| one packet per cycle on each force stream | `bench_force_stall_cycles` = 0 | bench run `workload` |
| bit-exact state for k = 1, 2, 4, 8 | every position step and the final state match the reference model | bench run `workload` |
| SLVT at most 35% of cells | 10.7% at the floorplan | `scripts/physical_targets`, run 02 |
| starting utilisation 56% | 54.4% at the floorplan of run 02, whose outline also counted the planned hold buffers; the outline now counts cells, scan growth and macros only, for 56% | run 02 |
| outline 1.3:1 | 186.03 x 143.10 um, 1.300 | run 02 |
| signals on M1 to M7, M8 and M9 power | set in the flow; not yet routed | flow/config.mk |
| static IR drop within 3% per rail | not yet run | |
| about 50,000 cells | 44,507 synthesized, 49,370 placed with taps, 54,133 after hold repair without taps | runs 01 to 03 |

## Status

Closed: the specification and interface, the design review table, the Murphi models of the migration link and the accumulate pipeline, the reference model, the full RTL with one kick lane, the self-checking bench (nine runs, mutants 30 of 30 and 19 of 20, coverage 99.3% of lines and 98.8% of branches), the floorplan, power grid, scan insertion and placement.

Open: the register clock arrivals still spread over 91 ps at the slow corner, and hold repair adds 8,870 buffers, mostly at input-port registers and scan inputs. Routing, GDS, the hand-off views and the full sign-off run are under way (run 04).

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
