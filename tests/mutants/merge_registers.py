# Register merge of an induction model
# usage: merge_registers.py IN.json OUT.json MODULE FREE.txt

import json
import sys

source, target, module_name, free_file = sys.argv[1:5]
design = json.load(open(source))
module = design["modules"][module_name]
free = {line.strip() for line in open(free_file) if line.strip()}

# The model holds the reference (names ending in _gold) and the mutant
# (_gate) side by side. Each register pair outside FREE.txt becomes the
# reference's register alone, and an assertion that both next values agree
# takes its place, so that the induction assumes the pair equal without the
# solver having to find it.

# Pair the registers by their names, which Yosys takes from the signals
# that they drive
registers = {name: cell for name, cell in module["cells"].items() if cell["type"] == "$dff"}
pairs = []
for cell_name in registers:
    if not (cell_name.startswith("$driver$") and cell_name.endswith("_gold")):
        continue
    base = cell_name[len("$driver$"):-len("_gold")]
    partner = "$driver$" + base + "_gate"
    if partner not in registers or base in free:
        continue
    pairs.append((base, cell_name, partner))

# Read the mutant's register outputs from the reference's
replace = {}
for base, gold_cell, gate_cell in pairs:
    gold_q = module["cells"][gold_cell]["connections"]["Q"]
    gate_q = module["cells"][gate_cell]["connections"]["Q"]
    replace.update(zip(gate_q, gold_q))
for cell_name, cell in module["cells"].items():
    for port, bits in cell["connections"].items():
        if cell["port_directions"].get(port) == "input":
            cell["connections"][port] = [replace.get(bit, bit) for bit in bits]
for net in module["netnames"].values():
    net["bits"] = [replace.get(bit, bit) for bit in net["bits"]]
for port in module["ports"].values():
    port["bits"] = [replace.get(bit, bit) for bit in port["bits"]]

# Assert equal next values, and drop the mutant's register
next_bit = max(bit for cell in module["cells"].values() for bits in cell["connections"].values()
               for bit in bits if isinstance(bit, int)) + 1
for index, (base, gold_cell, gate_cell) in enumerate(pairs):
    gold_d = module["cells"][gold_cell]["connections"]["D"]
    gate_d = module["cells"][gate_cell]["connections"]["D"]
    width = len(gold_d)
    same = next_bit
    next_bit += 1
    module["cells"][f"$merge$eqx${index}"] = {
        "hide_name": 1, "type": "$eqx",
        "parameters": {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": width, "B_WIDTH": width, "Y_WIDTH": 1},
        "attributes": {},
        "port_directions": {"A": "input", "B": "input", "Y": "output"},
        "connections": {"A": gold_d, "B": gate_d, "Y": [same]},
    }
    module["cells"][f"$merge$assert${index}"] = {
        "hide_name": 1, "type": "$assert",
        "parameters": {},
        "attributes": {},
        "port_directions": {"A": "input", "EN": "input"},
        "connections": {"A": [same], "EN": ["1"]},
    }
    del module["cells"][gate_cell]
print(f"merge_registers: {len(pairs)} register pairs merged, {len(free)} signals left free")
json.dump(design, open(target, "w"))
