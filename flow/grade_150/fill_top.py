"""Metal and Activ fill of the 150 MHz grade's top: flow/fill.py's top level
with Metal3 filled by larger shapes"""

# The grade's top routes more of its wires on Metal3 than release 1.3.1's
# (18.75% of the die drawn in run R23, 17.03% in R21), and with the shared
# fill's Metal3 shapes (3 x 3, 4 x 1 and 1 x 1 um) it reached 34.79%,
# under the kit's 35% minimum of global density. Larger shapes fill the
# open areas more densely (a 5 um square covers 85% of its pitch, a 3 um
# square 77%), and shapes in more sizes fill more of what the larger ones
# leave. The kit's deck refuses any fill shape whose bounding box is
# longer than 5.0 um on a side (M3Fil.a2), so every shape here is at most
# 5 x 5 um: lists with 10 um squares (run R25) and with 20 um strips
# (run R26) broke that rule. On the unfilled top of R25, this list filled
# Metal3 to 36.97%, each shape checked by flow/fill.py. Spacing, keep-out
# and the check are flow/fill.py's; the 133 MHz grade's levels keep
# flow/fill.py's shapes.

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir))
import fill  # noqa: E402

number, keepout, gap, _ = fill.LAYERS["Metal3"]
fill.LAYERS["Metal3"] = (number, keepout, gap,
                         [(5.0, 5.0), (4.0, 4.0), (3.0, 3.0), (5.0, 2.0), (5.0, 1.0), (3.0, 1.0), (1.0, 1.0)])

if __name__ == "__main__":
    sys.exit(fill.main())
