# Power breakdown by group and unit

import argparse
import collections
import csv
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

TAG = "power_breakdown"
TILE_OF = {"lmm_top_150": "lmm_tile_150", "lmm_top_eco": "lmm_tile"}
FLOP = re.compile(r"sg13g2_s?df")
SRAM = re.compile(r"RM_IHPSG13_")
REST = re.compile(r"sg13g2_(fill|decap|tiehi|tielo)")
CLOCK_GATE = re.compile(r"sg13g2_slgcp")

# Units of the top, by the first name of a register's path
TOP_UNITS = [
    ("u_census_strip", "census units"),
    ("u_census_patch", "census units"),
    ("u_feeder", "feeders"),
    ("u_sequencer", "sequencer"),
    ("u_min", "minimum and fit units"),
    ("u_fit", "minimum and fit units"),
    ("u_result_queue", "result queue"),
    ("u_apb_regs", "APB registers"),
    ("u_job_fifo", "job FIFO"),
    ("u_core_reset", "reset synchronizers"),
]

# Units of a tile, by a register's or clock gate's name
TILE_UNITS = [
    (r"^g_load\[|^load_odd", "load window registers"),
    (r"^g_work\[", "work window registers"),
    (r"^g_group\[\d+\]\.operand\[|^g_group\[\d+\]\.u_operand_gate", "operand registers"),
    (r"\.u_engine\.pop\[|^g_group\[\d+\]\.u_pop_gate", "XOR and popcount trees"),
    (r"\.u_engine\.(cost|shadow_out)\[|^g_group\[\d+\]\.u_(cost|shadow)_gate", "cost accumulators"),
]
TILE_REST = "tile input, control and drain"

# Units that cells take from their cone rather than their name
CLOCK_TREE = "clock tree buffers"
ROOT = "clock tree before the gates"
BUSES = "feeder buses to the tiles"
SRAMS = "SRAM banks"
SCAN = "scan paths"
RESET = "reset tree"
FILL = "tie, fill and decap cells"


def say(text):
    print(f"{TAG}: {text}", flush=True)


def fail(text):
    say(f"FAIL, {text}")
    sys.exit(1)


def liberty_outputs(paths):
    # Output pins of each cell of the Liberty files
    outputs = collections.defaultdict(set)
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if found:
                pin = found.group(2)
                continue
            found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if found and cell and pin and found.group(1) == "output":
                outputs[cell].add(pin)
    return outputs


def tile_unit(name):
    for pattern, unit in TILE_UNITS:
        if re.search(pattern, name):
            return unit
    return TILE_REST


def top_unit(name):
    for prefix, unit in TOP_UNITS:
        if name.startswith(prefix + "."):
            return unit
    return "top control and ports"


def named_unit(name, cell, in_tile):
    # Unit of a register, SRAM, clock gate or tree buffer by its name
    if cell.startswith("lmm_tile"):
        return None
    if name.startswith("clkbuf_"):
        return CLOCK_TREE
    if SRAM.match(cell):
        return SRAMS
    if REST.match(cell):
        return FILL
    if FLOP.match(cell) or CLOCK_GATE.match(cell):
        return tile_unit(name) if in_tile else top_unit(name)
    return None


