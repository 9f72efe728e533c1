# Scan chain tracing

from netlist import BUFFERS, INVERTERS, SCAN_FLOPS, NetlistError

TILE = "lmm_tile"


def follow(module, loads, outputs, net, inverted):
    # Return the scan elements that a net reaches through buffers and inverters
    found = []
    pending = [(module.net(net), inverted)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in outputs:
            found.append(("port", outputs[net], inverted))
        for instance, cell, pin, bit, width in loads.get(net, []):
            pins = module.instances[instance][1]
            if BUFFERS.match(cell) and pin == "A":
                pending.append((module.net(pins["X"][0]), inverted))
            elif INVERTERS.match(cell) and pin == "A":
                pending.append((module.net(pins["Y"][0]), not inverted))
            elif SCAN_FLOPS.match(cell) and pin == "SCD":
                found.append(("flop", instance, inverted))
            elif cell == TILE and pin == "scan_in":
                found.append(("tile", (instance, width - 1 - bit), inverted))
    return found


def trace(module, chains, tile_chains=None):
    # Follow each chain from scan_in to scan_out
    # Returns, for each chain, its flops, tile segments, length and inversion.
    loads = module.connections()
    outputs = {}
    for port, direction in module.ports.items():
        if direction == "output" and port.startswith("scan_out"):
            outputs[module.net(port)] = port
    results = []
    for chain in range(chains):
        in_port = f"scan_in[{chain}]"
        out_port = f"scan_out[{chain}]"
        elements = []
        length = 0
        inverted = False
        net = in_port
        problem = ""
        while True:
            found = follow(module, loads, outputs, net, inverted)
            if len(found) != 1:
                names = ", ".join(str(item[1]) for item in found) or "nothing"
                problem = f"after {length} flops the chain reaches {names}"
                break
            kind, item, inverted = found[0]
            if kind == "port":
                if item != out_port:
                    problem = f"chain ends at {item}, not {out_port}"
                break
            if kind == "flop":
                if item in elements:
                    problem = f"chain loops at {item}"
                    break
                elements.append(item)
                length += 1
                net = module.instances[item][1]["Q"][0]
                continue
            instance, tile_chain = item
            if tile_chains is None:
                problem = "chain enters a tile, but no tile netlist was read"
                break
            tile_length, tile_inverted = tile_chains[tile_chain]
            elements.append(f"{instance}/chain{tile_chain}")
            length += tile_length
            inverted ^= tile_inverted
            bits = module.instances[instance][1]["scan_out"]
            net = bits[len(bits) - 1 - tile_chain]
        results.append({"chain": chain, "elements": elements, "length": length,
                        "inverted": inverted, "problem": problem})
    return results


def tile_summary(results):
    # Give the tile's chains as (length, inverted) for tracing at the top
    for result in results:
        if result["problem"]:
            raise NetlistError(f"tile chain {result['chain']}: {result['problem']}")
    return [(result["length"], result["inverted"]) for result in results]
