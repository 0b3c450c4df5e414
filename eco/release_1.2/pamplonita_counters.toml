include = ["signoff/pamplonita.limits.toml", "signoff/pamplonita.block.toml"]
name = "pamplonita-counters"
design = "eco/design.json"

# Release 1.2: the migration counts, a functional ECO on release 1.1's final layout (flow variant counters).
# make eco-sources writes the patched RTL and bench that eco/design.json names.
[vars]
variant = "counters"

[files]
synth = "build/flow/results/asap7/pamplonita/counters/1_2_yosys.v"
odb = "build/flow/results/asap7/pamplonita/counters/6_final.odb"
gds = "build/flow/results/asap7/pamplonita/counters/6_final.gds"

# The outline, fixed at RTL freeze (run 05)
[[goal]]
figure = "die_width_um"
max = 183.924

[[goal]]
figure = "die_height_um"
max = 141.48

# The ECO leaves release 1.1's layout as it was, but for its own cells and the nets that they touch.
[frozen]
start = "build/flow/results/asap7/pamplonita/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regs.leave_count*", "u_regs.arrive_count*", "clkbuf_leaf_counts_clk"]
reason = "the ECO's own cells that the clock tree sees: u_regs.leave_count* and u_regs.arrive_count* are the counters' 32 scan flops, new sinks of a leaf of their own, and clkbuf_leaf_counts_clk is that leaf's buffer"

# Only the patch's own 227 cells are added, and no start cell is removed, resized or moved.
[[goal]]
figure = "cells_added"
max = 227

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Run 22's route rerouted 381 nets: the patch's 227, the 40 that it taps or restitches, and about 110
# that the router moved beside them, 23 of them clock nets (the trunks, the gates' roots and the four
# upper nets that the clock tap's search connected for a moment). The bound keeps 5% to spare. The
# trials' 31,453 came from a database written after extraction, which had lost the router's patches.
[[goal]]
figure = "nets_rerouted"
max = 400

# Views of release 1.2, written by make views from the ECO's layout and committed in views/release_1.2/
[[rebuilt]]
committed = "views/release_1.2/pamplonita.lef"
built = "build/views_counters/pamplonita.lef"

[[rebuilt]]
committed = "views/release_1.2/pamplonita_ss.lib"
built = "build/views_counters/pamplonita_ss.lib"

[[rebuilt]]
committed = "views/release_1.2/pamplonita_ff.lib"
built = "build/views_counters/pamplonita_ff.lib"

[[rebuilt]]
committed = "views/release_1.2/pamplonita_func.sdc"
built = "build/views_counters/pamplonita_func.sdc"

[[rebuilt]]
committed = "views/release_1.2/pamplonita_shift.sdc"
built = "build/views_counters/pamplonita_shift.sdc"
