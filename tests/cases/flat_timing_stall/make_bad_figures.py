# Flat timing figures with a fault

import sys

mode, source, target = sys.argv[1], sys.argv[2], sys.argv[3]
if mode not in ("drop-tile", "cut", "garble", "negative", "negative-scan-out", "unlisted-constant", "constant-scan-enable"):
    sys.exit(f"make_bad_figures: unknown mode {mode}")
lines = open(source).read().splitlines()
kept = []
changed = 0

# Change the figures that the mode names
for number, line in enumerate(lines):
    fields = line.split()
    if mode == "drop-tile" and fields[0] == "u_tile2":
        changed += 1
        continue
    if mode == "cut" and fields[0] == "u_tile2":
        changed = len(lines) - number
        break
    if mode == "garble" and fields[:3] == ["u_tile3", "broadcast", "setup"]:
        line = f"u_tile3 broadcast setup {fields[3]}x"
        changed += 1
    if mode == "negative" and fields[:3] == ["u_tile1", "map", "hold"]:
        line = "u_tile1 map hold -0.0120"
        changed += 1
    if mode == "negative-scan-out" and fields[:3] == ["u_tile3", "scan_out", "hold"]:
        line = "u_tile3 scan_out hold -0.0050"
        changed += 1
    if mode == "unlisted-constant" and fields[:3] == ["u_tile2", "scan_in", "hold"]:
        line = "u_tile2 scan_in hold none constant"
        changed += 1
    if mode == "constant-scan-enable" and len(fields) == 4 and fields[1] == "scan_en":
        line = f"{fields[0]} scan_en {fields[2]} none constant"
        changed += 1
    kept.append(line)

# Write the faulty file
if not changed:
    sys.exit(f"make_bad_figures: {source} has no line that {mode} changes")
open(target, "w").write("\n".join(kept) + "\n")
print(f"make_bad_figures: {mode} changed {changed} lines of {source} into {target}")
