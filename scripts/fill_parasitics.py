"""Table of the fill's effect on parasitics and slack"""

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


def main():
    work = sys.argv[1]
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


if __name__ == "__main__":
    sys.exit(main())
