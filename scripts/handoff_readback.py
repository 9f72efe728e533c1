# Hand-off readback against sign-off

import argparse
import hashlib
import json
import os
import re
import sys

TAG = "handoff_readback"
FIGURES = ("sdc_messages", "unannotated_loads", "setup_ns", "hold_ns")


def say(text):
    print(f"{TAG}: {text}", flush=True)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Figures of one readback session, or the reason why there are none
def read_figures(path):
    if not os.path.isfile(path):
        return None, "the readback wrote no figures"
    figures = {}
    for line in open(path):
        parts = line.split()
        if len(parts) != 2:
            return None, f"unparsed line in {path}: {line.strip()}"
        figures[parts[0]] = parts[1]
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        return None, f"the readback gave no {', '.join(missing)}"
    try:
        return {name: float(figures[name]) for name in FIGURES}, ""
    except ValueError:
        return None, f"unparsed figure in {path}"


# Name and period of the first clock that the hand-off constraints create
def main_clock(path):
    if not os.path.isfile(path):
        return None, None
    match = re.search(r"^create_clock -name (\S+) .*-period (\S+)", open(path).read(), re.M)
    return (match.group(1), float(match.group(2))) if match else (None, None)


# Layouts, block views and constraints that sign-off read, against those
# of this build and of the hand-off
def stale_inputs(report, source, sources, constraints, build):
    faults = []
    own = 0
    names = "|".join(re.escape(name) for name in sorted(set(sources)))
    read = {}
    for key, digest in report.get("inputs", {}).items():
        if re.search(r"(?:^|/)constraints/[^/]+\.sdc$", key):
            read[key] = digest
            continue
        match = re.search(rf"(?:^|/)(({names})/(?:final\.(?:def|gds)|views/[^/]+))$", key)
        if not match:
            continue
        path = os.path.join(build, match.group(1))
        own += match.group(2) == source and "/final." in match.group(1)
        if not os.path.isfile(path):
            faults.append(f"{path} is missing")
        elif sha256(path) != digest:
            faults.append(f"{path} differs from the file that sign-off read")
    if own < 2:
        faults.append(f"sign-off's report names no final.def and final.gds of {source}")

    # Constraints: the same files, each as sign-off read it
    for path in constraints:
        keys = [key for key in read if key == path or path.endswith("/" + key) or key.endswith("/" + path)]
        if not keys:
            faults.append(f"sign-off did not read {path}")
        elif not os.path.isfile(path):
            faults.append(f"{path} is missing")
        elif sha256(path) != read[keys[0]]:
            faults.append(f"{path} differs from the file that sign-off read")
        for key in keys:
            del read[key]
    for key in sorted(read):
        faults.append(f"sign-off read {key}, which the hand-off's constraints leave out")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--figures", required=True, help="folder of the readback figures")
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--signoff", required=True, help="folder of sign-off's runs, one folder a level")
    parser.add_argument("--build", required=True)
    parser.add_argument("--levels", required=True)
    parser.add_argument("--source", action="append", default=[],
                        help="LEVEL=FOLDER, the build folder and sign-off run of a level, else its own name")
    parser.add_argument("--sdc", action="append", default=[],
                        help="LEVEL=FILE, a constraints file of a level, in the order read")
    parser.add_argument("--design", action="append", default=[],
                        help="LEVEL=MODULE, the module that names a level's hand-off files, else the level's name")
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corners", required=True, help="CORNER=SIGNOFF_NAME pairs")
    parser.add_argument("--percent", type=float, default=2.0, help="tolerance in percent of the period")
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    corners = dict(pair.split("=", 1) for pair in args.corners.split())
    levels = args.levels.split()
    sources = {level: level for level in levels}
    sources.update(pair.split("=", 1) for pair in args.source)
    designs = {level: level for level in levels}
    designs.update(pair.split("=", 1) for pair in args.design)
    constraints = {level: [] for level in levels}
    for pair in args.sdc:
        level, path = pair.split("=", 1)
        constraints.setdefault(level, []).append(path)
    rows = []
    faults = []

    for level in levels:
        # Sign-off's run of this level's source, and the layout and
        # constraints it judged
        source = sources[level]
        report_path = os.path.join(args.signoff, source, "report.json")
        try:
            report = json.load(open(report_path))
        except (OSError, ValueError):
            faults.append(f"FAIL  {level}: sign-off's report {report_path} is missing or unreadable")
            continue
        if not constraints[level]:
            faults.append(f"FAIL  {level}: no constraints were given for the level")
        for fault in stale_inputs(report, source, [sources[name] for name in levels], constraints[level], args.build):
            faults.append(f"FAIL  {level}: {fault}")
        say(f"{level}: sign-off's run {source} gave {report.get('verdict', 'no verdict')}, "
            f"with {' and '.join(constraints[level]) or 'no constraints'}")
        signoff = report.get("figures", {})

        for mode in args.modes.split():
            clock, period = main_clock(os.path.join(args.handoff, level, f"{designs[level]}_{mode}.sdc"))
            if period is None:
                faults.append(f"FAIL  {level} {mode}: the hand-off constraints give no clock period")
                continue

            # The main mode's clock as sign-off timed it, so that a level's
            # folder cannot hold another grade's constraints
            if mode == args.modes.split()[0]:
                key = f"period_{clock}_ns"
                if key not in signoff:
                    faults.append(f"FAIL  {level} {mode}: sign-off's report has no {key}")
                elif abs(signoff[key] - period) > 0.0005:
                    faults.append(f"FAIL  {level} {mode}: the hand-off constraints give {clock} a period of "
                                  f"{period:.3f} ns, and sign-off timed it at {signoff[key]:.3f} ns")
            tolerance = period * args.percent / 100
            for corner, name in corners.items():
                figures, problem = read_figures(os.path.join(args.figures, f"{level}_{mode}_{corner}.txt"))
                if figures is None:
                    faults.append(f"FAIL  {level} {mode} {corner}: {problem}")
                    continue
                if figures["sdc_messages"]:
                    faults.append(f"FAIL  {level} {mode} {corner}: reading the hand-off constraints gave "
                                  f"{int(figures['sdc_messages'])} warnings or errors")
                if figures["unannotated_loads"]:
                    faults.append(f"FAIL  {level} {mode} {corner}: {int(figures['unannotated_loads'])} loaded nets "
                                  "have no parasitics in the hand-off SPEF")
                for check in ("setup", "hold"):
                    key = f"{check}_slack_{mode}_{name}_ns"
                    readback = figures[f"{check}_ns"]
                    if key not in signoff:
                        rows.append((level, mode, corner, period, tolerance, check, None, readback, None, "FAIL"))
                        faults.append(f"FAIL  {level} {mode} {corner} {check}: sign-off's report has no {key}")
                        continue
                    difference = readback - signoff[key]
                    result = "pass" if abs(difference) <= tolerance else "FAIL"
                    rows.append((level, mode, corner, period, tolerance, check, signoff[key], readback, difference,
                                 result))
                    if result == "FAIL":
                        faults.append(f"FAIL  {level} {mode} {corner} {check}: hand-off {readback:.3f} ns against "
                                      f"sign-off {signoff[key]:.3f} ns, {abs(difference) * 1000:.1f} ps apart, "
                                      f"more than {tolerance * 1000:.0f} ps")

    # Table of every comparison
    header = ("level", "mode", "corner", "period_ns", "tolerance_ps", "check", "signoff_ns", "handoff_ns",
              "difference_ps", "result")
    lines = ["  ".join(f"{text:<13}" for text in header).rstrip()]
    for level, mode, corner, period, tolerance, check, signed, readback, difference, result in rows:
        cells = (level, mode, corner, f"{period:.3f}", f"{tolerance * 1000:.0f}", check,
                 "missing" if signed is None else f"{signed:.6f}", f"{readback:.6f}",
                 "-" if difference is None else f"{difference * 1000:+.1f}", result)
        lines.append("  ".join(f"{text:<13}" for text in cells).rstrip())
    table = "\n".join(lines) + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(args.table)), exist_ok=True)
    with open(args.table, "w") as out:
        out.write(table)
        out.write("".join(fault + "\n" for fault in faults))
    print(table, end="")

    expected = len(args.levels.split()) * len(args.modes.split()) * len(corners) * 2
    for fault in faults:
        say(fault)
    if faults or len(rows) != expected:
        say(f"FAIL, {len(faults)} faults; {sum(row[-1] == 'pass' for row in rows)} of {expected} slacks agree "
            f"with sign-off within {args.percent:g}% of the period")
        return 1
    say(f"PASS, all {expected} slacks agree with sign-off within {args.percent:g}% of the period")
    return 0


if __name__ == "__main__":
    sys.exit(main())
