# Top with one buffer on a functional path turned into an inverter

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Take the first buffer that the ECO's fanout repair inserted, else the
# output buffer of result_data[0], which an ECO that split no net leaves
instances = list(re.finditer(r"sg13g2_buf_(\d+) (\w+) \(([^;]*)\);", text))
chosen = next((match for match in instances if match.group(2).startswith("fanout_split")), None)
if chosen is None:
    chosen = next((match for match in instances if re.search(r"\.X\(result_data\[0\]\)", match.group(3))), None)
if chosen is None:
    sys.exit("make_bad_top: no fanout_split buffer of the ECO and no output buffer of result_data[0]")

# Swap the cell for an inverter of the same drive and rename its output pin
drive, name, pins = chosen.groups()
if ".X(" not in pins:
    sys.exit("make_bad_top: %s has no X pin" % name)
cell = "sg13g2_inv_%s %s (%s);" % (drive, name, pins.replace(".X(", ".Y("))
text = text[:chosen.start()] + cell + text[chosen.end():]
open(target, "w").write(text)
print("make_bad_top: %s is now sg13g2_inv_%s in place of sg13g2_buf_%s" % (name, drive, drive))
