include = "signoff/pamplonita.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/pamplonita/base/1_2_yosys.v"
odb = "build/flow/results/asap7/pamplonita/base/6_final.odb"
gds = "build/flow/results/asap7/pamplonita/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/pamplonita_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/pamplonita_shift.sdc"]

# State SRAMs, from the kit as they are
[[macro]]
name = "fakeram7_256x256"

# Accumulator register files. The kit's model has other ports than its LEF and Liberty, so the project writes its own.
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop after synthesis and stitches the chains after placement; scan_out is tied low in the RTL"

# Ports the specification leaves to the implementation
# Every input is driven by a kit buffer of drive 4 and every output sees 4 fF, the input of such a buffer
# and about 20 um of wire in the neighbouring block.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1]

# The tester's scan timing
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]

# Functional ports keep their functional budgets while the block shifts
[[timing.port]]
name = "fast_*"
modes = ["shift"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

[[timing.port]]
name = "slow_*"
modes = ["shift"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

[[timing.port]]
name = "pos_*"
modes = ["shift"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

[[timing.port]]
name = "mig_*"
modes = ["shift"]
input_ns = [0.0, 0.518]
output_ns = [0.0, 0.518]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
