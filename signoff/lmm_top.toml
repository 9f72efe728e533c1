# Landmark matcher top level, as built by the flow
include = "signoff/lmm_top.limits.toml"
design = "designs/lmm_top.json"

# Build folder of the flow, as make's BUILD
[vars]
build = "build"

[files]
synth = "$build/lmm_top/synth/netlist.v"
def = "$build/lmm_top/final.def"
gds = "$build/lmm_top/final.gds"

# Functional mode, the main one
[[mode]]
name = "func"
sdc = ["constraints/lmm_top.sdc"]

# Scan shift, with both clocks at 20 ns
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
