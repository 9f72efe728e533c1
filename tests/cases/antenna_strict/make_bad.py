# Bad input of the stricter antenna deck
import sys

import klayout.db as db

# One gate whose poly joins a long Metal1 wire with no diode on the net
# (gate 0.13 x 1.0 um, wire 0.2 x 200 um, a ratio of about 300)
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)


def main(out):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_bad")

    # Draw the transistor and its poly landing
    top.shapes(layout.layer(*ACTIV)).insert(db.DBox(0.0, 0.0, 1.0, 1.0))
    top.shapes(layout.layer(*GATPOLY)).insert(db.DBox(0.435, -0.2, 0.565, 1.6))
    top.shapes(layout.layer(*GATPOLY)).insert(db.DBox(0.3, 1.3, 0.7, 1.7))

    # Contact the poly and run the wire
    top.shapes(layout.layer(*CONT)).insert(db.DBox(0.42, 1.42, 0.58, 1.58))
    top.shapes(layout.layer(*METAL1)).insert(db.DBox(0.35, 1.35, 200.35, 1.65))

    layout.write(out)
    print(f"antenna_strict: wrote {out}")


if __name__ == "__main__":
    main(sys.argv[1])
