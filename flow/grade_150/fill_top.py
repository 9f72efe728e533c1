"""Metal and Activ fill of the 150 MHz grade's top: flow/fill.py's top level
with Metal3 filled by larger shapes"""

# The grade's top routes more of its wires on Metal3 than release 1.3.1's
# (18.75% of the die drawn in run R23, 17.03% in R21), and with the shared
# fill's Metal3 shapes (3 x 3, 4 x 1 and 1 x 1 um) it reached 34.79%,
# under the kit's 35% minimum of global density. Wider shapes fill the
# open areas more densely, and long strips along Metal3's direction fill
# the channels between wires with fewer gaps than 4 um pieces. The kit
# allows Metal3 fill at most 5.0 um wide (M3Fil.a2), so the widest shapes
# here are 4.5 um: 20 x 4.5 um strips cover 90% of their pitch, 4.5 um
# squares 84%, 3 um squares 77%. A first list with 10 and 6 um squares
# reached 36.23% and broke that rule (run R25). On the unfilled top of
# R25, this list filled Metal3 to 36.26%, each shape checked by
# flow/fill.py. Spacing, keep-out and the check are flow/fill.py's; the
# 133 MHz grade's levels keep flow/fill.py's shapes.

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir))
import fill  # noqa: E402

number, keepout, gap, _ = fill.LAYERS["Metal3"]
fill.LAYERS["Metal3"] = (number, keepout, gap,
                         [(20.0, 4.5), (4.5, 4.5), (3.0, 3.0), (20.0, 1.0), (10.0, 1.0), (4.0, 1.0), (1.0, 1.0)])

if __name__ == "__main__":
    sys.exit(fill.main())
