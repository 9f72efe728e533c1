# Landmark matcher top level of release 1.2, the ECO of release 1.1's routed top
include = "signoff/lmm_top.limits.toml"
design = "designs/lmm_top_eco.json"

# Build folder of the flow, as make's BUILD
[vars]
build = "build"

[files]
synth = "$build/lmm_top_eco/synth/netlist.v"
def = "$build/lmm_top_eco/final.def"
gds = "$build/lmm_top_eco/final.gds"

# Functional mode, the main one
[[mode]]
name = "func"
sdc = ["constraints/lmm_top.sdc"]

# Scan shift, with both clocks at 20 ns and scan_en held at 1, as in
# release 1.1; the scan enable check times its switch from both clocks
[[mode]]
name = "shift"
sdc = ["constraints/lmm_top.sdc"]

# Hardened tile, placed four times
[[macro]]
name = "lmm_tile"
lef = "$build/lmm_tile/views/lmm_tile.lef"
gds = "$build/lmm_tile/views/lmm_tile.gds"
lib = { slow = "$build/lmm_tile/views/lmm_tile_slow.lib", typical = "$build/lmm_tile/views/lmm_tile_typ.lib", fast = "$build/lmm_tile/views/lmm_tile_fast.lib" }

# The kit's SRAM, ten banks
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# Scan flops replace every flop after the floorplan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's chains are stitched after global placement; scan_out is 0 in the RTL"

# Resets
# presetn also enters the synchronous clear of the APB bus registers, through
# a two-flop synchronizer, which this entry covers as well.
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "rst_n and presetn are asserted asynchronously and released through lmm_reset_sync in each clock domain"

# Gray pointers and counts, and status levels
[[crossing]]
scheme = "synchroniser"
from = ["u_job_fifo.write_gray", "u_job_fifo.read_gray", "u_result_queue.result_gray", "core_idle", "u_sequencer.strip_error"]
reason = "Gray-coded FIFO pointers and result count, and the status levels core_idle and u_sequencer.strip_error, each into a two-flop synchronizer; the strip-error flag changes only at the end of a strip load and each of its values lasts at least 13 core cycles, longer than the longest pclk period that the interface allows (80 ns), so that pclk sees every value and detects each rise"

# Job FIFO words
[[crossing]]
scheme = "qualified"
from = ["u_job_fifo.entries"]
reason = "a job word is read only after the synchronized write pointer shows it written"

# APB inputs that no register reads
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[14]", "apb_pwdata[15]",
    "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]",
    "apb_pwdata[23]"]
reason = "registers are word-aligned, so the two low address bits are ignored, and the write data bits that no register field holds are ignored"

# Release 1.1's routed top, which the patch starts from
# The patch removes the released gates that gave bits 15:8 of the result
# word their constant 0: eight and2 gates before hold_data[15:8] and eight
# a22oi and inverter pairs before result_data[15:8] (the patch stage's
# report lists them).
[frozen]
start = "$build/lmm_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopMetal1", "TopMetal2"]
except = ["_19381_", "_19382_", "_19383_", "_19384_", "_19385_", "_19386_", "_19387_", "_19388_",
    "_19389_", "_19390_", "_19391_", "_19392_", "_19393_", "_19394_", "_19395_", "_19396_",
    "_19652_", "_19653_", "_19654_", "_19655_", "_19656_", "_19657_", "_19658_", "_19659_"]
reason = "the patch replaces the cones of the result word's bits 15:8, whose released gates gave a constant 0"

# Size of the patch
# The patched synthesis gives 179 cells in the cones of the 16 changed
# registers; up to 21 more may come as fanout buffers and antenna diodes.
# Its nets are the new cells' outputs and the 70 or so nets that they read
# or that lost a load, and the global router may move some neighbours to
# clear the overflow it leaves; twice that count bounds the nets rerouted.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_removed"
max = 24

[[goal]]
figure = "nets_rerouted"
max = 500
