# Functional patch from two syntheses

import argparse
import hashlib
import json
import re
import sys

sys.path.insert(0, "scripts")
import netlist  # noqa: E402

FLOPS = re.compile(r"sg13g2_s?df\w+$")
CELLS = re.compile(r"sg13g2_\w+$")
WIDTH = 1024
MASK = (1 << WIDTH) - 1


def read_directions(paths):
    # Output pins of every cell that the libraries hold, and the functions
    # of the combinational ones
    outputs = {}
    functions = {}
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                outputs.setdefault(cell, set())
                continue
            match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match and cell and pin and match.group(1) == "output":
                outputs[cell].add(pin)
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if match and cell and pin:
                functions[(cell, pin)] = match.group(1)
    return outputs, functions


def evaluator(function):
    # Liberty function as a Python expression over the input pins
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b([A-Za-z_]\w*)\b", r"values['\1']", text)
    return compile(text, function, "eval")


class Design:
    def __init__(self, path, top, outputs, functions):
        self.module = netlist.parse(path)[top]
        self.outputs = outputs
        self.functions = functions
        self.compiled = {}
        self.drivers = {}
        self.loads = {}
        for instance, (cell, pins) in self.module.instances.items():
            if cell not in outputs:
                raise SystemExit(f"patch: FAIL, no library holds {cell} of {instance} in {path}")
            for pin, nets in pins.items():
                for bit, net in enumerate(nets):
                    net = self.module.net(net)
                    key = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - bit}]"
                    if pin in outputs[cell] or key in outputs[cell]:
                        if net in self.drivers:
                            raise SystemExit(f"patch: FAIL, {net} has two drivers in {path}")
                        self.drivers[net] = (instance, key)
                    else:
                        self.loads.setdefault(net, []).append((instance, key))
        self.signatures = {}

    def kind(self, instance):
        # Flops, latches and clock gates are registers; a kit cell whose
        # outputs are functions of its inputs alone is a gate
        cell, pins = self.module.instances[instance]
        if not CELLS.match(cell):
            return "macro"
        if FLOPS.match(cell):
            return "register"
        for pin in self.outputs[cell]:
            function = self.functions.get((cell, pin))
            if function is None:
                return "register"
            names = set(re.findall(r"[A-Za-z_]\w*", function))
            if not names <= set(pins) - self.outputs[cell]:
                return "register"
        return "gate"

    def leaf(self, net):
        # What a cone stops at, or None for a gate's output
        if net.startswith("const:"):
            return {"kind": "constant", "value": int(net.split("'")[1][1:], 2 if "'b" in net else 16)}
        if net in self.drivers:
            instance, pin = self.drivers[net]
            kind = self.kind(instance)
            if kind == "gate":
                return None
            return {"kind": kind, "instance": instance, "pin": pin}
        if self.module.ports.get(net) == "input":
            return {"kind": "port", "name": net}
        raise SystemExit(f"patch: FAIL, net {net} has no driver")

    def signature(self, net):
        # Values of a net's cone on random values of registers, macros and
        # ports, the same in both syntheses
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                if leaf["kind"] == "constant":
                    value = MASK if leaf["value"] else 0
                else:
                    seed = hashlib.sha256(json.dumps(leaf, sort_keys=True).encode()).digest()
                    value = int.from_bytes(hashlib.shake_256(seed).digest(WIDTH // 8), "big")
                self.signatures[current] = value
                stack.pop()
                continue
            instance, out_pin = self.drivers[current]
            cell, pins = self.module.instances[instance]
            inputs = [(pin, self.module.net(nets[0])) for pin, nets in pins.items() if pin not in self.outputs[cell]]
            waiting = [input_net for _, input_net in inputs if input_net not in self.signatures]
            if waiting:
                stack.extend(waiting)
                continue
            key = (cell, out_pin)
            if key not in self.functions:
                raise SystemExit(f"patch: FAIL, no function of {cell}/{out_pin}")
            if key not in self.compiled:
                self.compiled[key] = evaluator(self.functions[key])
            values = {pin: self.signatures[input_net] for pin, input_net in inputs}
            if self.functions[key].strip() in ("0", "1"):
                result = MASK if self.functions[key].strip() == "1" else 0
            else:
                result = eval(self.compiled[key], {}, {"values": values})
            self.signatures[current] = result & MASK
            stack.pop()
        return self.signatures[net]

    def endpoints(self):
        # Register and macro inputs, and output ports, with their nets
        points = {}
        for instance, (cell, pins) in self.module.instances.items():
            if self.kind(instance) == "gate":
                continue
            for pin, nets in pins.items():
                for bit, net in enumerate(nets):
                    key = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - bit}]"
                    if key not in self.outputs[cell] and pin not in self.outputs[cell]:
                        points[f"{instance}/{key}"] = self.module.net(net)
        for port, direction in self.module.ports.items():
            if direction == "output":
                points[port] = self.module.net(port)
        return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesis of the released RTL")
    parser.add_argument("--new", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--out", required=True, help="the patch as JSON")
    parser.add_argument("--table", required=True, help="the patch as lines for the layout step")
    arguments = parser.parse_args()
    sys.setrecursionlimit(100000)

    # Both syntheses
    outputs, functions = read_directions(arguments.lib)
    old = Design(arguments.old, arguments.top, outputs, functions)
    new = Design(arguments.new, arguments.top, outputs, functions)
    print(f"patch: {len(old.module.instances)} cells in the released synthesis, {len(new.module.instances)} in the patched")

    # Registers and macros must pair by name
    old_points = old.endpoints()
    new_points = new.endpoints()
    if set(old_points) != set(new_points):
        only_old = sorted(set(old_points) - set(new_points))[:10]
        only_new = sorted(set(new_points) - set(old_points))[:10]
        raise SystemExit(f"patch: FAIL, endpoints do not pair by name: released only {only_old}, patched only {only_new}")

    # Endpoints whose cones differ in value on the same random inputs
    changed = sorted(point for point in new_points
                     if old.signature(old_points[point]) != new.signature(new_points[point]))
    for point in changed:
        print(f"patch: changed cone at {point}")
    print(f"patch: {len(changed)} of {len(new_points)} endpoints changed")
    for point in changed:
        if "/" not in point:
            raise SystemExit(f"patch: FAIL, output port {point} changed, which a patch of register inputs cannot give")
        instance = point.split("/")[0]
        if new.kind(instance) != "register":
            raise SystemExit(f"patch: FAIL, macro input {point} changed")

    # Gates of the patched cones, inputs before outputs
    gates = []
    seen = set()
    for point in changed:
        stack = [(new_points[point], False)]
        while stack:
            net, done = stack.pop()
            if new.leaf(net) is not None:
                continue
            instance, _ = new.drivers[net]
            if done:
                if instance not in seen:
                    seen.add(instance)
                    gates.append(instance)
                continue
            if instance in seen:
                continue
            stack.append((net, True))
            cell, pins = new.module.instances[instance]
            for pin, nets in pins.items():
                if pin not in outputs[cell]:
                    stack.append((new.module.net(nets[0]), False))

    # Cells and nets of the patch, named anew
    net_names = {}
    cells = []
    for number, instance in enumerate(gates):
        cell, pins = new.module.instances[instance]
        net_names[new.module.net(pins[sorted(p for p in pins if p in outputs[cell])[0]][0])] = f"{arguments.prefix}net_{number}"
    for number, instance in enumerate(gates):
        cell, pins = new.module.instances[instance]
        connections = {}
        for pin, nets in pins.items():
            net = new.module.net(nets[0])
            if net in net_names:
                connections[pin] = {"kind": "net", "name": net_names[net]}
            else:
                connections[pin] = new.leaf(net)
        cells.append({"name": f"{arguments.prefix}{number}", "master": cell, "synthesis_name": instance, "pins": connections})
    endpoints = []
    for point in changed:
        instance, pin = point.split("/")
        net = new_points[point]
        source = {"kind": "net", "name": net_names[net]} if net in net_names else new.leaf(net)
        endpoints.append({"instance": instance, "pin": pin, "source": source})

    json.dump({"changed": changed, "cells": cells, "endpoints": endpoints}, open(arguments.out, "w"), indent=1)

    # Lines of tab-separated fields: cell, pin and endpoint records
    def reference(source):
        name = lambda text: text[1:] if text.startswith("\\") else text
        if source["kind"] == "net":
            return ["net", source["name"], ""]
        if source["kind"] == "register":
            return ["register", name(source["instance"]), source["pin"]]
        if source["kind"] == "port":
            return ["port", source["name"], ""]
        raise SystemExit(f"patch: FAIL, a {source['kind']} input is not handled by the layout step")
    with open(arguments.table, "w") as table:
        for cell in cells:
            table.write("\t".join(["cell", cell["name"], cell["master"]]) + "\n")
            for pin, source in sorted(cell["pins"].items()):
                table.write("\t".join(["pin", cell["name"], pin] + reference(source)) + "\n")
        for endpoint in endpoints:
            instance = endpoint["instance"][1:] if endpoint["instance"].startswith("\\") else endpoint["instance"]
            table.write("\t".join(["endpoint", instance, endpoint["pin"]] + reference(endpoint["source"])) + "\n")
    masters = {}
    for cell in cells:
        masters[cell["master"]] = masters.get(cell["master"], 0) + 1
    print(f"patch: {len(cells)} new cells ({', '.join(f'{count} {name}' for name, count in sorted(masters.items()))})")
    print(f"patch: written {arguments.out}")


if __name__ == "__main__":
    main()
