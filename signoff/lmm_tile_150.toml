# Offset-engine tile of the 150 MHz grade, as built by the flow
include = "signoff/lmm_tile_150.limits.toml"
design = "designs/lmm_tile_150.json"

# Build folder of the flow, as make's BUILD
[vars]
build = "build"

[files]
synth = "$build/lmm_tile_150/synth/netlist.v"
def = "$build/lmm_tile_150/final.def"
gds = "$build/lmm_tile_150/final.gds"

# Release 1.4's power target, sign-off's figure at the typical corner on
# the sustained workload (39.14 mW in release 1.3.1, run R15). It belongs to
# the release, not to the specification's limits.
[[goal]]
figure = "power_mw"
max = 31.0

# Functional mode, the main one
[[mode]]
name = "func"
sdc = ["constraints/lmm_tile_150.sdc"]

# Scan shift, with both clocks at 20 ns
[[mode]]
name = "shift"
sdc = ["constraints/lmm_tile_150.sdc"]

# The kit's SRAM, which the top's testbench runs around the tiles
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# The tile's own testbench, which stalls the tile in every phase of the
# schedule, beside the top's bench
[[extra_bench]]
top = "lmm_tile_tb"
files = ["tb/lmm_tile_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=stalls +seed=1"]

# Scan flops replace every flop after the floorplan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement; scan_out is 0 in the RTL"

# Port budgets of the tile, derived again at 6.666 ns from the top
# floorplan (see the specification's section on the 150 MHz grade): inputs
# come from feeder-column registers at the west edge, costs go east to the
# east band, stall reaches every clock gate
[[timing.port]]
name = ["map_*", "patch_*", "scan_en"]
modes = ["func"]
input_ns = [0.1, 3.45]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.1, 4.95]

[[timing.port]]
name = ["stall"]
modes = ["func"]
input_ns = [0.1, 2.4]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.1, 3.05]

[[timing.port]]
name = ["cost_*"]
modes = ["func"]
output_ns = [0.0, 4.0]

# The tile's chains run straight to the top's scan ports on its north edge
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 5.15]

# Every port while the chains shift, as at the top
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.1, 8.0]
output_ns = [0.0, 8.0]

# Clock driver
[[timing.port]]
name = ["clk"]
driver = "sg13g2_buf_8"

# Drivers and loads of every other port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0
