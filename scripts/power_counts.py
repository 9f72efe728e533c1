# Clock gate and SRAM activity of a workload

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

TAG = "power_counts"

# Bench and design scopes
BENCH = "lmm_top_tb"
DUT = f"{BENCH}.dut"
TILES = [f"u_tile{index}" for index in range(4)]
GATE_CELL = "sg13g2_slgcp_1"
SRAM_CELL = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# Signals of the workload's window and of the search count
GLOBALS = {
    "clk": f"{BENCH}.clk",
    "pclk": f"{BENCH}.pclk",
    "job_push": f"{DUT}.job_push",
    "result_valid": f"{DUT}.result_valid",
    "result_ready": f"{DUT}.result_ready",
    "feeder_stall": f"{DUT}.u_feeder.stall",
    "patch_read": f"{DUT}.u_feeder.rd_patch_valid",
    "search_start": f"{DUT}.u_feeder.rd_patch_search_start",
    "search_bank": f"{DUT}.u_feeder.rd_patch_bank",
    "strip_start": f"{DUT}.u_census_strip.strip_start",
}
GATE_PINS = ["enable", "test_enable"]
SRAM_PINS = ["enable", "write", "read"]

# Search sizes of the specification
ENGINES = 27
SEARCH_ROWS = 24
PASSES = 6
PATCH_ROWS = 16
PATCH_WORDS = 128
STRIP_CODE_ROWS = 72
STRIP_WORDS_A_ROW = 28
MAP_PAIRS = 4
SLOT = (ENGINES + 19) // 4


def say(text):
    print(f"{TAG}: {text}", flush=True)


def fail(text):
    say(f"FAIL, {text}")
    sys.exit(1)


# Netlist


def read_netlist(path):
    # Read every cell instance with its single-bit pin connections
    if not os.path.isfile(path):
        fail(f"missing netlist {path}")
    text = open(path).read()
    body = text.split("endmodule")[0]
    instances = []
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
    pin = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^(){}\s]+)\s*\)")
    for chunk in body.split(";"):
        if chunk.split()[:1] == ["assign"]:
            fail(f"{path} has an assign statement, which the clock tracing does not follow")
        match = statement.match(chunk)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
            continue
        cell, name, pins = match.groups()
        connections = {key: net.strip() for key, net in pin.findall(pins)}
        instances.append((cell, name.lstrip("\\").strip(), connections))
    if not instances:
        fail(f"no cell instance read from {path}")
    return instances


def clock_loads(net, loads, outputs):
    # Follow a clock net through the tree's buffers to its registers
    registers = {}
    buffers = 0
    others = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for cell, name, key in loads.get(net, []):
            if key in ("X", "Y", "Q", "GCLK"):
                continue
            if key == "CLK" and cell != GATE_CELL:
                unit = name.split(".")[0] if "." in name else "(level)"
                registers[unit] = registers.get(unit, 0) + 1
            elif key == "A" and re.match(r"sg13g2_(buf|inv)_\d+$", cell):
                buffers += 1
                pending += [outputs[name][pin] for pin in ("X", "Y") if pin in outputs[name]]
            elif not cell.startswith("sg13g2_antenna"):
                others.append(f"{cell} {name}.{key}")
    return registers, buffers, others


def registers_behind_gates(path):
    # Count the registers behind each clock gate and on each free-running clock
    instances = read_netlist(path)
    outputs = {name: connections for _, name, connections in instances}
    loads = {}
    for cell, name, connections in instances:
        for key, net in connections.items():
            loads.setdefault(net, []).append((cell, name, key))
    gates = {}
    for cell, name, connections in instances:
        if cell != GATE_CELL:
            continue
        if not name.endswith(".u_cell"):
            fail(f"clock gate {name} in {path} is not inside the wrapper")
        if "GCLK" not in connections:
            fail(f"clock gate {name} in {path} has no GCLK net")
        registers, buffers, others = clock_loads(connections["GCLK"], loads, outputs)
        gates[name[:-len(".u_cell")]] = {"registers": sum(registers.values()), "buffers": buffers,
                                         "other_loads": others}

    # Count the registers of the level by clock
    totals = {"all": sum(1 for cell, _, connections in instances if "CLK" in connections and cell != GATE_CELL)}
    totals["gated"] = sum(entry["registers"] for entry in gates.values())
    for port in ("clk", "pclk"):
        if port in loads:
            registers, _, others = clock_loads(port, loads, outputs)
            totals[port] = sum(registers.values())
            totals[f"{port}_by_unit"] = registers
            totals[f"{port}_other_loads"] = sorted({text.split()[0] + "." + text.split(".")[-1] for text in others})
    if totals["all"] != totals["gated"] + totals.get("clk", 0) + totals.get("pclk", 0):
        fail(f"{path}: {totals['all']} registers, but {totals['gated']} gated and "
             f"{totals.get('clk', 0) + totals.get('pclk', 0)} on the clock ports")
    return gates, totals


