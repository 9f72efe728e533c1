# ECO constraints without scan_en's input delays from pclk

import re
import sys

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().splitlines(keepends=True)

# Find the two input delays of scan_en from pclk, latest and earliest
pattern = re.compile(r"^\s*set_input_delay \{\*\}\$apb -(max|min) \S+ -add_delay \$scan_enable\s*$")
found = [index for index, line in enumerate(lines) if pattern.match(line)]
if len(found) != 2:
    sys.exit(f"make_bad: {len(found)} input delays of scan_en from pclk in {source}, expected two")

# Drop them, and leave the rest as it is
for index in reversed(found):
    del lines[index]
open(target, "w").write("".join(lines))
print(f"make_bad: lines {', '.join(str(index + 1) for index in found)} of {source}, the input delays of scan_en "
      f"from pclk, are left out of {target}")
