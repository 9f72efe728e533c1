# Fill list and session logs with a fault

import sys

mode, source, target = sys.argv[1], sys.argv[2], sys.argv[3]
if mode not in ("thin", "drop-hold", "negative-setup"):
    sys.exit(f"make_bad: unknown mode {mode}")
lines = open(source).read().splitlines()
kept = []
changed = 0

# Drop every other fill box, or the hold figure, or make the setup figure negative
boxes = 0
for line in lines:
    fields = line.split()
    if mode == "thin" and fields and not line.startswith("#"):
        boxes += 1
        if boxes % 2 == 0:
            changed += 1
            continue
    if mode == "drop-hold" and line.startswith("fill_parasitics: figure") and fields[-2] == "hold":
        changed += 1
        continue
    if mode == "negative-setup" and line.startswith("fill_parasitics: figure") and fields[-2] == "setup":
        line = " ".join(fields[:-1] + ["-0.012"])
        changed += 1
    kept.append(line)

# Write the faulty file
if not changed:
    sys.exit(f"make_bad: {source} has no line that {mode} changes")
open(target, "w").write("\n".join(kept) + "\n")
print(f"make_bad: {mode} changed {changed} lines of {source} into {target}")