def netlist_objects(path):
    # List the clock gates and SRAM wrappers of a netlist
    gates = []
    srams = []
    for cell, name, connections in read_netlist(path):
        if cell == GATE_CELL:
            gates.append(name[:-len(".u_cell")])
        elif cell == SRAM_CELL:
            srams.append(name[:-len(".u_macro")])
    return gates, srams


def design_objects(top_netlist, tile_netlist):
    # Give every clock gate and SRAM its path in the bench
    top_gates, srams = netlist_objects(top_netlist)
    tile_gates, tile_srams = netlist_objects(tile_netlist)
    if tile_srams:
        fail(f"{tile_netlist} holds SRAMs, which the tile should not")
    if not top_gates or not tile_gates or not srams:
        fail("no clock gate or SRAM found in the netlists")
    gates = [("top", name, f"{DUT}.{name}") for name in top_gates]
    for tile in TILES:
        gates += [(tile, name, f"{DUT}.{tile}.{name}") for name in tile_gates]
    srams = [(name, f"{DUT}.{name}") for name in sorted(srams)]
    return gates, srams


# Probe module


def write_probe(top_netlist, tile_netlist, probe_path):
    # Write a module, bound into the bench, that dumps the counted signals
    gates, srams = design_objects(top_netlist, tile_netlist)
    signals = list(GLOBALS.values())
    for _, _, path in gates:
        signals += [f"{path}.{pin}" for pin in GATE_PINS]
    for _, path in srams:
        signals += [f"{path}.{pin}" for pin in SRAM_PINS]
    lines = [
        "// Activity dump for the power counts",
        "// Written by scripts/power_counts.py from the final netlists' clock gates and SRAMs",
        "module lmm_power_probe;",
        "",
        "  string vcd_path;",
        "",
        "  initial begin",
        '    if (!$value$plusargs("power_vcd=%s", vcd_path))',
        '      vcd_path = "power.vcd";',
        "    $dumpfile(vcd_path);",
        "    $dumpvars(0,",
    ]
    lines += [f"      {signal}," for signal in signals[:-1]]
    lines += [f"      {signals[-1]});", "  end", "", "endmodule", "",
              f"bind {BENCH} lmm_power_probe u_power_probe ();", ""]
    with open(probe_path, "w") as handle:
        handle.write("\n".join(lines))
    say(f"{len(gates)} clock gates, {len(srams)} SRAMs, {len(signals)} signals in {probe_path}")


# Workload simulation


