# Layout with one pin moved

import re
import sys


# Move the named pin's placement up by the given database units
def main():
    source, target, pin, shift = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
    moved = False
    inside = False
    with open(source) as handle, open(target, "w") as out:
        for line in handle:
            if re.match(r"^\s*-\s+%s\s+\+\s+NET" % re.escape(pin), line):
                inside = True
            elif inside:
                found = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if found:
                    line = line.replace(found.group(0), "+ %s ( %s %d )" % (found.group(1), found.group(2),
                                                                          int(found.group(3)) + shift))
                    moved = True
                    inside = False
            out.write(line)
    if not moved:
        print("make_bad: no placed pin %s in %s" % (pin, source))
        return 1
    print("make_bad: moved pin %s by %d database units into %s" % (pin, shift, target))
    return 0


if __name__ == "__main__":
    sys.exit(main())
