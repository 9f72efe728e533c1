# Tile with one popcount gate changed

import re
import sys
from collections import deque

source, target = sys.argv[1], sys.argv[2]
register = sys.argv[3] if len(sys.argv) > 3 else "g_group[1].g_engine[2].u_engine.pop[3]"
text = open(source).read()

# Gate types that swap without a change of pins
SWAPS = {
    "sg13g2_a21oi_1": "sg13g2_o21ai_1",
    "sg13g2_o21ai_1": "sg13g2_a21oi_1",
    "sg13g2_nand2_1": "sg13g2_nor2_1",
    "sg13g2_nor2_1": "sg13g2_nand2_1",
}
OUTPUTS = ("X", "Y", "Q")

# Read the cells, their pins and the driver of each net
cell_pattern = re.compile(r"\n(\s*)(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S)
cells = {}
drivers = {}
for match in cell_pattern.finditer(text):
    kind, name, body = match.group(2), match.group(3), match.group(4)
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body)}
    cells[name] = (kind, pins, match.start(2))
    for pin, net in pins.items():
        if pin in OUTPUTS:
            drivers[net] = name

# Find the register's flop and its data input
flop = "\\%s$_DFF_PN0_" % register
if flop not in cells:
    sys.exit("make_bad: no flop %s" % flop)
data = cells[flop][1]["D"]

# Walk back from the data input to a swappable gate two or more levels deep
queue = deque([(data, 0)])
seen = set()
chosen = None
while queue and chosen is None:
    net, depth = queue.popleft()
    name = drivers.get(net)
    if name is None or name in seen:
        continue
    seen.add(name)
    kind, pins, _ = cells[name]
    if depth >= 2 and kind in SWAPS:
        chosen = name
        break
    for pin in sorted(pins):
        if pin not in OUTPUTS:
            queue.append((pins[pin], depth + 1))
if chosen is None:
    sys.exit("make_bad: no swappable gate in the popcount cone of %s" % register)

# Swap the gate's type in place
kind, _, offset = cells[chosen]
text = text[:offset] + SWAPS[kind] + text[offset + len(kind):]
open(target, "w").write(text)
print("make_bad: %s, in the popcount cone of %s, is now %s in place of %s" % (chosen, register, SWAPS[kind], kind))
