# Derived design descriptions

import argparse
import json
import sys


def with_sources(path, source):
    if not source or not path.startswith(("rtl/", "tb/", "model/", "tests/")):
        return path
    return "%s/%s" % (source, path)


def derive(base, source, period, sdc):
    design = json.loads(json.dumps(base))
    design["files"] = [with_sources(path, source) for path in design["files"]]
    design["model"] = with_sources(design["model"], source)
    bench = design["bench"]
    bench["files"] = [with_sources(path, source) for path in bench["files"]]
    bench["data"] = [with_sources(path, source) for path in bench["data"]]

    # Point every bench run at the generated cases of the patched copy
    if source:
        bench["plusargs"] = ["%s +cases=%s/tests/cases" % (run, source) for run in bench["plusargs"]]

    # Clock and constraints of the grade
    if period is not None:
        for clock in design["clocks"]:
            if clock["port"] == "clk":
                clock["period_ns"] = period
                clock["target_ns"] = period
    if sdc:
        design["flow"]["sdc"] = sdc
    return design


def main():
    parser = argparse.ArgumentParser(description="Write a design description from the one it derives from")
    parser.add_argument("--base", required=True, help="design description to derive from")
    parser.add_argument("--source", help="folder that holds the patched copy of rtl/, tb/, model/ and tests/")
    parser.add_argument("--period", type=float, help="period of clk in ns")
    parser.add_argument("--sdc", action="append", help="constraint file of the flow, once a file")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    with open(args.base) as handle:
        base = json.load(handle)
    design = derive(base, args.source, args.period, args.sdc)
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=1)
        handle.write("\n")
    print("design_json: wrote %s from %s" % (args.out, args.base))
    return 0


if __name__ == "__main__":
    sys.exit(main())
