# Final DEF with one placement moved

import sys

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().split("\n")

# Move the first placed component one database unit east
changed = None
for index, line in enumerate(lines):
    fields = line.split()
    if "PLACED" in fields:
        at = fields.index("PLACED")
        if fields[at + 1] == "(" and fields[at + 2].lstrip("-").isdigit():
            fields[at + 2] = str(int(fields[at + 2]) + 1)
            indent = line[:len(line) - len(line.lstrip())]
            lines[index] = indent + " ".join(fields)
            changed = fields[1]
            break
if changed is None:
    sys.exit(f"make_bad: no placed component in {source}")

# Write the faulty DEF
with open(target, "w") as handle:
    handle.write("\n".join(lines))
print(f"make_bad: {changed} moved one unit east in {target}")
