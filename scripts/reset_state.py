# Control outputs after reset

import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist
import netlist_sim

TAG = "reset_state"
CONTROLS = {
    "lmm_tile": ["cost_valid", "cost_first", "cost_last"],
    "lmm_top": ["patch_tready", "strip_tready", "result_valid", "apb_pready", "apb_pslverr", "irq"],
}
# Clock periods in ns, of which --clk-period sets the core clock's
PERIODS = {"clk": 7.518, "pclk": 20.0}

# Reset for eight pclk periods, twice the specification's minimum length
RESET_NS = 160.0
MINIMUM_RESET_NS = 80.0


def say(text):
    netlist_sim.say(TAG, text)


def fail(text):
    say(f"FAIL, {text}")
    sys.exit(1)


def testbench(module, controls, cycles, periods):
    # Hold every input at 0, reset, run, and print the controls each cycle
    names = {name for name, _ in module.port_list}
    clocks = [clock for clock in periods if clock in names]
    resets = [reset for reset in ("rst_n", "presetn") if reset in names]
    clock_lines = "\n".join(f"    always #{periods[clock] / 2} {clock} = ~{clock};" for clock in clocks)
    reset_low = " ".join(f"{reset} = 1'b0;" for reset in resets)
    reset_high = " ".join(f"{reset} = 1'b1;" for reset in resets)
    vector = ", ".join(controls)
    return f"""// Reset state testbench, written by scripts/reset_state.py
`timescale 1ns/1ps
module reset_state_tb;
{netlist_sim.declarations(module, {})}

{netlist_sim.instance(module, "dut")}

    // Clocks
{clock_lines}

    // Reset, then run with the inputs held
    initial begin
        {reset_low}
        #{RESET_NS};
        {reset_high}
        repeat ({cycles}) @(posedge clk);
        $display("run done");
        $finish;
    end

    // Sample the controls between clock edges
    initial begin
        #{MINIMUM_RESET_NS};
        for (int sample = 0; ; sample++) begin
            @(negedge clk);
            $display("sample %0d %b %b", sample, rst_n, {{{vector}}});
        end
    end
endmodule
"""


def judge(lines, controls, cycles):
    # Check that every sample is 0 or 1 on every control
    samples = []
    for line in lines:
        text = line.strip()
        match = re.fullmatch(r"sample (\d+) ([01]) ([01xzXZ]+)", text)
        if match:
            if len(match.group(3)) != len(controls):
                fail(f"sample of {len(match.group(3))} bits, expected {len(controls)}: {text}")
            phase = "in reset" if match.group(2) == "0" else "after release"
            samples.append((f"sample {match.group(1)} {phase}", match.group(3)))
        elif text.startswith("sample"):
            fail(f"sample line not understood: {text}")
    if "run done" not in [line.strip() for line in lines]:
        fail("the testbench did not finish its run")
    if len(samples) < cycles:
        fail(f"{len(samples)} samples, expected at least {cycles}")
    unknown = 0
    for index, control in enumerate(controls):
        bad = [(label, bits[index]) for label, bits in samples if bits[index] not in "01"]
        values = sorted({bits[index] for _, bits in samples})
        if bad:
            unknown += 1
            say(f"{control}: FAIL, {len(bad)} of {len(samples)} samples unknown, first {bad[0][1]} at {bad[0][0]}")
        else:
            say(f"{control}: pass, {len(samples)} samples, values {' '.join(values)}")
    return unknown


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tile-netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--cycles", type=int, default=400)
    parser.add_argument("--clk-period", type=float, default=PERIODS["clk"])
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    start = time.time()
    if arguments.clk_period <= 0:
        fail(f"clk period {arguments.clk_period} ns is not positive")
    periods = dict(PERIODS, clk=arguments.clk_period)

    # Read the netlist
    if arguments.level not in CONTROLS:
        fail(f"no control outputs listed for {arguments.level}")
    if not os.path.isfile(arguments.netlist):
        fail(f"missing netlist {arguments.netlist}")
    try:
        modules = netlist.parse(arguments.netlist)
    except netlist.NetlistError as error:
        fail(str(error))
    if arguments.level not in modules:
        fail(f"{arguments.netlist} holds no module {arguments.level}")
    module = modules[arguments.level]
    say(f"read {arguments.level} from {arguments.netlist}: {len(module.instances)} instances")
    controls = CONTROLS[arguments.level]
    missing = [control for control in controls if control not in module.ports]
    if missing:
        fail(f"{arguments.level} has no port {' '.join(missing)}")

    # Write and run the testbench
    files = list(arguments.models)
    if arguments.tile_netlist:
        files.append(arguments.tile_netlist)
    files.append(arguments.netlist)
    bench = os.path.join(arguments.work, "reset_state_tb.sv")
    with open(bench, "w") as handle:
        handle.write(testbench(module, controls, arguments.cycles, periods))
    files.append(bench)
    say(f"reset for {RESET_NS:.0f} ns, then {arguments.cycles} clk cycles of {periods['clk']} ns with every other input at 0")
    lines = netlist_sim.simulate(TAG, arguments.work, files, "reset_state_tb", arguments.timeout)

    # Judge
    unknown = judge(lines, controls, arguments.cycles)
    elapsed = time.time() - start
    if unknown:
        fail(f"{unknown} control outputs of {arguments.level} are unknown after reset, in {elapsed:.0f} s")
    say(f"PASS, every control output of {arguments.level} is known after reset, in {elapsed:.0f} s")


if __name__ == "__main__":
    main()
