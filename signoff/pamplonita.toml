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

# Reserved bits
[[allow]]
what = "unread_input"
names = ["fast_tdata[9]", "fast_tdata[10]", "fast_tdata[11]", "fast_tdata[12]", "fast_tdata[13]", "fast_tdata[14]",
         "slow_tdata[9]", "slow_tdata[10]", "slow_tdata[11]", "slow_tdata[12]", "slow_tdata[13]", "slow_tdata[14]"]
reason = "bits 14:9 of a force packet are reserved and ignored, as the interface document's packet format states"

# Clock domain crossings
# The reset entry is held to func, because the scan muxes of the synchronisers' first stages take scan data in shift.
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "rst_n enters u_core_reset_sync on clk and ring_rst_n enters u_ring_reset_sync on ring_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.access_request", "u_regs.access_acknowledge", "u_ring_node.ring_reset_level", "u_regs.core_level"]
reason = "the four-phase request and acknowledge of a ring access and each domain's in-reset level, each into a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.access_write", "u_ring_node.access_address", "u_ring_node.access_data", "u_regs.access_read_data"]
reason = "held stable while the request is high, used by regs only after the synchronised request and by the ring node only after the synchronised acknowledge"

# IR drop sources
# We assume the chip's bumps on a regular grid centred on the block, 50 um apart for each rail, with the VSS
# grid offset by 25 um in x and y from the VDD grid. On the 186.0 x 143.1 um die that puts VDD bumps at
# x = 18, 68, 118, 168 and y = 46.55, 96.55, and VSS bumps at x = 43, 93, 143 and y = 21.55, 71.55, 121.55.
# Each bump feeds the nearest M9 strap of its rail at the bump's y. The straps run north-south, 1.6 um wide at
# a pitch of 21.6 um, with VDD centred at x = 6.28 + 21.6 n and VSS at x = 3.08 + 21.6 n.
[power.sources]
VDD = [
  ["M9", 27.88, 46.55], ["M9", 71.08, 46.55], ["M9", 114.28, 46.55], ["M9", 157.48, 46.55],
  ["M9", 27.88, 96.55], ["M9", 71.08, 96.55], ["M9", 114.28, 96.55], ["M9", 157.48, 96.55],
]
VSS = [
  ["M9", 46.28, 21.55], ["M9", 89.48, 21.55], ["M9", 132.68, 21.55],
  ["M9", 46.28, 71.55], ["M9", 89.48, 71.55], ["M9", 132.68, 71.55],
  ["M9", 46.28, 121.55], ["M9", 89.48, 121.55], ["M9", 132.68, 121.55],
]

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
