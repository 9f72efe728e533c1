# Netlist simulation runs

import os
import shlex
import subprocess
import sys
import time


def say(tag, text):
    print(f"{tag}: {text}", flush=True)


def declarations(module, driven):
    # Declare a testbench signal for every port, inputs at the given values
    lines = []
    for name, direction in module.port_list:
        width = ""
        if name in module.widths:
            msb, lsb = module.widths[name]
            width = f"[{msb}:{lsb}] "
        if direction == "input":
            lines.append(f"    logic {width}{name} = {driven.get(name, chr(39) + '0')};")
        else:
            lines.append(f"    wire {width}{name};")
    return "\n".join(lines)


def instance(module, name):
    # Connect every port by name
    ports = ",\n".join(f"        .{port}({port})" for port, _ in module.port_list)
    return f"    {module.name} {name} (\n{ports}\n    );"


def simulate(tag, workdir, files, top, timeout):
    # Run the simulator that make names, with its log in the work folder
    command = os.environ.get("SIM_NETLIST", "")
    if not command:
        say(tag, "FAIL, no simulator command (SIM_NETLIST is not set)")
        sys.exit(1)
    for path in files:
        if not os.path.isfile(path):
            say(tag, f"FAIL, missing file {path}")
            sys.exit(1)
    file_list = os.path.join(workdir, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    log_path = os.path.join(workdir, "sim.log")
    arguments = shlex.split(command) + ["-f", file_list, "--top", top]
    say(tag, f"simulating {len(files)} files, log in {log_path}")
    start = time.time()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(arguments, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        say(tag, f"FAIL, the simulation ran past {timeout} s")
        sys.exit(1)
    say(tag, f"simulation ended with code {result.returncode} after {time.time() - start:.0f} s")
    output = open(log_path, errors="replace").read()
    if result.returncode != 0:
        print(output[-3000:])
        say(tag, f"FAIL, the simulation exited with code {result.returncode}")
        sys.exit(1)
    return output.splitlines()