class Cones:
    # Units of each combinational cell, from the registers that its fanout
    # reaches first, or those of its fanin where the fanout reaches only ports
    def __init__(self, module, outputs, tile_ports, in_tile):
        # Take the escape off written names, as the tool's table gives them
        module.instances = {name.lstrip("\\").strip(): value for name, value in module.instances.items()}
        self.module = module
        self.in_tile = in_tile
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.cells = {}
        for instance, (cell, pins) in module.instances.items():
            self.cells[instance] = cell
            for pin, nets in pins.items():
                for bit, net in enumerate(nets):
                    net = module.net(net)
                    if cell == "lmm_tile":
                        output = tile_ports.get(f"{pin}[{len(nets) - 1 - bit}]" if len(nets) > 1 else pin) == "output"
                    else:
                        output = pin in outputs.get(cell, ()) or (SRAM.match(cell) and pin.startswith("A_DOUT"))
                    if output:
                        self.drivers[net] = (instance, pin)
                    else:
                        self.loads[net].append((instance, pin))
        self.forward_memo = {}
        self.backward_memo = {}

    def endpoint(self, instance, pin):
        # Unit of a load pin that ends a cone, or None to go on through it
        cell = self.cells[instance]
        if cell == "lmm_tile":
            return BUSES
        if SRAM.match(cell):
            return "feeders"
        if FLOP.match(cell):
            if pin == "SCD":
                return SCAN
            if pin == "RESET_B":
                return RESET
            return named_unit(instance, cell, self.in_tile)
        if CLOCK_GATE.match(cell):
            return named_unit(instance, cell, self.in_tile)
        if REST.match(cell) or cell.startswith("sg13g2_antenna"):
            return ""
        return None

    def output_nets(self, instance):
        cell, pins = self.module.instances[instance]
        return [self.module.net(net) for pin, nets in pins.items() for net in nets
                if (instance, pin) == self.drivers.get(self.module.net(net))]

    def forward(self, instance):
        # Units of the registers that the cell's fanout reaches first
        if instance in self.forward_memo:
            return self.forward_memo[instance]
        self.forward_memo[instance] = frozenset()
        units = set()
        for net in self.output_nets(instance):
            if net in self.module.ports:
                units.add("")
            for load, pin in self.loads.get(net, []):
                unit = self.endpoint(load, pin)
                if unit is None:
                    units |= self.forward(load)
                elif unit:
                    units.add(unit)
        self.forward_memo[instance] = frozenset(units)
        return self.forward_memo[instance]

    def backward(self, instance):
        # Units of the registers that the cell's fanin starts from
        if instance in self.backward_memo:
            return self.backward_memo[instance]
        self.backward_memo[instance] = frozenset()
        units = set()
        cell, pins = self.module.instances[instance]
        for pin, nets in pins.items():
            for net in nets:
                net = self.module.net(net)
                driver = self.drivers.get(net)
                if driver is None or driver[0] == instance:
                    continue
                source = driver[0]
                source_cell = self.cells[source]
                if source_cell == "lmm_tile":
                    units.add("tiles' outputs")
                elif FLOP.match(source_cell) or SRAM.match(source_cell):
                    units.add(named_unit(source, source_cell, self.in_tile) or "")
                elif not REST.match(source_cell):
                    units |= self.backward(source)
        self.backward_memo[instance] = frozenset(unit for unit in units if unit)
        return self.backward_memo[instance]

    def clock_unit(self, instance):
        # Unit of the clock gate that a tree buffer hangs from, else the root
        cell, pins = self.module.instances[instance]
        for pin, nets in pins.items():
            if (instance, pin) == self.drivers.get(self.module.net(nets[0])):
                continue
            driver = self.drivers.get(self.module.net(nets[0]))
            if driver is None:
                return ROOT
            source = driver[0]
            if CLOCK_GATE.match(self.cells[source]):
                return named_unit(source, self.cells[source], self.in_tile)
            if source.startswith("clkbuf_"):
                return self.clock_unit(source)
            return ROOT
        return ROOT

    def units(self, instance):
        # A scan or reset load counts only where the cone reaches nothing else
        units = {unit for unit in self.forward(instance) if unit}
        if units - {SCAN, RESET}:
            units -= {SCAN, RESET}
        if not units:
            units = set(self.backward(instance))
        return units


def read_table(path, value_columns):
    rows = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            rows[row["instance"]] = (row["cell"], *[float(row[column]) for column in value_columns])
    return rows


def percent(value, total):
    return 100.0 * value / total if total else 0.0


