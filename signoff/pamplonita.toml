include = ["signoff/pamplonita.limits.toml", "signoff/pamplonita.block.toml"]
design = "design.json"

# The final layout is the ECO's (flow variant eco). -D variant=base times the routed block before it.
[vars]
variant = "eco"

[files]
synth = "build/flow/results/asap7/pamplonita/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/pamplonita/$variant/6_final.odb"
gds = "build/flow/results/asap7/pamplonita/$variant/6_final.gds"

# The outline, fixed at RTL freeze (run 05)
[[goal]]
figure = "die_width_um"
max = 183.924

[[goal]]
figure = "die_height_um"
max = 141.48

# Views of the release, written by make views and committed in views/
[[rebuilt]]
committed = "views/pamplonita.lef"
built = "build/views/pamplonita.lef"

[[rebuilt]]
committed = "views/pamplonita_ss.lib"
built = "build/views/pamplonita_ss.lib"

[[rebuilt]]
committed = "views/pamplonita_ff.lib"
built = "build/views/pamplonita_ff.lib"

[[rebuilt]]
committed = "views/pamplonita_func.sdc"
built = "build/views/pamplonita_func.sdc"

[[rebuilt]]
committed = "views/pamplonita_shift.sdc"
built = "build/views/pamplonita_shift.sdc"
