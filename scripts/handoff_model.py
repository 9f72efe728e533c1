# Timing model error at the ports

import argparse
import csv
import os
import re
import sys

TAG = "handoff_model"
# Checks of an input and of an output, and the side of the clock edge each
# lies on
CHECKS = {"setup": "late", "hold": "early", "late": "late", "early": "early"}
NAMES = {"setup": "input setup", "hold": "input hold", "late": "clock to output, max",
         "early": "clock to output, min"}


def say(text):
    print(f"{TAG}: {text}", flush=True)


# Port checks of one session: {(port, check): (slack, period)}
def read_checks(path):
    if not os.path.isfile(path):
        return None, f"{path} is missing"
    found = {}
    with open(path) as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        for row in reader:
            try:
                slack = None if row["slack_ns"] == "none" else float(row["slack_ns"])
                period = None if row["period_ns"] == "none" else float(row["period_ns"])
                found[(row["port"], row["check"])] = (slack, period)
            except (KeyError, TypeError, ValueError):
                return None, f"unparsed line in {path}: {row}"
    if not found:
        return None, f"{path} holds no port checks"
    return found, ""


# A port's setup, hold or clock-to-output time from its slack, with the
# port's delay at 0
def port_time(check, slack, period):
    if check == "setup" or check == "late":
        return period - slack
    if check == "hold":
        return -slack
    return slack


# Ports that share the first word of their name
def group(port):
    word = re.split(r"[_\[]", port)[0]
    return f"{word}_*" if word != port else port


# Rows as text in aligned columns
def columns(rows):
    widths = [max(len(str(row[index])) for row in rows) for index in range(len(rows[0]))]
    return "".join("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip() + "\n"
                   for row in rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="folder of the port checks of both sessions")
    parser.add_argument("--levels", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--hold-ps", type=float, default=50.0, help="tolerance of early checks")
    parser.add_argument("--percent", type=float, default=2.0, help="tolerance of late checks, of the period")
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    faults = []
    misses = []
    rows = []
    for level in args.levels.split():
        for corner in args.corners.split():
            layout, problem = read_checks(os.path.join(args.work, f"{level}_layout_{corner}.tsv"))
            if layout is None:
                faults.append(f"FAIL  {level} {corner}: {problem}")
                continue
            model, problem = read_checks(os.path.join(args.work, f"{level}_model_{corner}.tsv"))
            if model is None:
                faults.append(f"FAIL  {level} {corner}: {problem}")
                continue
            if set(layout) != set(model):
                faults.append(f"FAIL  {level} {corner}: the sessions timed different ports")
                continue

            # Error of each port and check, model less layout
            worst = {}
            counts = {}
            missed = set()
            for (port, check), (layout_slack, period) in sorted(layout.items()):
                model_slack, model_period = model[(port, check)]
                key = (group(port), check)
                if layout_slack is None and model_slack is None:
                    continue
                counts[key] = counts.get(key, 0) + 1
                if layout_slack is None or model_slack is None:
                    side = "model" if model_slack is None else "layout"
                    misses.append(f"MISS  {level} {corner} {port} {NAMES[check]}: no path in the {side}")
                    missed.add(key)
                    worst.setdefault(key, None)
                    continue
                if period is None or model_period != period:
                    faults.append(f"FAIL  {level} {corner} {port} {NAMES[check]}: the path ends on no clock or "
                                  "on another clock in the model")
                    continue
                layout_time = port_time(check, layout_slack, period)
                model_time = port_time(check, model_slack, period)
                error = model_time - layout_time
                tolerance = period * args.percent / 100 if CHECKS[check] == "late" else args.hold_ps / 1000
                if abs(error) > tolerance:
                    missed.add(key)
                    misses.append(f"MISS  {level} {corner} {port} {NAMES[check]}: model {model_time:.3f} ns, "
                                  f"layout {layout_time:.3f} ns, {error * 1000:+.0f} ps against {tolerance * 1000:.0f}")
                if worst.get(key) is None or abs(error) > abs(worst[key][0]):
                    worst[key] = (error, port, layout_time, model_time, tolerance)
            say(f"{level} at {corner}: {sum(counts.values())} port checks compared")
            for key in sorted(worst):
                if worst[key] is None:
                    rows.append((level, corner, key[0], NAMES[key[1]], counts[key], "-", "-", "-", "-", "-", "MISS"))
                    continue
                error, port, layout_time, model_time, tolerance = worst[key]
                result = "MISS" if key in missed else "pass"
                rows.append((level, corner, key[0], NAMES[key[1]], counts[key], port, f"{layout_time:.3f}",
                             f"{model_time:.3f}", f"{error * 1000:+.0f}", f"{tolerance * 1000:.0f}", result))

    # Worst error of each group and check at each corner, the worst port of
    # each, then every miss
    corners = args.corners.split()
    matrix = {}
    for level, corner, ports, check, _, _, _, _, error, _, result in rows:
        text = error if result == "pass" else f"{error} miss"
        matrix.setdefault((level, ports, check), {})[corner] = text
    summary = [("level", "ports", "check") + tuple(f"{corner}_ps" for corner in corners)]
    for key in sorted(matrix):
        summary.append(key + tuple(matrix[key].get(corner, "-") for corner in corners))
    header = ("level", "corner", "ports", "check", "count", "worst_port", "layout_ns", "model_ns", "error_ps",
              "tolerance_ps", "result")
    table = columns(summary) + "\n" + columns([header] + rows)
    os.makedirs(os.path.dirname(os.path.abspath(args.table)), exist_ok=True)
    with open(args.table, "w") as out:
        out.write(table)
        out.write("".join(line + "\n" for line in faults + misses))
    print(table, end="")
    listed = faults + misses
    for line in listed[:20]:
        say(line)
    if len(listed) > 20:
        say(f"{len(listed) - 20} more in {args.table}")

    if faults:
        say(f"FAIL, {len(faults)} faults stopped the comparison")
        return 1
    if misses:
        say(f"FAIL, {len(misses)} port checks of the models are beyond the tolerance or have no path")
        return 1
    say("PASS, every port check of the models is within the tolerance")
    return 0


if __name__ == "__main__":
    sys.exit(main())
