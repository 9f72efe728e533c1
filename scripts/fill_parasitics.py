"""The fill's effect on parasitics and slack, and its check"""

import argparse
import math
import re
import sys


def spef_capacitance(path):
    """Number of nets and their total capacitance, in the SPEF's unit."""
    nets = 0
    total = 0.0
    unit = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                unit = " ".join(line.split()[1:])
            match = re.match(r"\*D_NET \S+ (\S+)", line)
            if match:
                nets += 1
                total += float(match.group(1))
    if nets == 0 or unit is None:
        raise SystemExit("fill_parasitics: FAIL, %s holds no net or no capacitance unit" % path)
    return nets, total, unit


def figures(path):
    """Slack lines of one session's log."""
    found = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"fill_parasitics: figure (\S+) (\S+) (\S+) (\S+) (\S+)", line)
            if match:
                level, stage, corner, kind, slack = match.groups()
                found[(level, stage, corner, kind)] = float(slack)
    return found


def flat_figures(path):
    """Worst slack of each tile and group from a flat timing figures file."""
    found = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 4 and fields[0] in ("u_tile0", "u_tile1", "u_tile2", "u_tile3") and fields[3] != "none":
                found[(fields[0], fields[1], fields[2])] = float(fields[3])
    return found


def table(work):
    """Capacitance and slack without and with fill, side by side."""
    failures = 0
    print("fill_parasitics: capacitance of all nets, without and with fill")
    for level in ("lmm_tile", "lmm_top"):
        for corner in ("slow", "fast"):
            row = []
            for stage in ("eco", "final"):
                nets, total, unit = spef_capacitance("%s/%s_%s_%s.spef" % (work, level, stage, corner))
                row.append(total)
            print("  %s %s: %d nets, %.3f and %.3f, unit %s (%+.2f%%)"
                  % (level, corner, nets, row[0], row[1], unit, 100.0 * (row[1] - row[0]) / row[0]))
    print("fill_parasitics: worst slack (ns), without and with fill")
    for level in ("lmm_tile", "lmm_top"):
        for corner, kind in (("slow", "setup"), ("fast", "hold")):
            values = []
            for stage in ("eco", "final"):
                found = figures("%s/%s_%s_%s.log" % (work, level, stage, corner))
                key = (level, stage, corner, kind)
                if key not in found:
                    print("fill_parasitics: FAIL, no %s figure for %s %s at %s" % (kind, level, stage, corner))
                    failures += 1
                    values.append(None)
                else:
                    values.append(found[key])
            if None not in values:
                print("  %s %s at %s: %.3f and %.3f (%+.3f)" % (level, kind, corner, values[0], values[1], values[1] - values[0]))
    print("fill_parasitics: flat paths into each tile (ns), without and with fill")
    for corner, kind in (("slow", "setup"), ("fast", "hold")):
        before = flat_figures("%s/flat_eco_%s.txt" % (work, corner))
        after = flat_figures("%s/flat_final_%s.txt" % (work, corner))
        for tile in ("u_tile0", "u_tile1", "u_tile2", "u_tile3"):
            for group in ("stall", "broadcast", "map"):
                key = (tile, group, kind)
                if key not in before or key not in after:
                    print("fill_parasitics: FAIL, no flat %s figure for %s %s at %s" % (kind, tile, group, corner))
                    failures += 1
                    continue
                print("  %s %s %s at %s: %.3f and %.3f (%+.3f)"
                      % (tile, group, kind, corner, before[key], after[key], after[key] - before[key]))
    return 1 if failures else 0


def fill_count(path):
    """Number of boxes in a fill list."""
    with open(path) as handle:
        return sum(1 for line in handle if line.strip() and not line.startswith("#"))


def check(level, fill_list, logs):
    """Judge one level's sessions with fill: its database holds the whole
    fill list, and its worst setup at the slow corner and worst hold at the
    fast corner are there and positive."""
    failures = 0

    def fail(text):
        nonlocal failures
        print("fill_timing: FAIL  " + text, flush=True)
        failures += 1

    expected = fill_count(fill_list)
    print("fill_timing: %s, %d fill shapes in %s" % (level, expected, fill_list), flush=True)
    if expected == 0:
        fail("%s: the fill list %s holds no shape" % (level, fill_list))
    for (corner, kind), path in zip((("slow", "setup"), ("fast", "hold")), logs):
        print("fill_timing: reading the %s session at %s from %s" % (level, corner, path), flush=True)
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            fail("%s at %s: no session log, %s" % (level, corner, error))
            continue

        # Fill in the database
        match = re.search(r"^fill_parasitics: %s final at %s, (\d+) fill shapes in the database$"
                          % (level, corner), text, re.M)
        if not match:
            fail("%s at %s: no count of the fill in the database" % (level, corner))
        elif int(match.group(1)) != expected:
            fail("%s at %s: %s fill shapes in the database, and %d in the fill list"
                 % (level, corner, match.group(1), expected))
        else:
            print("fill_timing: pass  %s at %s: the database holds the %d fill shapes" % (level, corner, expected),
                  flush=True)
        if not re.search(r"^fill_parasitics: extraction took [0-9.]+ s$", text, re.M):
            fail("%s at %s: the extraction did not finish" % (level, corner))

        # Worst slack of the corner's kind
        prefix = "fill_parasitics: figure %s final %s %s " % (level, corner, kind)
        lines = [line for line in text.splitlines() if line.startswith(prefix)]
        if not lines:
            fail("%s %s at %s: no figure" % (level, kind, corner))
            continue
        if len(lines) > 1:
            fail("%s %s at %s: %d figures where one belongs" % (level, kind, corner, len(lines)))
            continue
        value = lines[0][len(prefix):].strip()
        try:
            slack = float(value)
        except ValueError:
            fail("%s %s at %s: figure '%s' not understood" % (level, kind, corner, value))
            continue
        if not math.isfinite(slack) or abs(slack) >= 1e10:
            fail("%s %s at %s: no constrained path (%s)" % (level, kind, corner, value))
        elif slack <= 0:
            fail("%s %s at %s: slack %.3f ns is not positive" % (level, kind, corner, slack))
        else:
            print("fill_timing: pass  %s %s at %s: slack %.3f ns with fill" % (level, kind, corner, slack), flush=True)

    if failures:
        print("fill_timing: FAIL, %d problems in %s" % (failures, level))
        return 1
    print("fill_timing: PASS, the worst setup and hold of %s with fill are positive" % level)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    table_command = commands.add_parser("table", help="compare the sessions without and with fill")
    table_command.add_argument("work", help="folder of the sessions' logs, SPEFs and flat figures")
    check_command = commands.add_parser("check", help="judge one level's sessions with fill")
    check_command.add_argument("level", choices=("lmm_tile", "lmm_top", "lmm_top_eco", "lmm_tile_150", "lmm_top_150"))
    check_command.add_argument("fill_list", help="the fill step's list of metal fill boxes")
    check_command.add_argument("slow_log", help="the session at the slow corner")
    check_command.add_argument("fast_log", help="the session at the fast corner")
    args = parser.parse_args()
    if args.command == "check":
        return check(args.level, args.fill_list, (args.slow_log, args.fast_log))
    return table(args.work)


if __name__ == "__main__":
    sys.exit(main())
