# Top with the ECO's fanout buffer turned into an inverter

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Find the first buffer that the ECO's fanout repair inserted
match = re.search(r"sg13g2_buf_4 (fanout_split\w*) \(\.X\(", text)
if not match:
    sys.exit("make_bad_top: no fanout_split buffer of the ECO")

# Swap the cell and rename its output pin
cell = "sg13g2_inv_4 %s (.Y(" % match.group(1)
text = text[:match.start()] + cell + text[match.end():]
open(target, "w").write(text)
print("make_bad_top: %s is now sg13g2_inv_4 in place of sg13g2_buf_4" % match.group(1))
