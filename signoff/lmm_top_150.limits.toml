# Landmark matcher top level of the 150 MHz grade, with four lmm_tile_150 blocks and ten SRAMs
kind = "block"
kit = "ihp-sg13g2"

# Twice the planned 14,000 cells of the top level alone
cells = 28000

[limits]
# The 3% static drop is shared between the levels: 1.5% here, 1.5% in each lmm_tile_150
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# The top's GDS is filled, so the kit's density rules apply to it
[decks]
density = true

[timing]
# Clock-domain crossings between clk and pclk stay within one core period
max_delay_ns = 6.666

# Core clock, functional mode, 150 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.225]

# APB clock, functional mode, asynchronous to clk
[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.225]

# Uncertainty of any other clock in the functional mode
[[timing.clock]]
name = ["*"]
modes = ["func"]
uncertainty_ns = [0.05, 0.225]

# Both clocks shift scan at 50 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.225]

# Patch stream from the adjacent warp engine
[[timing.port]]
name = ["patch_*"]
modes = ["func"]
input_ns = [0.1, 3.0]
output_ns = [0.0, 3.0]

# Strip stream from the fabric DMA across the die
[[timing.port]]
name = ["strip_*"]
modes = ["func"]
input_ns = [0.1, 4.1]
output_ns = [0.0, 4.1]

# Result port
[[timing.port]]
name = ["result_*"]
modes = ["func"]
input_ns = [0.1, 3.8]
output_ns = [0.0, 3.8]

# APB and interrupt on pclk
[[timing.port]]
name = ["apb_*", "irq"]
modes = ["func"]
input_ns = [0.1, 8.0]
output_ns = [0.0, 8.0]

# Scan ports in the functional mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.1, 3.0]
output_ns = [0.0, 3.0]

# Every port during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.1, 8.0]
output_ns = [0.0, 8.0]

# Clock drivers
[[timing.port]]
name = ["clk", "pclk"]
driver = "sg13g2_buf_8"

# Drivers and loads of every other port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Sustained rate, from the testbench's FIGURE patch_cycles line
[[goal]]
figure = "bench_patch_cycles"
max = 1300

# Outline frozen at the grade's first full pass: 2784.48 x 1742.58 um, 1.6:1, 52% at the start
[[goal]]
figure = "die_area_um2"
max = 4852200
