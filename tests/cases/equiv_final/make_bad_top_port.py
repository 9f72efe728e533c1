# Top with the driver of one output port turned into an inverter

import re
import sys

source, port, target = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()

# Find the buffer or delay cell that drives the port
# The 150 MHz grade's top has no cell of an ECO, and hold repair may leave a
# delay cell at an output port in place of its buffer.
pattern = r"(sg13g2_(?:buf_\d+|dlygate\w+)) (\S+) \(([^;]*)\);"
chosen = None
for match in re.finditer(pattern, text):
    if re.search(r"\.X\(%s\)" % re.escape(port), match.group(3)):
        chosen = match
        break
if chosen is None:
    sys.exit("make_bad_top_port: no buffer or delay cell drives %s" % port)

# Swap the cell for an inverter and rename its output pin
cell, name, pins = chosen.groups()
if ".A(" not in pins:
    sys.exit("make_bad_top_port: %s has no A pin" % name)
inverter = "sg13g2_inv_1 %s (%s);" % (name, pins.replace(".X(", ".Y("))
text = text[:chosen.start()] + inverter + text[chosen.end():]
open(target, "w").write(text)
print("make_bad_top_port: %s, which drives %s, is now sg13g2_inv_1 in place of %s" % (name, port, cell))