def simulate(arguments):
    # Run the bench's workload on the RTL with the probe bound in
    command = os.environ.get("SIM_RTL", "")
    if not command:
        fail("no simulator command (SIM_RTL is not set)")
    design = json.load(open(arguments.design))
    bench = design["bench"]
    workload = [entry for entry in bench["plusargs"] if entry.split()[0] == "+test=workload"]
    if len(workload) != 1:
        fail(f"{arguments.design} has no single workload run among its bench runs")
    periods = [clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk"]
    if len(periods) != 1:
        fail(f"{arguments.design} gives no single period of clk")
    os.makedirs(arguments.out, exist_ok=True)
    probe = os.path.join(arguments.out, "probe.sv")
    vcd = os.path.join(arguments.out, "power.vcd")
    write_probe(arguments.top_netlist, arguments.tile_netlist, probe)

    # List the kit's models, the sources, the bench and the probe
    files = arguments.models + design["files"] + bench["files"] + [probe]
    for path in files:
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    file_list = os.path.join(arguments.out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    plusargs = workload[0].split() + [f"+period_ns={periods[0]}", f"+power_vcd={vcd}"]
    command = shlex.split(command) + ["-f", file_list, "--top", bench["top"]] + plusargs
    say(f"simulating the workload at a clk period of {periods[0]} ns: {' '.join(plusargs[:-1])}")

    # Run it and keep its log
    log_path = os.path.join(arguments.out, "sim.log")
    started = time.time()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the simulation ran past {arguments.timeout} s")
    output = open(log_path, errors="replace").read()
    say(f"simulation ended with code {result.returncode} after {time.time() - started:.0f} s, log in {log_path}")
    if result.returncode != 0 or "BENCH PASS" not in output:
        print(output[-2000:])
        fail("the workload run did not pass")
    for line in output.splitlines():
        if line.startswith("FIGURE"):
            say(line)

    # Count the dump
    cases = [entry.split("=", 1)[1] for entry in workload[0].split() if entry.startswith("+cases=")]
    arguments.vcd = vcd
    arguments.jobs = os.path.join(cases[0] if cases else bench["data"][0], "workload", "job.hex")
    arguments.out = os.path.join(arguments.out, "counts.json")
    count(arguments)


# Value change dump


def read_vcd(path, wanted):
    # Read the changes of the wanted signals, as (time, value) lists
    if not os.path.isfile(path):
        fail(f"missing dump {path}")
    codes = {}
    scope = []
    unit = None
    changes = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$timescale":
                header = line
                while "$end" not in header:
                    header += next(handle)
                unit = " ".join(header.replace("$timescale", "").replace("$end", "").split())
            elif words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                name = words[4]
                if len(words) > 6 and words[5].startswith("["):
                    name += words[5]
                full = ".".join(scope + [name])
                full = re.sub(r"\((\d+)\)", r"[\1]", full)
                if full in wanted:
                    codes.setdefault(words[3], []).append(full)
            elif words[0] == "$enddefinitions":
                break
        missing = sorted(set(wanted) - {name for names in codes.values() for name in names})
        if missing:
            for name in missing[:10]:
                say(f"not in the dump: {name}")
            fail(f"{path} lacks {len(missing)} of the {len(wanted)} counted signals")
        for names in codes.values():
            for name in names:
                changes[name] = []
        now = 0
        comment = False
        for number, line in enumerate(handle, 1):
            text = line.strip()
            head = text[:1]
            if comment or text.startswith("$comment"):
                comment = not text.endswith("$end")
            elif not text or text in ("$dumpvars", "$dumpall", "$dumpon", "$dumpoff", "$end"):
                continue
            elif head == "#" and text[1:].isdigit():
                now = int(text[1:])
            elif head in "01xXzZ" and len(text) > 1:
                for name in codes.get(text[1:], []):
                    changes[name].append((now, head.lower()))
            elif head in "bBrR" and len(text.split()) == 2:
                value, code = text[1:].split()
                for name in codes.get(code, []):
                    changes[name].append((now, value.lower()))
            else:
                fail(f"{path} line {number} not understood: {text[:60]}")
    return changes, unit, now


def rising_edges(changes):
    # Times at which a one-bit signal rises
    edges = []
    previous = "x"
    for moment, value in changes:
        if value == "1" and previous != "1":
            edges.append(moment)
        previous = value
    return edges


def values_before(changes, edges):
    # Sample a signal just before each edge
    # A clock gate's latch holds its enable from the low phase, and the
    # registers that drive the enables change at the edge itself, so the
    # value before the edge's own changes is the one that counts.
    values = []
    index = 0
    current = "x"
    for edge in edges:
        while index < len(changes) and changes[index][0] < edge:
            current = changes[index][1]
            index += 1
        values.append(current)
    return values


# Counting


def search_need(jobs_path, searches):
    # Map words that the searches need in each bank, from their origins
    jobs = []
    for line in open(jobs_path):
        text = line.strip()
        if text and not text.startswith("//"):
            word = int(text, 16)
            jobs.append({"x0": word & 0x3F, "y0": (word >> 8) & 0x3F})
    if len(jobs) != searches:
        fail(f"{jobs_path} holds {len(jobs)} jobs, and the dump shows {searches} searches")
    banks = {bank: {"row_loads": 0, "needed": 0, "fetched": 0, "touched": 0} for bank in range(2 * MAP_PAIRS)}
    for job in jobs:
        touched = set()
        first = job["x0"] // 2
        last = (job["x0"] + ENGINES + 14) // 2

        # Each tile loads one map row a row slot, one row of offsets a pass
        for offset_row in range(SEARCH_ROWS):
            for patch_row in range(PATCH_ROWS):
                row = job["y0"] + offset_row + patch_row
                pair = row % MAP_PAIRS
                banks[2 * pair]["row_loads"] += 1
                banks[2 * pair + 1]["row_loads"] += 1
                for word in range(first, last + 1):
                    banks[2 * pair + word % 2]["needed"] += 1
                    touched.add((row, word))

                # The feeder fetches four codes a beat for S beats from the first word
                for word in range(first, first + 2 * SLOT):
                    banks[2 * pair + word % 2]["fetched"] += 1
        for row, word in touched:
            banks[2 * (row % MAP_PAIRS) + word % 2]["touched"] += 1
    return banks, jobs


def count(arguments):
    # Count gate enables and SRAM accesses over the workload
    started = time.time()
    top_registers, top_total = registers_behind_gates(arguments.top_netlist)
    tile_registers, tile_total = registers_behind_gates(arguments.tile_netlist)
    for level, gated, total in (("top", top_registers, top_total), ("tile", tile_registers, tile_total)):
        say(f"{level}: {total['all']} registers, {total['gated']} behind its {len(gated)} clock gates, "
            f"{total.get('clk', 0)} on clk and {total.get('pclk', 0)} on pclk without a gate")
        loose = [name for name, entry in gated.items() if entry["other_loads"]]
        if loose:
            fail(f"{level} clock gates {', '.join(loose)} drive a load that is neither a register nor a buffer")
    say(f"read {len(top_registers)} top and {len(tile_registers)} tile clock gates from the netlists")
    gates, srams = design_objects(arguments.top_netlist, arguments.tile_netlist)

    # Read the dump
    wanted = list(GLOBALS.values())
    for _, _, path in gates:
        wanted += [f"{path}.{pin}" for pin in GATE_PINS]
    for _, path in srams:
        wanted += [f"{path}.{pin}" for pin in SRAM_PINS]
    changes, unit, end = read_vcd(arguments.vcd, set(wanted))
    say(f"read {sum(len(values) for values in changes.values())} changes of {len(wanted)} signals "
        f"up to {end} ({unit}) from {arguments.vcd}")

    # Clock edges and windows
    clk = rising_edges(changes[GLOBALS["clk"]])
    pclk = rising_edges(changes[GLOBALS["pclk"]])
    if not clk or not pclk:
        fail("a clock has no rising edge in the dump")
    pushes = [edge for edge, value in zip(pclk, values_before(changes[GLOBALS["job_push"]], pclk)) if value == "1"]
    valid = values_before(changes[GLOBALS["result_valid"]], clk)
    ready = values_before(changes[GLOBALS["result_ready"]], clk)
    results = [edge for edge, v, r in zip(clk, valid, ready) if v == "1" and r == "1"]
    if not pushes or not results:
        fail("the dump holds no accepted job or no result")
    windows = {
        "workload": (pushes[0], results[-1]),
        "run": (clk[0], clk[-1]),
    }
    stall = values_before(changes[GLOBALS["feeder_stall"]], clk)
    patch_read = values_before(changes[GLOBALS["patch_read"]], clk)
    start = values_before(changes[GLOBALS["search_start"]], clk)
    strip_start = values_before(changes[GLOBALS["strip_start"]], clk)
    bank = values_before(changes[GLOBALS["search_bank"]], clk)
    starts = [b for s, r, t, b in zip(stall, patch_read, start, bank) if s == "0" and r == "1" and t == "1"]
    searches = len(starts)
    strips = sum(1 for value in strip_start if value == "1")
    say(f"{len(pushes)} jobs accepted, {len(results)} results, {searches} searches, {strips} strip loads")
    if searches != len(results):
        fail(f"{searches} searches for {len(results)} results; the workload should search every job")

    report = {"vcd": arguments.vcd, "unit": unit, "searches": searches, "strips": strips, "windows": {},
              "registers": {"top": top_total, "tile": tile_total}, "gates": [], "srams": []}
    masks = {}
    for window, (first, last) in windows.items():
        mask = [first <= edge <= last for edge in clk]
        masks[window] = mask
        report["windows"][window] = {"first": first, "last": last, "clk_cycles": sum(mask)}
        say(f"window {window}: {first} to {last}, {sum(mask)} clk cycles")

    # Clock gates
    unknown = []
    for level, name, path in gates:
        enable = values_before(changes[f"{path}.enable"], clk)
        test = values_before(changes[f"{path}.test_enable"], clk)
        entry = {"level": level, "gate": name, "path": path}
        registers = (top_registers if level == "top" else tile_registers)[name]
        entry.update(registers)
        for window, mask in masks.items():
            cycles = 0
            enabled = 0
            for inside, value, test_value in zip(mask, enable, test):
                if not inside:
                    continue
                if value not in "01" or test_value not in "01":
                    unknown.append(f"{path} at a {window} edge")
                    continue
                cycles += 1
                enabled += value == "1" or test_value == "1"
            entry[window] = {"enabled": enabled, "cycles": cycles}
        report["gates"].append(entry)

    # SRAMs
    for name, path in srams:
        enable = values_before(changes[f"{path}.enable"], clk)
        write = values_before(changes[f"{path}.write"], clk)
        read = values_before(changes[f"{path}.read"], clk)
        entry = {"sram": name, "path": path}
        for window, mask in masks.items():
            tally = {"reads": 0, "writes": 0, "idle_enabled": 0}
            for inside, e, w, r in zip(mask, enable, write, read):
                if not inside:
                    continue
                if e not in "01" or (e == "1" and (w not in "01" or r not in "01")):
                    unknown.append(f"{path} at a {window} edge")
                    continue
                if e == "1" and w == "1":
                    tally["writes"] += 1
                elif e == "1" and r == "1":
                    tally["reads"] += 1
                elif e == "1":
                    tally["idle_enabled"] += 1
            entry[window] = tally
        report["srams"].append(entry)
    if unknown:
        for text in unknown[:10]:
            say(f"unknown enable: {text}")
        fail(f"{len(unknown)} samples of an enable are unknown")

    # What the search needs, against what the design did
    need, jobs = search_need(arguments.jobs, searches)
    report["jobs"] = jobs
    for entry in report["srams"]:
        tally = entry["workload"]
        match = re.search(r"u_(map|patch)_bank(\d+)$", entry["sram"])
        if not match:
            fail(f"SRAM {entry['sram']} is neither a map nor a patch bank")
        kind, number = match.group(1), int(match.group(2))
        if kind == "map":
            entry["patches"] = searches
            entry["need"] = dict(need[number])
            entry["need"]["writes"] = strips * STRIP_CODE_ROWS * STRIP_WORDS_A_ROW // (2 * MAP_PAIRS)
            # The 150 MHz grade reads only the words that the search compares
            expected = need[number][arguments.map_reads]
            if tally["reads"] != expected:
                fail(f"{entry['sram']} read {tally['reads']} words, and the schedule {arguments.map_reads} {expected}")
        else:
            patches = starts.count(str(number))
            entry["patches"] = patches
            entry["need"] = {"writes": patches * PATCH_WORDS, "reads_a_pass": patches * PATCH_WORDS * PASSES,
                             "reads_once": patches * PATCH_WORDS}

    # Write and show the figures
    with open(arguments.out, "w") as handle:
        json.dump(report, handle, indent=1)
    say(f"figures written to {arguments.out}")
    show(report)
    say(f"PASS, counted in {time.time() - started:.0f} s")


def show(report):
    # Print the tables of gates and SRAMs
    searches = report["searches"]
    cycles = report["windows"]["workload"]["clk_cycles"]
    say(f"{'level':8} {'clock gate':40} {'registers':>9} {'workload':>9} {'run':>9}")
    for entry in report["gates"]:
        shares = []
        for window in ("workload", "run"):
            tally = entry[window]
            shares.append(100.0 * tally["enabled"] / tally["cycles"])
        say(f"{entry['level']:8} {entry['gate']:40} {entry['registers']:9d} {shares[0]:8.2f}% {shares[1]:8.2f}%")
    say(f"{'SRAM':24} {'patches':>7} {'reads':>7} {'writes':>7} {'idle':>5} {'need reads':>10} {'need writes':>11}")
    for entry in report["srams"]:
        tally = entry["workload"]
        need = entry["need"]
        reads = need.get("needed", need.get("reads_a_pass"))
        say(f"{entry['sram']:24} {entry['patches']:7d} {tally['reads']:7d} {tally['writes']:7d} "
            f"{tally['idle_enabled']:5d} {reads:10d} {need['writes']:11d}")
    say(f"{searches} searches in {cycles} clk cycles of the workload window")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    runner = commands.add_parser("run", help="simulate the workload and count its dump")
    runner.add_argument("--design", required=True, help="design file of the top level")
    runner.add_argument("--models", nargs="+", required=True, help="the kit's cell and SRAM models")
    runner.add_argument("--timeout", type=int, default=1800)
    counter = commands.add_parser("count", help="count a dump")
    counter.add_argument("--vcd", required=True)
    counter.add_argument("--jobs", required=True, help="job.hex of the workload segment")
    for command in (runner, counter):
        command.add_argument("--top-netlist", required=True)
        command.add_argument("--tile-netlist", required=True)
        command.add_argument("--out", required=True, help="folder of the run, or JSON file of the counts")
        command.add_argument("--map-reads", choices=("fetched", "needed"), default="fetched",
                             help="map reads that the feeder makes: every fetched word, or the compared ones alone")
    arguments = parser.parse_args()
    if arguments.command == "run":
        simulate(arguments)
    else:
        count(arguments)


if __name__ == "__main__":
    main()
