# Pamplonita-INT sign-off limits, from the specification's targets

kind = "block"
kit = "asap7"

# planned size is about 50,000 cells; synthesis settings alone move the count by half
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# IR analysis counts each SRAM at its specified power
[power]
macro_mw.fakeram7_256x256 = 6.0
macro_mw.fakeregfile_128x64 = 3.0

# core clock, SS 0.63 V 100 C with OCV; hold at FF too
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

# register ring, asynchronous to the core
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.028]

# scan shift at 200 MHz on both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

# force streams and position stream face the adjacent force pipelines
[[timing.port]]
name = "fast_*"
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

[[timing.port]]
name = "slow_*"
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

[[timing.port]]
name = "pos_*"
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

# migration links reach the network interface across the node
[[timing.port]]
name = "mig_*"
modes = ["func"]
input_ns = [0.0, 0.518]
output_ns = [0.0, 0.518]

# register ring
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.0]

# sustained workload: one packet per cycle on each force stream
[[goal]]
figure = "bench_force_stall_cycles"
max = 0

# outline fixed at RTL freeze: 56% starting utilisation, 1.3:1 wide (183.924 x 141.480 um)
[[goal]]
figure = "die_area_um2"
max = 26022
