# Tile with a broken scan enable

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
import netlist
import scan_chains

source, target = sys.argv[1], sys.argv[2]

# Find the hundredth flop of chain 2
tile = netlist.parse(source)["lmm_tile"]
chain = scan_chains.trace(tile, 5)[2]
flop = chain["elements"][99]

# Tie its scan enable low, so that it captures its functional input while the chain shifts
text = open(source).read()
start = re.search(re.escape(flop) + r"\s*\(", text).start()
end = text.index(";", start)
cell = re.sub(r"\.SCE\([^)]*\)", ".SCE(1'b0)", text[start:end], count=1)
if cell == text[start:end]:
    sys.exit(f"make_bad: {flop} has no SCE pin")
open(target, "w").write(text[:start] + cell + text[end:])
print(f"make_bad: scan enable of {flop}, flop 100 of chain 2, tied low")
