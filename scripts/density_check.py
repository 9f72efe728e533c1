"""Density check of a level's GDS with the kit's density deck.

Sign-off's DRC leaves density out, so this check runs the kit's density
rule deck (global and 800 um window rules of Activ, GatPoly, Metal1 to
Metal5, TopMetal1 and TopMetal2) in KLayout on the final GDS and fails on
any marker. It also fails when KLayout fails or times out, when the report
database is missing or cannot be read, or when the log does not give the
density of every layer.

    python3 scripts/density_check.py --gds final.gds --top lmm_top --work DIR
"""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        print("density: FAIL, PDK_ROOT is not set")
        return 1
    deck = os.path.join(pdk, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks", "density.drc")
    for path in (deck, args.gds):
        if not os.path.isfile(path):
            print("density: FAIL, %s is missing" % path)
            return 1
    # The deck places relative paths beside the layout, so every path is
    # made absolute
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    report = os.path.join(work, "density.lyrdb")
    log = os.path.join(work, "density.log")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", "input=" + os.path.abspath(args.gds), "-rd", "topcell=" + args.top,
               "-rd", "report=" + report, "-rd", "log=" + log]
    print("density: " + " ".join(command), flush=True)
    try:
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                             timeout=args.timeout)
    except subprocess.TimeoutExpired:
        print("density: FAIL, the deck did not end within %d s" % args.timeout)
        return 1
    with open(os.path.join(work, "klayout.log"), "w") as handle:
        handle.write(run.stdout)
    if run.returncode != 0:
        print(run.stdout[-2000:])
        print("density: FAIL, KLayout exited with %d" % run.returncode)
        return 1

    # The density of each layer, as the deck prints it
    found = {}
    for line in run.stdout.splitlines():
        match = re.search(r"(\w+)\s+Density % =\s*([0-9.]+)%\s+\[(.*)\]", line)
        if match:
            found[match.group(1)] = (float(match.group(2)), match.group(3))
    status = 0
    for layer in LAYERS:
        if layer not in found:
            print("density: FAIL, the deck's log gives no density for %s" % layer)
            status = 1
        else:
            value, limits = found[layer]
            print("density: %-9s %6.2f%%  [%s]" % (layer, value, limits))

    # Every marker in the report database fails the check
    if not os.path.isfile(report):
        print("density: FAIL, the deck wrote no report database")
        return 1
    try:
        root = ET.parse(report).getroot()
    except ET.ParseError as error:
        print("density: FAIL, the report database cannot be read: %s" % error)
        return 1
    markers = {}
    for item in root.iter("item"):
        category = item.findtext("category", default="?").strip("'")
        markers[category] = markers.get(category, 0) + 1
    for category in sorted(markers):
        print("density: FAIL  %s: %d marker(s)" % (category, markers[category]))
        status = 1
    if status == 0:
        print("density: PASS, no marker in %s" % args.top)
    return status


if __name__ == "__main__":
    sys.exit(main())
