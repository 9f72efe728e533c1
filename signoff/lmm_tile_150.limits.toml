# Offset-engine tile of the 150 MHz grade, hardened and placed four times in lmm_top_150
kind = "block"
kit = "ihp-sg13g2"

# Twice the planned 16,000 cells of one tile
cells = 32000

[limits]
# The 3% static drop is shared between the levels: 1.5% here, 1.5% in lmm_top_150
ir_drop_pct = 1.5

[routing]
top_layer = "Metal4"
top_supply_layer = "Metal5"

# Core clock, functional mode, 150 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.225]

# Uncertainty of any other clock in the functional mode
[[timing.clock]]
name = ["*"]
modes = ["func"]
uncertainty_ns = [0.05, 0.225]

# Scan shift at 50 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.225]

# Outline frozen at the grade's first full pass: 1434.24 x 408.24 um, 58% at the start
[[goal]]
figure = "die_area_um2"
max = 585600
