# Scan shift simulation

import argparse
import os
import random
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist
import netlist_sim
import scan_chains

TAG = "scan_shift"
CLOCKS = ("clk", "pclk")
RESETS = ("rst_n", "presetn")
PERIOD = 20.0


def say(text):
    netlist_sim.say(TAG, text)


def fail(text):
    say(f"FAIL, {text}")
    sys.exit(1)


def read(path, name):
    # Parse one level's netlist
    if not os.path.isfile(path):
        fail(f"missing netlist {path}")
    start = time.time()
    try:
        modules = netlist.parse(path)
    except netlist.NetlistError as error:
        fail(str(error))
    if name not in modules:
        fail(f"{path} holds no module {name}")
    module = modules[name]
    say(f"read {name} from {path}: {len(module.instances)} instances in {time.time() - start:.1f} s")
    return module


def report(results, module, tile_chains=0, tile_count=0):
    # List each chain, and stop on one that cannot be traced
    problems = 0
    for result in results:
        tiles = [element for element in result["elements"] if "/" in element]
        through = f", through {' '.join(tiles)}" if tiles else ""
        polarity = ", inverted" if result["inverted"] else ""
        say(f"chain {result['chain']}: {result['length']} flops{through}{polarity}")
        if result["problem"]:
            say(f"chain {result['chain']}: {result['problem']}")
            problems += 1
        if tile_count and result["chain"] < tile_count:
            expected = f"u_tile{result['chain'] // tile_chains}/chain{result['chain'] % tile_chains}"
            if tiles != [expected]:
                say(f"chain {result['chain']}: runs through {tiles or 'no tile'}, but the interface puts it through {expected}")
                problems += 1
        elif tile_count and tiles:
            say(f"chain {result['chain']}: runs through {' '.join(tiles)}, but the interface keeps it in the top")
            problems += 1
        if result["length"] == 0:
            say(f"chain {result['chain']}: holds no flop")
            problems += 1
    chained = {element for result in results for element in result["elements"]}
    flops = [name for name, (cell, _) in module.instances.items() if netlist.SCAN_FLOPS.match(cell)]
    loose = [name for name in flops if name not in chained]
    say(f"{module.name}: {len(flops)} scan flops, {len(loose)} on no chain")
    for name in loose[:10]:
        say(f"not on a chain: {name}")
    if problems:
        fail(f"{problems} chains of {module.name} cannot be traced")


def testbench(module, results, cycles, seed):
    # Drive every chain with its own random pattern and print scan_out each cycle
    chains = len(results)
    generator = random.Random(seed)
    patterns = [generator.getrandbits(cycles) for _ in range(chains)]
    driven = {"scan_en": "1'b1", "test_mode": "1'b1", "scan_in": "'0"}
    names = {name for name, _ in module.port_list}
    clocks = [clock for clock in CLOCKS if clock in names]
    resets = [reset for reset in RESETS if reset in names]
    pattern_lines = "\n".join(
        f"    localparam logic [{cycles - 1}:0] PATTERN_{chain} = {cycles}'h{patterns[chain]:x};"
        for chain in range(chains))
    drive_lines = "\n".join(f"            scan_in[{chain}] = PATTERN_{chain}[cycle];" for chain in range(chains))
    clock_lines = "\n".join(f"    always #{PERIOD / 2} {clock} = ~{clock};" for clock in clocks)
    reset_low = " ".join(f"{reset} = 1'b0;" for reset in resets)
    reset_high = " ".join(f"{reset} = 1'b1;" for reset in resets)
    text = f"""// Scan shift testbench, written by scripts/scan_shift.py
`timescale 1ns/1ps
module scan_shift_tb;
{netlist_sim.declarations(module, driven)}
{pattern_lines}

{netlist_sim.instance(module, "dut")}

    // Clocks
{clock_lines}

    // Reset, then shift with scan_en held at 1
    initial begin
        {reset_low}
        repeat (4) @(negedge clk);
        {reset_high}
        repeat (2) @(negedge clk);
        for (int cycle = 0; cycle < {cycles}; cycle++) begin
            @(negedge clk);
            $display("sample %0d %b", cycle, scan_out);
{drive_lines}
        end
        $display("shift done");
        $finish;
    end
endmodule
"""
    return text, patterns


def compare(lines, results, patterns, cycles):
    # Check that every chain gives its pattern back after its length
    samples = {}
    for line in lines:
        match = re.fullmatch(r"sample (\d+) ([01xzXZ]+)", line.strip())
        if match:
            if len(match.group(2)) != len(results):
                fail(f"sample of {len(match.group(2))} bits, expected {len(results)}: {line.strip()}")
            samples[int(match.group(1))] = match.group(2)[::-1]
        elif line.strip().startswith("sample"):
            fail(f"sample line not understood: {line.strip()}")
    if "shift done" not in [line.strip() for line in lines]:
        fail("the testbench did not finish its shift")
    if len(samples) != cycles:
        fail(f"{len(samples)} samples of scan_out, expected {cycles}")
    failures = 0
    for result in results:
        chain = result["chain"]
        length = result["length"]
        compared = 0
        wrong = []
        for cycle in range(length, cycles):
            expected = (patterns[chain] >> (cycle - length)) & 1
            expected ^= int(result["inverted"])
            seen = samples[cycle][chain]
            compared += 1
            if seen != str(expected):
                wrong.append((cycle, seen, expected))
        if compared == 0:
            fail(f"chain {chain}: no bit compared")
        if wrong:
            failures += 1
            first = ", ".join(f"cycle {cycle} gave {seen}, expected {expected}" for cycle, seen, expected in wrong[:3])
            say(f"chain {chain}: FAIL, {len(wrong)} of {compared} bits wrong ({first})")
        else:
            say(f"chain {chain}: pass, {compared} bits came out after {length} cycles")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tile-netlist")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--tile-chains", type=int, default=5)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    start = time.time()

    # Trace the chains
    tile_chains = None
    files = list(arguments.models)
    if arguments.tile_netlist:
        tile = read(arguments.tile_netlist, "lmm_tile")
        tile_results = scan_chains.trace(tile, arguments.tile_chains)
        say("tile chains, as the top reaches them:")
        report(tile_results, tile)
        tile_chains = scan_chains.tile_summary(tile_results)
        files.append(arguments.tile_netlist)
    module = read(arguments.netlist, arguments.level)
    results = scan_chains.trace(module, arguments.chains, tile_chains)
    report(results, module, arguments.tile_chains, 4 * arguments.tile_chains if tile_chains else 0)
    files.append(arguments.netlist)

    # Write and run the testbench
    cycles = max(result["length"] for result in results) + arguments.margin
    text, patterns = testbench(module, results, cycles, arguments.seed)
    bench = os.path.join(arguments.work, "scan_shift_tb.sv")
    with open(bench, "w") as handle:
        handle.write(text)
    files.append(bench)
    say(f"shifting {cycles} cycles through {len(results)} chains (seed {arguments.seed})")
    lines = netlist_sim.simulate(TAG, arguments.work, files, "scan_shift_tb", arguments.timeout)

    # Judge
    failures = compare(lines, results, patterns, cycles)
    elapsed = time.time() - start
    if failures:
        fail(f"{failures} of {len(results)} chains of {arguments.level} do not shift, in {elapsed:.0f} s")
    say(f"PASS, all {len(results)} chains of {arguments.level} shift, in {elapsed:.0f} s")


if __name__ == "__main__":
    main()
