"""Scale the capacitance of a SPEF file"""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("factor", type=float)
    args = parser.parse_args()

    nets = 0
    capacitors = 0
    section = None
    with open(args.source) as source, open(args.target, "w") as target:
        for line in source:
            fields = line.split()

            # Net totals and the capacitors of each net's *CAP section
            if fields and fields[0] == "*D_NET":
                fields[2] = "%.6g" % (float(fields[2]) * args.factor)
                line = " ".join(fields) + "\n"
                nets += 1
            elif fields and fields[0].startswith("*"):
                section = fields[0]
            elif section == "*CAP" and len(fields) in (3, 4):
                fields[-1] = "%.6g" % (float(fields[-1]) * args.factor)
                line = " ".join(fields) + "\n"
                capacitors += 1
            target.write(line)
    if nets == 0:
        raise SystemExit("scale_spef: no net in " + args.source)
    print("scale_spef: %d nets, %d capacitors times %g" % (nets, capacitors, args.factor))


if __name__ == "__main__":
    sys.exit(main())
