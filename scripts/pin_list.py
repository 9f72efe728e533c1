# Signal pins of a layout

import argparse
import re
import sys

PIN_START = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)$")
LAYER = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


# Read every signal pin of a DEF as name -> list of (layer, x1, y1, x2, y2, status)
def read_pins(path):
    pins = {}
    in_pins = False
    entry = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("PINS "):
                in_pins = True
                continue
            if line.startswith("END PINS"):
                break
            if not in_pins:
                continue
            started = PIN_START.match(line)
            if started:
                entry = {"name": started.group(1), "special": "SPECIAL" in line, "boxes": [], "text": line}
                pins.setdefault(entry["name"], [])
            elif entry is None:
                raise ValueError("pin_list: unparsed line in PINS of %s: %s" % (path, line.strip()))
            else:
                entry["text"] += line
            if entry is not None and line.rstrip().endswith(";"):
                if not entry["special"] and "USE POWER" not in entry["text"] and "USE GROUND" not in entry["text"]:
                    pins[entry["name"]].extend(place_boxes(entry, path))
                else:
                    del pins[entry["name"]]
                entry = None
    if not in_pins:
        raise ValueError("pin_list: %s has no PINS section" % path)
    return pins


# Boxes of one pin's ports, moved to their placement
def place_boxes(entry, path):
    boxes = []
    for port in entry["text"].split("+ PORT")[1:]:
        layers = LAYER.findall(port)
        placement = PLACEMENT.search(port)
        if not layers or not placement:
            raise ValueError("pin_list: pin %s in %s has a port without a layer or a placement" % (entry["name"], path))
        status, x, y, orientation = placement.groups()
        if orientation != "N":
            raise ValueError("pin_list: pin %s in %s is placed %s, which this script does not turn" %
                             (entry["name"], path, orientation))
        for layer, x1, y1, x2, y2 in layers:
            boxes.append((layer, int(x1) + int(x), int(y1) + int(y), int(x2) + int(x), int(y2) + int(y), status))
    if not boxes and "+ PORT" not in entry["text"]:
        layers = LAYER.findall(entry["text"])
        placement = PLACEMENT.search(entry["text"])
        if not layers or not placement:
            raise ValueError("pin_list: pin %s in %s is not placed" % (entry["name"], path))
        status, x, y, orientation = placement.groups()
        if orientation != "N":
            raise ValueError("pin_list: pin %s in %s is placed %s, which this script does not turn" %
                             (entry["name"], path, orientation))
        for layer, x1, y1, x2, y2 in layers:
            boxes.append((layer, int(x1) + int(x), int(y1) + int(y), int(x2) + int(x), int(y2) + int(y), status))
    return boxes


def table_lines(pins):
    for name in sorted(pins):
        for layer, x1, y1, x2, y2, status in sorted(pins[name]):
            yield "%s\t%s\t%d\t%d\t%d\t%d\t%s" % (name, layer, x1, y1, x2, y2, status)


# Write the table that a later layout is compared with
def write_table(args):
    pins = read_pins(args.def_file)
    with open(args.out, "w") as handle:
        handle.write("# Signal pins of %s, written by scripts/pin_list.py from %s\n" % (args.level, args.origin))
        handle.write("# name\tlayer\tx1\ty1\tx2\ty2\tstatus, in database units\n")
        for line in table_lines(pins):
            handle.write(line + "\n")
    print("pin_list: wrote %d pins of %s to %s" % (len(pins), args.level, args.out))
    return 0


# Write the floorplan's pin placement as a Tcl list
def write_tcl(args):
    pins = read_pins(args.def_file)
    with open(args.out, "w") as handle:
        handle.write("# %s pins as %s placed them\n" % (args.level, args.origin))
        handle.write("# Written by scripts/pin_list.py; name, layer, box in database units, status\n")
        handle.write("set frozen_pins {\n")
        for line in table_lines(pins):
            handle.write("    {%s}\n" % line.replace("\t", " "))
        handle.write("}\n")
    print("pin_list: wrote %d pins of %s to %s" % (len(pins), args.level, args.out))
    return 0


# Compare a layout's pins with a table, pin for pin and box for box
def compare(args):
    pins = read_pins(args.def_file)
    expected = []
    with open(args.table) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            if len(line.rstrip("\n").split("\t")) != 7:
                print("pin_list: FAIL, unparsed line in %s: %s" % (args.table, line.strip()))
                return 1
            expected.append(line.rstrip("\n"))
    found = list(table_lines(pins))
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    for line in missing[:20]:
        print("pin_list: expected, not found: %s" % line)
    for line in extra[:20]:
        print("pin_list: found, not expected: %s" % line)
    if missing or extra or len(found) != len(expected):
        print("pin_list: FAIL, %d pin boxes of %s differ from %s (%d missing, %d extra)" %
              (len(missing) + len(extra), args.def_file, args.table, len(missing), len(extra)))
        return 1
    print("pin_list: PASS, all %d pin boxes of %d pins of %s equal %s" % (len(found), len(pins), args.def_file, args.table))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Write or compare the signal pins of a DEF")
    commands = parser.add_subparsers(dest="command", required=True)
    table = commands.add_parser("table", help="write a table of the pins")
    tcl = commands.add_parser("tcl", help="write the pins as a Tcl list for the floorplan")
    for command in (table, tcl):
        command.add_argument("--def", dest="def_file", required=True)
        command.add_argument("--level", required=True)
        command.add_argument("--origin", required=True, help="run and stage that the DEF comes from")
        command.add_argument("--out", required=True)
    check = commands.add_parser("compare", help="compare a DEF's pins with a table")
    check.add_argument("--def", dest="def_file", required=True)
    check.add_argument("--table", required=True)
    args = parser.parse_args()
    try:
        return {"table": write_table, "tcl": write_tcl, "compare": compare}[args.command](args)
    except (OSError, ValueError) as error:
        print("pin_list: FAIL, %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
