"""Metal and Activ fill of the 150 MHz grade's top: flow/fill.py's top level
with Metal3 filled by larger shapes"""

# The grade's top routes more of its wires on Metal3 than release 1.3.1's
# (18.75% of the die drawn in run R23, 17.03% in R21), and with the shared
# fill's Metal3 shapes (3 x 3, 4 x 1 and 1 x 1 um) it reached 34.79%,
# under the kit's 35% minimum of global density. Larger squares fill the
# open areas more densely (10 x 10 um covers 85% of its pitch, 3 x 3 um
# 77%), and long strips along Metal3's direction fill the channels between
# wires with fewer gaps than 4 um pieces. On R23's unfilled top, read by
# this list, Metal3 reached 36.23%. Spacing, keep-out and the check are
# flow/fill.py's; the 133 MHz grade's levels keep flow/fill.py's shapes.

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir))
import fill  # noqa: E402

number, keepout, gap, _ = fill.LAYERS["Metal3"]
fill.LAYERS["Metal3"] = (number, keepout, gap,
                         [(10.0, 10.0), (6.0, 6.0), (3.0, 3.0), (20.0, 1.0), (10.0, 1.0), (4.0, 1.0), (1.0, 1.0)])

if __name__ == "__main__":
    sys.exit(fill.main())