def breakdown(level, power_dir, build, outputs):
    # Group and unit of each instance of one level
    folder = os.path.join(power_dir, level)
    instances = read_table(os.path.join(folder, "instances.tsv"), ["internal_w", "switching_w", "leakage_w"])
    clock_pins = read_table(os.path.join(folder, "clock_pins.tsv"), ["clock_only_internal_w"])
    say(f"{level}: {len(instances)} instances, {len(clock_pins)} flops with a clock pin share")
    is_top = level.startswith("lmm_top")

    # Cones of the level's modules
    modules = netlist.parse(os.path.join(build, level, "final.v"))
    top_name = "lmm_top" if is_top else "lmm_tile"
    cones = {}
    if is_top:
        tile_block = TILE_OF[level]
        tile_module = netlist.parse(os.path.join(build, tile_block, "final.v"))["lmm_tile"]
        cones["tile"] = Cones(tile_module, outputs, {}, True)
        cones["top"] = Cones(modules[top_name], outputs, tile_module.ports, False)
    else:
        cones["tile"] = Cones(modules[top_name], outputs, {}, True)

    groups = collections.Counter()
    units = collections.Counter()
    kinds = collections.Counter()
    shared = collections.Counter()
    unit_cells = collections.Counter()
    unit_clock_pins = collections.Counter()
    unit_clock_tree = collections.Counter()
    total = 0.0
    for name, (cell, internal, switching, leakage) in instances.items():
        power = internal + switching + leakage
        total += power
        if "/" in name:
            tile, local = name.split("/", 1)
            in_tile = True
        else:
            tile, local = "", name
            in_tile = not is_top
        cone = cones["tile" if in_tile else "top"]

        # Group
        if name.startswith("clkbuf_") or local.startswith("clkbuf_"):
            groups["clock network: tree buffers"] += power
        elif CLOCK_GATE.match(cell):
            groups["clock network: clock gates"] += power
        elif FLOP.match(cell):
            clock_share = clock_pins[name][1]
            groups["clock network: flop clock pins"] += clock_share
            groups["registers"] += power - clock_share
        elif SRAM.match(cell):
            groups["SRAMs"] += power
        elif REST.match(cell):
            groups["rest: tie, fill and decap cells"] += power
        else:
            groups["combinational logic"] += power

        # Kind as sign-off counts it, the top's own cells apart from the tiles
        if in_tile and is_top:
            kind = "tiles"
            kinds[tile] += power
        elif name.startswith("clkbuf_") or CLOCK_GATE.match(cell):
            kind = "clock"
        elif FLOP.match(cell):
            kind = "sequential"
        elif SRAM.match(cell):
            kind = "macro"
        else:
            kind = "combinational"
        kinds[kind] += power
        if kind != "tiles":
            kinds["internal"] += internal
            kinds["switching"] += switching
            kinds["leakage"] += leakage

        # Unit, with a tree buffer in the unit of the gate it hangs from
        unit = named_unit(local, cell, in_tile)
        if unit == CLOCK_TREE:
            unit = cone.clock_unit(local)
            unit_clock_tree[(in_tile, unit)] += power
        if unit is None:
            found = cone.units(local)
            if not found:
                found = {"antenna diodes on ports" if cell.startswith("sg13g2_antenna") else "unattributed"}
            if len(found) > 1:
                shared[" + ".join(sorted(found))] += power
            for each in found:
                units[(in_tile, each)] += power / len(found)
                unit_cells[(in_tile, each)] += 1 / len(found)
        else:
            units[(in_tile, unit)] += power
            unit_cells[(in_tile, unit)] += 1
            if FLOP.match(cell):
                unit_clock_pins[(in_tile, unit)] += clock_pins[name][1]
    return {"total": total, "kinds": kinds, "groups": groups, "units": units, "shared": shared, "unit_cells": unit_cells,
            "unit_clock_pins": unit_clock_pins, "unit_clock_tree": unit_clock_tree}


def signoff_figures(build, level):
    path = os.path.join(build, "signoff", level, "report.json")
    if not os.path.isfile(path):
        fail(f"missing sign-off report {path}")
    return json.load(open(path))["figures"]


