# Top with a slow stall into u_tile0

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Find the stall net of u_tile0
start = text.index("lmm_tile u_tile0 (")
end = text.index(";", start)
match = re.search(r"\.stall\(([^)]*)\)", text[start:end])
if not match:
    sys.exit("make_bad: u_tile0 has no stall connection")
net = match.group(1).strip()

# Keep the space that ends an escaped name
if net.startswith("\\"):
    net += " "

# Pass it through a chain of delay cells
stages = 24
cells = []
previous = net
for stage in range(stages):
    output = f"slow_stall_{stage}"
    cells.append(f" wire {output};\n sg13g2_dlygate4sd3_1 slow_stall_cell_{stage} (.A({previous}),\n    .X({output}));\n")
    previous = output
instance = text[start:end].replace(match.group(0), f".stall({previous})", 1)
text = text[:start] + "".join(cells) + instance + text[end:]
open(target, "w").write(text)
print(f"make_bad: stall of u_tile0 ({net.strip()}) now passes {stages} delay cells")
