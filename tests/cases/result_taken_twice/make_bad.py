# Result queue whose clock gates also take the stall

import shutil
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])


# Replace one text of a file, which must occur exactly once
def replace(path, old, new):
    text = path.read_text()
    if text.count(old) != 1:
        sys.exit(f"make_bad: {path.name} holds {text.count(old)} copies of {old.strip()!r}, not one")
    path.write_text(text.replace(old, new))


# Copy the patched sources
if target.exists():
    shutil.rmtree(target)
shutil.copytree(source, target)
print(f"make_bad: copied {source} to {target}")

# Bring the east band's stall into the queue
queue = target / "rtl" / "lmm_result_queue.sv"
top = target / "rtl" / "lmm_top.sv"
replace(queue, "  input  logic        scan_en,\n", "  input  logic        scan_en,\n  input  logic        stall,\n")
replace(top, "    .scan_en     (scan_en),\n    .res_valid   (res_valid),\n",
        "    .scan_en     (scan_en),\n    .stall       (stall_east),\n    .res_valid   (res_valid),\n")

# Close both of the queue's gates in a stall
replace(queue, "    .enable     (output_load),\n", "    .enable     (output_load & ~stall),\n")
replace(queue, "    .enable     (write),\n", "    .enable     (write & ~stall),\n")
print("make_bad: the result queue's output and write gates now close in a stall")