def tool_groups(power_dir, level):
    # Groups of the tool's own report, in watts
    path = os.path.join(power_dir, level, "groups.txt")
    found = {}
    for line in open(path):
        parts = line.split()
        if len(parts) >= 5 and parts[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
            found[parts[0].lower()] = [float(value) for value in parts[1:5]]
    if "total" not in found:
        fail(f"the group report {path} was not understood")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power-dir", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    outputs = liberty_outputs(arguments.liberty)
    say(f"output pins of {len(outputs)} cells from {len(arguments.liberty)} Liberty files")

    results = {}
    for level in arguments.levels:
        result = breakdown(level, arguments.power_dir, arguments.build, outputs)
        result["signoff"] = signoff_figures(arguments.build, level)
        # Check that the instances add up to the tool's own total
        groups = tool_groups(arguments.power_dir, level)
        if abs(groups["total"][3] - result["total"]) > 1e-3 * groups["total"][3]:
            fail(f"{level}: the instances give {result['total'] * 1e3:.3f} mW, the tool's total "
                 f"{groups['total'][3] * 1e3:.3f} mW")
        results[level] = result
        say(f"{level}: {result['total'] * 1e3:.3f} mW, sign-off {result['signoff']['power_mw']:.3f} mW")

    # Tables, one row a group or unit, one column a level
    with open(os.path.join(arguments.out, "groups.csv"), "w") as handle:
        writer = csv.writer(handle)
        writer.writerow(["level", "group", "mw", "percent"])
        for level, result in results.items():
            for group, value in sorted(result["groups"].items(), key=lambda item: -item[1]):
                writer.writerow([level, group, f"{value * 1e3:.3f}", f"{percent(value, result['total']):.1f}"])
            writer.writerow([level, "total", f"{result['total'] * 1e3:.3f}", "100.0"])
    with open(os.path.join(arguments.out, "units.csv"), "w") as handle:
        writer = csv.writer(handle)
        writer.writerow(["level", "part", "unit", "cells", "mw", "percent", "flop_clock_pins_mw", "clock_tree_mw"])
        for level, result in results.items():
            for (in_tile, unit), value in sorted(result["units"].items(), key=lambda item: (item[0][0], -item[1])):
                part = "tiles" if in_tile and level.startswith("lmm_top") else ("tile" if in_tile else "top")
                writer.writerow([level, part, unit, f"{result['unit_cells'][(in_tile, unit)]:.0f}",
                                 f"{value * 1e3:.3f}", f"{percent(value, result['total']):.1f}",
                                 f"{result['unit_clock_pins'][(in_tile, unit)] * 1e3:.3f}",
                                 f"{result['unit_clock_tree'][(in_tile, unit)] * 1e3:.3f}"])
    with open(os.path.join(arguments.out, "shared.csv"), "w") as handle:
        writer = csv.writer(handle)
        writer.writerow(["level", "units", "mw"])
        for level, result in results.items():
            for units, value in sorted(result["shared"].items(), key=lambda item: -item[1]):
                writer.writerow([level, units, f"{value * 1e3:.4f}"])

    # Against sign-off's figures
    # Sign-off adds each tile to its top at the tile run's power, as a macro
    # with the SRAMs. The top's own figures here leave the tiles out the same
    # way, and the tiles' row gives the four tiles of the flat analysis.
    with open(os.path.join(arguments.out, "signoff.csv"), "w") as handle:
        writer = csv.writer(handle)
        writer.writerow(["level", "figure", "this_mw", "signoff_mw"])
        for level, result in results.items():
            figures = result["signoff"]
            kinds = result["kinds"]
            rows = [("power", result["total"], figures["power_mw"])]
            if level.startswith("lmm_top"):
                tile_level = TILE_OF[level]
                tile_power = signoff_figures(arguments.build, tile_level)["power_mw"]
                rows += [("four tiles", kinds["tiles"], 4 * tile_power)]
                rows += [(tile, kinds[tile], tile_power) for tile in ("u_tile0", "u_tile1", "u_tile2", "u_tile3")]
                rows += [
                    ("SRAMs", kinds["macro"], figures["macro_power_mw"] - 4 * tile_power),
                ]
            rows += [
                ("internal", kinds["internal"], figures["internal_power_mw"]),
                ("switching", kinds["switching"], figures["switching_power_mw"]),
                ("leakage", kinds["leakage"], figures["leakage_power_mw"]),
                ("clock", kinds["clock"], figures["clock_power_mw"]),
                ("sequential", kinds["sequential"], figures["sequential_power_mw"]),
                ("combinational", kinds["combinational"], figures["combinational_power_mw"]),
            ]
            for figure, mine, theirs in rows:
                writer.writerow([level, figure, f"{mine * 1e3:.3f}", f"{theirs:.3f}"])
    for name in ("groups.csv", "units.csv", "signoff.csv", "shared.csv"):
        say(f"wrote {os.path.join(arguments.out, name)}")


if __name__ == "__main__":
    main()
