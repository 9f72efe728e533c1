# Clock gates as enables, in a flat Yosys netlist
# usage: gates_as_enables.py IN.json OUT.json TOP CLOCK

import json
import sys

source, target, top, clock = sys.argv[1:5]
design = json.load(open(source))
module = design["modules"][top]
clock_bits = module["ports"][clock]["bits"]
if len(clock_bits) != 1:
    raise SystemExit(f"gates_as_enables: {clock} is not one bit")
clock_bit = clock_bits[0]

# Find each gated clock, an AND of the clock with an enable
gated = {}
for name, cell in module["cells"].items():
    if cell["type"] != "$and" or len(cell["connections"]["Y"]) != 1:
        continue
    a = cell["connections"]["A"]
    b = cell["connections"]["B"]
    if a == [clock_bit]:
        gated[cell["connections"]["Y"][0]] = b[0]
    elif b == [clock_bit]:
        gated[cell["connections"]["Y"][0]] = a[0]

# Move each register on a gated clock to the clock, with the gate's enable
enabled_types = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe", "$dffsr": "$dffsre"}
moved = 0
for name, cell in module["cells"].items():
    connections = cell["connections"]
    if "CLK" not in connections or connections["CLK"] == [clock_bit]:
        continue
    enable = gated.get(connections["CLK"][0])
    if enable is None:
        raise SystemExit(f"gates_as_enables: {name} has a clock that is neither {clock} nor a gate of it")
    if cell["type"] not in enabled_types:
        raise SystemExit(f"gates_as_enables: {name} is a {cell['type']} on a gated clock")
    cell["type"] = enabled_types[cell["type"]]
    connections["CLK"] = [clock_bit]
    connections["EN"] = [enable]
    cell["parameters"]["EN_POLARITY"] = "1"
    cell["port_directions"]["EN"] = "input"
    moved += 1
print(f"gates_as_enables: {len(gated)} gated clocks, {moved} registers moved to {clock}")

# Keep the top alone, now that no cell refers to a black box
design["modules"] = {top: module}
json.dump(design, open(target, "w"))
