"""Give a pin the obstructions that are its own wire"""

import re
import sys

# A block's abstract writes the wire that leads into an edge pin as an
# obstruction on the pin's layer. The top's router then sees a netless
# shape over the pin and left spacing markers where it joined such pins.
# Each obstruction that overlaps a pin shape on its layer and spans the
# pin's width, or lies within it, is metal of the pin's own net, so it moves
# from the obstructions into the pin's port.

RECT = re.compile(r"^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;\s*$")
LAYER = re.compile(r"^\s*LAYER (\S+) ;\s*$")


def spans(low, high, pin_low, pin_high):
    """One range holds the other."""
    return (pin_low <= low and high <= pin_high) or (low <= pin_low and pin_high <= high)


def same_wire(obstruction, pin):
    ox1, oy1, ox2, oy2 = obstruction
    px1, py1, px2, py2 = pin
    if ox2 <= px1 or px2 <= ox1 or oy2 <= py1 or py2 <= oy1:
        return False
    return spans(oy1, oy2, py1, py2) or spans(ox1, ox2, px1, px2)


def main():
    path = sys.argv[1]
    lines = open(path).read().split("\n")

    # Signal pin shapes by layer, with each shape's line; supply pins keep
    # their shapes as they are
    pins = []
    name = None
    layer = None
    section = None
    for index, line in enumerate(lines):
        stripped = line.strip()
        if stripped.startswith("PIN "):
            name = stripped.split()[1]
            section = "pin"
        elif stripped == "OBS":
            section = "obs"
        elif section == "pin" and stripped in ("USE POWER ;", "USE GROUND ;"):
            name = None
        elif section == "pin" and stripped == "END":
            name = None
        match = LAYER.match(line)
        if match:
            layer = match.group(1)
        match = RECT.match(line)
        if match and section == "pin" and name is not None:
            pins.append((name, layer, tuple(float(v) for v in match.groups()), index))

    # Obstructions that are a pin's own wire
    moved = {}
    keep = []
    layer = None
    section = None
    for index, line in enumerate(lines):
        stripped = line.strip()
        if stripped == "OBS":
            section = "obs"
        elif stripped.startswith("PIN ") or stripped.startswith("END "):
            section = None if stripped.startswith("PIN ") else section
        match = LAYER.match(line)
        if match:
            layer = match.group(1)
        match = RECT.match(line)
        if match and section == "obs":
            box = tuple(float(v) for v in match.groups())
            owners = [pin for pin in pins if pin[1] == layer and same_wire(box, pin[2])]
            if len({pin[0] for pin in owners}) == 1:
                moved.setdefault(owners[0][3], []).append(line)
                continue
        keep.append((index, line))

    # Write each moved shape after its pin's shape
    output = []
    for index, line in keep:
        output.append(line)
        output.extend(moved.get(index, []))
    open(path, "w").write("\n".join(output))
    print("abstract_pins: %d obstructions moved into %d pins" % (sum(len(v) for v in moved.values()), len(moved)))


if __name__ == "__main__":
    sys.exit(main())
