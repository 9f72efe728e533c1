# Netlist workload for power analysis

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

TAG = "power_sim"

# Dump module beside the bench: the top's nets and each tile's, without the
# cells' inner nets, and the window's edges
DUMP = """// Activity dump of the netlist workload
module power_dump;
  timeunit 1ns;
  timeprecision 1ps;

  string path;

  initial begin
    if (!$value$plusargs("power_vcd=%s", path))
      path = "activity.vcd";
    $dumpfile(path);
    $dumpvars(1, lmm_top_tb.dut);
    $dumpvars(1, lmm_top_tb.dut.u_tile0);
    $dumpvars(1, lmm_top_tb.dut.u_tile1);
    $dumpvars(1, lmm_top_tb.dut.u_tile2);
    $dumpvars(1, lmm_top_tb.dut.u_tile3);
  end

  always @(lmm_top_tb.jobs_accepted)
    if (lmm_top_tb.jobs_accepted == 1)
      $display("power_window: first job accepted at %0.0f ps", $realtime * 1000.0);

  always @(lmm_top_tb.results_received)
    if (lmm_top_tb.results_received > 0)
      $display("power_window: result %0d at %0.0f ps", lmm_top_tb.results_received, $realtime * 1000.0);
endmodule
"""


def say(text):
    print(f"{TAG}: {text}", flush=True)


def fail(text):
    say(f"FAIL, {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--cases", required=True)
    parser.add_argument("--period", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    # Inputs that must exist
    command = os.environ.get("SIM_POWER", "")
    if not command:
        fail("no simulator command (SIM_POWER is not set)")
    files = list(arguments.models) + [arguments.tile_netlist, arguments.top_netlist, arguments.bench]
    for path in files + [arguments.cases]:
        if not os.path.exists(path):
            fail(f"missing input {path}")
    os.makedirs(arguments.work, exist_ok=True)

    # Write the dump module
    dump = os.path.join(arguments.work, "power_dump.sv")
    with open(dump, "w") as handle:
        handle.write(DUMP)
    files.append(dump)

    # Write the file list
    file_list = os.path.join(arguments.work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in files) + "\n")

    # Run the sustained workload with the dump module beside the bench
    vcd = os.path.join(arguments.work, "activity.vcd")
    log_path = os.path.join(arguments.work, "sim.log")
    run = shlex.split(command) + ["-f", file_list, "--top", "lmm_top_tb", "--top", "power_dump",
                                  "+test=workload", f"+cases={arguments.cases}",
                                  f"+period_ns={arguments.period}", f"+power_vcd={vcd}"]
    say(f"top {arguments.top_netlist}, tile {arguments.tile_netlist} in each tile")
    say(f"workload at clk {arguments.period} ns, cases {arguments.cases}, log in {log_path}")
    start = time.time()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(run, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the simulation ran past {arguments.timeout} s")
    say(f"simulation ended with code {result.returncode} after {time.time() - start:.0f} s")
    output = open(log_path, errors="replace").read()
    if result.returncode != 0 or "BENCH PASS" not in output:
        print(output[-3000:])
        fail("the workload did not pass on the netlist")
    for line in output.splitlines():
        if line.startswith("FIGURE") or "jobs accepted" in line:
            say(line.strip())

    # Take the window from the first accepted job to the last result
    first = re.search(r"power_window: first job accepted at (\d+) ps", output)
    results = re.findall(r"power_window: result (\d+) at (\d+) ps", output)
    if not first or not results:
        fail("the log gives no window edges")
    begin_ps = int(first.group(1))
    end_ps = int(results[-1][1])
    if end_ps <= begin_ps or not os.path.isfile(vcd):
        fail(f"no activity in the window {begin_ps} to {end_ps} ps")
    with open(os.path.join(arguments.work, "window.txt"), "w") as handle:
        handle.write(f"begin_ps {begin_ps}\nend_ps {end_ps}\nresults {len(results)}\n")
    cycles = (end_ps - begin_ps) / (float(arguments.period) * 1000)
    say(f"window {begin_ps} to {end_ps} ps, {cycles:.0f} clk cycles, {len(results)} results")
    say(f"activity in {vcd}, {os.path.getsize(vcd) / 1e9:.2f} GB")


if __name__ == "__main__":
    main()
