# SPEF without the parasitics of one net

import re
import sys

source, target, net = sys.argv[1], sys.argv[2], sys.argv[3]
lines = open(source).read().splitlines(keepends=True)

# Find the net's name as the SPEF writes it, through the name map
names = {net}
for line in lines:
    match = re.match(r"^(\*\d+) (\S+)\s*$", line)
    if match and match.group(2) == net:
        names.add(match.group(1))
    if line.startswith("*D_NET"):
        break

# Drop the net's section, from its *D_NET line to its *END line
start = next((index for index, line in enumerate(lines)
              if line.startswith("*D_NET ") and line.split()[1] in names), None)
if start is None:
    sys.exit(f"strip_parasitics: no section of net {net} in {source}")
end = next((index for index in range(start, len(lines)) if lines[index].strip() == "*END"), None)
if end is None:
    sys.exit(f"strip_parasitics: the section of net {net} in {source} has no *END")
del lines[start:end + 1]
open(target, "w").write("".join(lines))
print(f"strip_parasitics: lines {start + 1} to {end + 1} of {source}, the parasitics of net {net}, "
      f"are left out of {target}")
