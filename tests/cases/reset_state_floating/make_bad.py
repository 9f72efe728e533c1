# Tile with a floating cost_valid driver

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Disconnect the input of the cell that drives cost_valid
match = re.search(r"\.A\(([^)]*)\),\s*\.X\(cost_valid\)\)", text)
if not match:
    sys.exit("make_bad: no buffer drives cost_valid")
cell = match.group(0).replace(match.group(1), "floating_cost_valid", 1)
text = text[:match.start()] + cell + text[match.end():]
text = text.replace(" wire ", " wire floating_cost_valid;\n wire ", 1)
open(target, "w").write(text)
print(f"make_bad: the driver of cost_valid now reads an undriven net in place of {match.group(1)}")
